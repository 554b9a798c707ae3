#!/usr/bin/env python3
"""Worst hold and removal slack by endpoint class, from the sign-off's timing tables."""
import argparse
import pathlib
import sys

CLASSES = ("memory inputs", "register to register", "input ports", "output ports", "reset removal")


def endpoint_class(check, endpoint, startpoint):
    if check == "output hold":
        return "output ports"
    if check == "removal":
        return "reset removal"
    if "/" not in startpoint:
        return "input ports"
    if "u_ram/" in endpoint:
        return "memory inputs"
    return "register to register"


def worst_by_class(table):
    worst = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7:
            sys.exit(f"{table}:{number}: a slack line has {len(fields)} fields, not 7")
        _, _, check, _, slack, endpoint, startpoint = fields
        if check not in ("hold", "output hold", "removal"):
            sys.exit(f"{table}:{number}: unknown early check '{check}'")
        kind = endpoint_class(check, endpoint, startpoint)
        value = float(slack) * 1000.0
        if kind not in worst or value < worst[kind][0]:
            worst[kind] = (value, startpoint, endpoint)
    if not worst:
        sys.exit(f"{table}: no hold slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="run name for the table's title")
    arguments = parser.parse_args()

    tables = sorted(arguments.timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"{arguments.timing}: no mode and corner tables")
    print(f"Worst early slack by class, run {arguments.run} (ps)")
    print()
    print(f"{'mode':8} {'corner':6} {'class':22} {'slack':>7}  endpoint (start)")
    for table in tables:
        corner = table.parent.name
        mode = table.parent.parent.name
        worst = worst_by_class(table)
        for kind in CLASSES:
            if kind in worst:
                value, startpoint, endpoint = worst[kind]
                print(f"{mode:8} {corner:6} {kind:22} {value:7.1f}  {endpoint} ({startpoint})")


if __name__ == "__main__":
    main()
