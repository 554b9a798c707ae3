#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

# PORTS AND ARCS
# Each input is compared for setup and hold, each output for its late and early clock to output,
# every one for a rising and a falling pin.
PORTS = [
    ("car0_i[0]", "in"),
    ("car0_valid", "in"),
    ("bas0_i[0]", "out"),
    ("apb_psel", "in"),
    ("apb_pwdata[0]", "in"),
    ("apb_prdata[0]", "out"),
    ("apb_pready", "out"),
]
CLOCKS = ["core_clk", "apb_clk"]
MODES = ["func", "shift", "capture"]
# A hand-off SDC names no path of this machine and sources no other file. Instance names may
# hold the word source (u_datapath.g_source_hold), so only a source command is refused.
FORBIDDEN = ["/opt/", "/work/", "/var/"]
SOURCE_COMMAND = re.compile(r"^\s*source\s")

# TOLERANCE
# A model figure may differ from the sign-off's by 2 ps plus 3% of the delays that it is made of
# (data path and clock latency for a check, the whole path for a clock to output). On these arcs
# the models came within 2 ps plus 1.8% of the sign-off (9 ps on apb_pready at SS) and within
# 0.6 ps of the flow's own flat timing, so the difference is the flow's extraction and timer
# against the sign-off's. The 2 ps also covers the interpolation of the models' tables and the
# driver's slew at the wrapper's smaller port load. The 3% stays below the 5% derates, so that a
# model written without them falls outside on any path of more than 100 ps.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.03

SESSION_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]', text)


def parse_group(tokens, at):
    """Reads the statements of one group from tokens[at], up to its closing brace."""
    group = {"attributes": {}, "groups": []}
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            return group, at + 1
        name = token
        if tokens[at + 1] == ":":
            end = tokens.index(";", at + 2)
            group["attributes"][name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
            continue
        if tokens[at + 1] != "(":
            raise CheckError(f"unexpected Liberty token '{token}' near '{' '.join(tokens[at:at + 6])}'")
        close = tokens.index(")", at + 2)
        arguments = [word.strip('"') for word in tokens[at + 2:close] if word != ","]
        at = close + 1
        if at < len(tokens) and tokens[at] == "{":
            child, at = parse_group(tokens, at + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(name, arguments)
            if at < len(tokens) and tokens[at] == ";":
                at += 1
    return group, at


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    if tokens[:2] != ["library", "("]:
        raise CheckError(f"{path} does not begin with a library group")
    library, _ = parse_group(tokens, tokens.index("{") + 1)
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def model_cell(library, path):
    cells = children(library, "cell")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells, not one")
    return cells[0]


def model_ports(library, cell):
    """The model's ports as (name, direction, width or None)."""
    widths = {}
    for bus_type in children(library, "type"):
        attributes = bus_type["attributes"]
        widths[bus_type["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    ports = []
    for bus in children(cell, "bus"):
        ports.append((bus["arguments"][0], bus["attributes"]["direction"], widths[bus["attributes"]["bus_type"]]))
    for pin in children(cell, "pin"):
        ports.append((pin["arguments"][0], pin["attributes"]["direction"], None))
    return ports


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < at:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def clock_tree_paths(library, cell, clock, slew):
    """Min and max clock-tree-path delays of a clock pin at one input slew, rise and fall."""
    templates = {template["arguments"][0]: template for template in children(library, "lu_table_template")}
    pins = [pin for pin in children(cell, "pin") if pin["arguments"][0] == clock]
    if not pins:
        raise CheckError(f"the model has no pin {clock}")
    found = {}
    for timing in children(pins[0], "timing"):
        kind = timing["attributes"].get("timing_type", "")
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for table in timing["groups"]:
            if table["type"] not in ("cell_rise", "cell_fall"):
                continue
            index = table["attributes"].get("index_1") or templates[table["arguments"][0]]["attributes"]["index_1"]
            values = numbers(" ".join(table["attributes"]["values"]))
            found[(kind.split("_")[0], table["type"].split("_")[1])] = interpolate(numbers(" ".join(index)), values, slew)
    if len(found) != 4:
        raise CheckError(f"the model's pin {clock} lacks its clock-tree-path tables")
    return found


# SESSIONS
def run_session(command, script, log):
    try:
        result = subprocess.run(command + [str(script)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} ran past {SESSION_TIMEOUT_S} s")
    except FileNotFoundError:
        raise CheckError(f"no {command[0]} on the path")
    Path(log).write_text(result.stdout)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        raise CheckError(f"{script} failed (exit {result.returncode}), see {log}")
    return result.stdout


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


MEASURE_TCL = """
set_cmd_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation
foreach clock {%(clocks)s} {
  puts "SLEW $clock [get_property [get_ports $clock] slew_max_rise] [get_property [get_ports $clock] slew_max_fall]"
}
foreach {port direction} {%(ports)s} {
  foreach edge {rise fall} {
    foreach side {max min} {
      puts "BEGIN $port $direction $side $edge"
      if {$direction eq "in"} {
        report_checks -${edge}_from [get_ports $port] -path_delay $side -format full_clock_expanded \\
          -fields slew -digits 4 -no_line_splits
      } else {
        report_checks -${edge}_to [get_ports $port] -path_delay $side -format full_clock_expanded \\
          -fields slew -digits 4 -no_line_splits
      }
      puts "END"
    }
  }
}
puts "SESSION DONE"
"""


def measure_tcl():
    return MEASURE_TCL % {
        "clocks": " ".join(CLOCKS),
        "ports": " ".join("{%s} %s" % (port, direction) for port, direction in PORTS),
    }


def signoff_inputs(signoff, mode, corner):
    """Libraries, database and parasitics of one sign-off timing session, from its own script."""
    folder = signoff / "timing" / mode / corner
    script = folder / "sta.tcl"
    sdc = folder / "effective.sdc"
    for path in (script, sdc):
        if not path.is_file():
            raise CheckError(f"no {path}")
    text = script.read_text()
    values = {}
    for name in ("here", "odb", "spef"):
        found = re.search(r'^set ::so::%s "([^"]*)"' % name, text, re.M)
        if not found:
            raise CheckError(f"no ::so::{name} in {script}")
        values[name] = found.group(1)
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not found:
        raise CheckError(f"no library list in {script}")
    libraries = re.findall(r'"([^"]*)"', found.group(1))
    # The script names the folder where the sign-off ran; its files are read from this one.
    origin = str(Path(values["here"]).parents[2])

    def local(path):
        return str(signoff) + path[len(origin):] if path.startswith(origin + "/") else path

    inputs = {"libraries": [local(path) for path in libraries], "odb": local(values["odb"]),
              "spef": local(values["spef"]), "sdc": str(sdc)}
    for path in [inputs["odb"], inputs["spef"], *inputs["libraries"]]:
        if not Path(path).is_file():
            raise CheckError(f"the sign-off's {path} is missing")
    return inputs


def signoff_session(inputs, out, corner):
    divider = "/"
    with open(inputs["spef"]) as spef:
        for line in spef:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    script = out / f"signoff_{corner}.tcl"
    log = out / f"signoff_{corner}.log"
    text = (f"foreach library {tcl_list(inputs['libraries'])} {{ read_liberty $library }}\n"
            f"read_db {{{inputs['odb']}}}\n"
            "set_cmd_units -time ns -capacitance fF -resistance kohm\n"
            f"read_sdc {{{inputs['sdc']}}}\n"
            f"sta::set_path_divider {{{divider}}}\n"
            f"read_spef {{{inputs['spef']}}}\n"
            "sta::set_path_divider /\n"
            + measure_tcl())

    # The sign-off's timing depends on its own files alone, so an earlier session of the same
    # script is read again while it is newer than every one of them.
    sources = [inputs["odb"], inputs["spef"], inputs["sdc"], *inputs["libraries"]]
    if script.is_file() and script.read_text() == text and log.is_file() \
            and log.stat().st_mtime > max(Path(path).stat().st_mtime for path in sources) \
            and "SESSION DONE" in log.read_text():
        print(f"sign-off timing at {corner}: {log}, newer than its inputs")
        return log.read_text()
    script.write_text(text)
    return run_session(["openroad", "-exit", "-no_splash", "-threads", str(THREADS)], script, log)


def wrapper_session(model_path, library, inputs, out, name):
    """Times the model alone inside a wrapper, with the sign-off's clocks, drivers, loads and derates."""
    cell = model_cell(library, model_path)
    ports = model_ports(library, cell)
    lines = []
    declarations = []
    for port, direction, width in ports:
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  {direction} {bits}{port};")
    names = [port for port, _, _ in ports]
    lines.append(f"module views_wrapper ({', '.join(names)});")
    lines += declarations
    lines.append(f"  {cell['arguments'][0]} model ({', '.join(f'.{port}({port})' for port in names)});")
    lines.append("endmodule")
    netlist = out / f"wrapper_{name}.v"
    netlist.write_text("\n".join(lines) + "\n")

    # The sign-off's own constraints give the clocks, drivers, loads and global derates. Each port
    # is timed against its clock edge, as the model's arcs count from the clock pin.
    keep = re.compile(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load)\b"
                      r"|^set_timing_derate(?!.*\[get_)")
    port_clock = {}
    constraints = []
    for line in Path(inputs["sdc"]).read_text().splitlines():
        if keep.search(line):
            constraints.append(line)
        found = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", line)
        if found:
            port_clock[found.group(3)] = (found.group(1), found.group(2))
    for port, _ in PORTS:
        if port not in port_clock:
            raise CheckError(f"the sign-off's constraints give {port} no clock")
        direction, clock = port_clock[port]
        constraints.append(f"set_{direction}_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
    sdc = out / f"wrapper_{name}.sdc"
    sdc.write_text("\n".join(constraints) + "\n")

    script = out / f"wrapper_{name}.tcl"
    script.write_text(
        f"foreach library {tcl_list(inputs['libraries'])} {{ read_liberty $library }}\n"
        f"read_liberty {{{model_path}}}\n"
        f"read_verilog {{{netlist}}}\n"
        "link_design views_wrapper\n"
        "set_cmd_units -time ns -capacitance fF -resistance kohm\n"
        f"read_sdc {{{sdc}}}\n"
        + measure_tcl())
    return run_session(["sta", "-no_splash", "-exit", "-threads", str(THREADS)], script,
                       out / f"wrapper_{name}.log")


# REPORTS
POINT = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
VALUE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*\S)\s*$")


def points(lines):
    found = []
    for line in lines:
        match = POINT.match(line)
        if match:
            columns = [float(value) for value in match.group(1).split()]
            found.append({"pin": match.group(3), "cell": match.group(4), "time": columns[-1],
                          "slew": columns[0] if len(columns) == 3 else None})
    return found


def path_figure(block, port, direction, side):
    """The figure that the model's arc holds, from one path report: a setup or hold time against
    the clock pin, or a clock-to-output delay, with the delays that it is made of."""
    lines = block.splitlines()
    if any("No paths found" in line for line in lines):
        raise CheckError("no path")
    arrival_at = [k for k, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    required_at = [k for k, line in enumerate(lines) if line.strip().endswith("data required time")]
    if not arrival_at or not required_at:
        raise CheckError("no arrival or required time in the report")
    arrival = float(lines[arrival_at[0]].split()[0])
    launch = points(lines[:arrival_at[0]])
    capture = points(lines[arrival_at[0] + 1:required_at[0]])
    clock_ports = [point for point in launch + capture if point["cell"] == "in" and point["pin"] in CLOCKS]
    if direction == "out":
        clock_in = [point for point in launch if point["cell"] == "in" and point["pin"] in CLOCKS]
        if not clock_in:
            raise CheckError("no clock port in the launch path")
        delay = arrival - clock_in[0]["time"]
        return {"figure": delay, "made_of": abs(delay), "clock_slew": clock_in[0]["slew"]}
    data_in = [point for point in launch if point["cell"] == "in" and point["pin"] == port]
    clock_in = [point for point in capture if point["cell"] == "in" and point["pin"] in CLOCKS]
    check = None
    for line in lines[arrival_at[0] + 1:required_at[0]]:
        match = VALUE.match(line)
        if match and match.group(3) in ("library setup time", "library hold time"):
            check = float(match.group(1))
    if not data_in or not clock_in or check is None or not capture:
        raise CheckError("the report lacks the port, the clock port or the library check")
    data_delay = arrival - data_in[0]["time"]
    latency = capture[-1]["time"] - clock_in[0]["time"]
    figure = data_delay - latency - check if side == "max" else latency - data_delay + check
    return {"figure": figure, "made_of": abs(data_delay) + abs(latency), "clock_slew": clock_ports[0]["slew"],
            "data_slew": data_in[0]["slew"]}


def session_figures(log):
    figures = {}
    slews = {}
    for match in re.finditer(r"^SLEW (\S+) (\S+) (\S+)$", log, re.M):
        slews[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for match in re.finditer(r"^BEGIN (\S+) (\S+) (\S+) (\S+)\n(.*?)^END$", log, re.M | re.S):
        port, direction, side, edge, block = match.groups()
        try:
            figures[(port, side, edge)] = path_figure(block, port, direction, side)
        except CheckError as error:
            raise CheckError(f"{port} {side} {edge}: {error}")
    expected = {(port, side, edge) for port, _ in PORTS for side in ("max", "min") for edge in ("rise", "fall")}
    if set(figures) != expected:
        raise CheckError(f"the session reported {len(figures)} of {len(expected)} paths")
    if set(slews) != set(CLOCKS):
        raise CheckError("the session reported no clock slews")
    return figures, slews


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# CHECKS
def check_layout(final, signoff, timed):
    report = signoff / "report.json"
    if not report.is_file():
        raise CheckError(f"no {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    ours = final / "pimb.def"
    if not ours.is_file():
        raise CheckError(f"no {ours}")
    # An ECO's sign-off also names the layout that it started from, so the timed one is
    # named as the sign-off's configuration names it.
    defs = {path: digest for path, digest in inputs.items()
            if path.endswith(".def") and (timed is None or path == timed)}
    if len(defs) != 1:
        raise CheckError(f"{report} names {len(defs)} layouts{'' if timed is None else ' as ' + timed}, not one")
    (path, digest), = defs.items()
    if sha256(ours) != digest:
        raise CheckError(f"{ours} is not the layout that the sign-off timed ({path})")
    print(f"layout: {ours} is the sign-off's {path} (sha256 {digest[:16]})")


def check_constraints(sdcs, netlist, liberty, out):
    failures = []
    for mode, path in sdcs.items():
        if not Path(path).is_file():
            raise CheckError(f"no {path}")
        text = Path(path).read_text()
        for number, line in enumerate(text.splitlines(), 1):
            for word in FORBIDDEN:
                if word in line:
                    failures.append(f"{mode}: {path} line {number} holds '{word}'")
            if SOURCE_COMMAND.match(line):
                failures.append(f"{mode}: {path} line {number} holds 'source'")
    if not Path(netlist).is_file():
        raise CheckError(f"no {netlist}")
    for corner, libraries in liberty.items():
        script = out / f"sdc_{corner}.tcl"
        body = [f"foreach library {tcl_list(libraries)} {{ read_liberty $library }}",
                f"read_verilog {{{netlist}}}", "link_design pimb"]
        for mode, path in sdcs.items():
            body += [f'puts "READ {mode}"', f"read_sdc -mode {mode} {{{path}}}", f'puts "READ END"',
                     f"set_mode {mode}",
                     f'puts "CLOCKS {mode} [llength [all_clocks]] [llength [all_inputs]]"']
        body.append('puts "SESSION DONE"')
        script.write_text("\n".join(body) + "\n")
        log_file = out / f"sdc_{corner}.log"
        try:
            log = run_session(["sta", "-no_splash", "-exit", "-threads", str(THREADS)], script, log_file)
        except CheckError as error:
            failures.append(f"at {corner}: {error}")
            log = log_file.read_text() if log_file.is_file() else ""
        reading = None
        for line in log.splitlines():
            if line.startswith("READ "):
                reading = None if line == "READ END" else line.split()[1]
            elif reading and re.search(r"warning|error", line, re.I):
                failures.append(f"{reading} at {corner}: {line.strip()}")
        for mode in sdcs:
            found = re.search(rf"^CLOCKS {mode} (\d+) (\d+)$", log, re.M)
            if not found:
                failures.append(f"{mode} at {corner}: the constraints were not read")
            elif int(found.group(1)) != len(CLOCKS):
                failures.append(f"{mode} at {corner}: {found.group(1)} clocks, not {len(CLOCKS)}")
        print(f"constraints at {corner}: read {', '.join(sdcs)}")
    return failures


def check_model(name, model_path, signoff, corner, mode, out):
    if not Path(model_path).is_file():
        raise CheckError(f"no {model_path}")
    model_path = str(Path(model_path).resolve())
    library = read_liberty(model_path)
    inputs = signoff_inputs(signoff, mode, corner)
    signoff_figures, signoff_slews = session_figures(signoff_session(inputs, out, corner))
    model_figures, _ = session_figures(wrapper_session(model_path, library, inputs, out, name))

    failures = []
    rows = []
    for port, direction in PORTS:
        for side in ("max", "min"):
            for edge in ("rise", "fall"):
                key = (port, side, edge)
                ours, theirs = model_figures[key]["figure"], signoff_figures[key]["figure"]
                tolerance = TOLERANCE_PS + TOLERANCE_SHARE * signoff_figures[key]["made_of"]
                kind = {"in": {"max": "setup", "min": "hold"}, "out": {"max": "late", "min": "early"}}[direction][side]
                verdict = "ok" if abs(ours - theirs) <= tolerance else "FAIL"
                rows.append((port, kind, edge, ours, theirs, ours - theirs, tolerance, verdict))
                if verdict != "ok":
                    failures.append(f"{name} against {corner}: {port} {kind} {edge}: model {ours:.1f} ps, "
                                    f"sign-off {theirs:.1f} ps, apart {ours - theirs:+.1f} ps, allowed {tolerance:.1f}")
    print(f"\nmodel {model_path} against sign-off {mode}/{corner} (ps)")
    print(f"{'port':15} {'arc':6} {'pin':5} {'model':>8} {'sign-off':>9} {'apart':>7} {'allowed':>8}")
    for port, kind, edge, ours, theirs, apart, tolerance, verdict in rows:
        print(f"{port:15} {kind:6} {edge:5} {ours:8.1f} {theirs:9.1f} {apart:+7.1f} {tolerance:8.1f}  {verdict}")

    print(f"clock insertion delay in {Path(model_path).name}, at the sign-off's clock slew (ps)")
    for clock in CLOCKS:
        slew = signoff_slews[clock][0]
        paths = clock_tree_paths(library, model_cell(library, model_path), clock, slew)
        print(f"  {clock:9} slew {slew:5.1f}  rise {paths[('min', 'rise')]:6.1f} to {paths[('max', 'rise')]:6.1f}"
              f"  fall {paths[('min', 'fall')]:6.1f} to {paths[('max', 'fall')]:6.1f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the sign-off.")
    parser.add_argument("--final", required=True, type=Path, help="folder of the built views")
    parser.add_argument("--timed", help="the layout as the sign-off's report names it, where it names several")
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off run")
    parser.add_argument("--out", required=True, type=Path, help="folder for the sessions' scripts and logs")
    parser.add_argument("--model", action="append", default=[], metavar="NAME=LIB:CORNER",
                        help="a model and the sign-off corner it is compared with (default: slow and fast)")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="a mode's constraints (default: FINAL/pimb_MODE.sdc for func, shift and capture)")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILES",
                        help="the cell libraries that the constraints are read with, one corner an entry")
    parser.add_argument("--mode", default="func", help="the sign-off mode that the models describe")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--skip", choices=["layout", "constraints", "models"], action="append", default=[])
    arguments = parser.parse_args()

    global THREADS
    THREADS = arguments.threads
    for folder in ("final", "signoff", "out"):
        setattr(arguments, folder, getattr(arguments, folder).resolve())
    arguments.out.mkdir(parents=True, exist_ok=True)
    models = arguments.model or [f"slow={arguments.final}/pimb_slow.lib:SS", f"fast={arguments.final}/pimb_fast.lib:FF"]
    sdcs = {mode: str(Path(path).resolve()) for mode, path in (entry.split("=", 1) for entry in arguments.sdc)} or \
        {mode: str(arguments.final / f"pimb_{mode}.sdc") for mode in MODES}
    liberty = {corner: files.split() for corner, files in (entry.split("=", 1) for entry in arguments.liberty)}

    failures = []
    try:
        if "layout" not in arguments.skip:
            check_layout(arguments.final, arguments.signoff, arguments.timed)
        if "constraints" not in arguments.skip:
            if not liberty:
                raise CheckError("no libraries given for reading the constraints back")
            failures += check_constraints(sdcs, arguments.final / "pimb.v", liberty, arguments.out)
        if "models" not in arguments.skip:
            for entry in models:
                name, rest = entry.split("=", 1)
                path, corner = rest.rsplit(":", 1)
                failures += check_model(name, path, arguments.signoff, corner, arguments.mode, arguments.out)
    except CheckError as error:
        print(f"views check FAIL: {error}")
        return 1
    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"views check FAIL: {len(failures)} findings")
        return 1
    print("\nviews check PASS")
    return 0


THREADS = 4

if __name__ == "__main__":
    sys.exit(main())
