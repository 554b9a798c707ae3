import argparse
import json
import re
import sys


def fail(message):
    print(f"MEMORY DUTY FAIL: {message}")
    sys.exit(1)


def figures(log):
    found = {}
    for line in open(log):
        match = re.match(r"FIGURE (traffic_start_ns|traffic_end_ns) (\S+)$", line.strip())
        if match:
            found[match[1]] = float(match[2])
    return found


# FILE LIST
def files(arguments):
    design = json.load(open(arguments.design))
    for name in design["files"] + design["bench"]["files"]:
        print(name)
    for plusarg in arguments.plusargs:
        print(plusarg)


# WINDOW
def window(arguments):
    found = figures(arguments.log)
    for name in ("traffic_start_ns", "traffic_end_ns"):
        if name not in found:
            fail(f"{arguments.log} gives no {name}")
    start = found["traffic_start_ns"]
    end = found["traffic_end_ns"]
    if end <= start:
        fail(f"empty window, traffic from {start:g} to {end:g} ns")
    print(f"+duty_from_ns={start:g}")
    print(f"+duty_to_ns={end:g}")


# DUTY LINES
def lines(arguments):
    bench = figures(arguments.bench)
    probed = figures(arguments.log)
    if bench != probed:
        fail(f"the run with the probe reports the window {probed}, the bench alone {bench}")

    duty = {}
    for line in open(arguments.log):
        fields = line.split()
        if not fields or fields[0] != "duty":
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"malformed line: {line.strip()}")
        path, enabled, cycles = fields[1], int(fields[2]), int(fields[3])
        if path in duty:
            fail(f"{path} is reported twice")
        duty[path] = (enabled, cycles)

    if len(duty) != arguments.memories:
        fail(f"{len(duty)} duty lines, expected one for each of {arguments.memories} memories")
    counts = {cycles for enabled, cycles in duty.values()}
    if len(counts) != 1 or 0 in counts:
        fail(f"the memories count different or no core cycles in the window: {sorted(counts)}")
    for path, (enabled, cycles) in duty.items():
        if enabled > cycles:
            fail(f"{path} is enabled in {enabled} of {cycles} cycles")

    with open(arguments.output, "w") as stream:
        start, end = bench["traffic_start_ns"], bench["traffic_end_ns"]
        stream.write(f"window {start:g} {end:g}\n")
        for path, (enabled, cycles) in sorted(duty.items()):
            stream.write(f"duty {path} {enabled} {cycles}\n")
    for path, (enabled, cycles) in sorted(duty.items()):
        print(f"duty {path} {enabled} {cycles}  ({enabled / cycles:.3f})")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("files")
command.add_argument("design")
command.add_argument("plusargs", nargs="*")
command.set_defaults(run=files)

command = commands.add_parser("window")
command.add_argument("log")
command.set_defaults(run=window)

command = commands.add_parser("lines")
command.add_argument("log")
command.add_argument("--bench", required=True)
command.add_argument("--memories", type=int, required=True)
command.add_argument("--output", required=True)
command.set_defaults(run=lines)

arguments = parser.parse_args()
arguments.run(arguments)
