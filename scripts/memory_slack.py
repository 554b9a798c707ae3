#!/usr/bin/env python3
"""Worst setup and hold slack at the memories' pins by memory and pin class, from the sign-off's
timing tables, with the memories' read paths and the memory clock gates' enables beside them."""
import argparse
import pathlib
import re
import sys

MEMORIES = (("table", "u_table.u_ram/"), ("delay line", "g_column"))
PINS = (("address", "addr_in"), ("write data", "wd_in"), ("write enable", "we_in"), ("chip enable", "ce_in"))


def endpoint_class(endpoint, startpoint):
    for memory, marker in MEMORIES:
        if "u_ram/" in endpoint and marker in endpoint:
            pin = endpoint.split("/")[-1]
            for label, name in PINS:
                if pin.startswith(name):
                    return f"{memory} {label}"
            return None
        if "u_ram/" in startpoint and marker in startpoint:
            return f"{memory} read data"
    if re.search(r"u_(table_gate|gate)\.u_icg/ENA$", endpoint) and ("u_nco" in endpoint or "g_bank" in endpoint):
        return "memory clock gate enable"
    return None


def worst(table, kind):
    found = {}
    checks = ("setup", "gating setup") if kind == "max" else ("hold", "gating hold")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) != 7:
            sys.exit(f"{table}:{number}: a slack line has {len(fields)} fields, not 7")
        _, _, check, _, slack, endpoint, startpoint = fields
        if check not in checks and not check.startswith(("clock gating", "gating")):
            continue
        label = endpoint_class(endpoint, startpoint)
        if label is None:
            continue
        value = float(slack) * 1000.0
        if label not in found or value < found[label][0]:
            found[label] = (value, endpoint)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="run name for the table's title")
    parser.add_argument("--modes", nargs="+", default=["func"])
    arguments = parser.parse_args()

    rows = []
    for mode in arguments.modes:
        mode_dir = arguments.timing / mode
        for corner, kind in (("SS", "max"), ("SS", "min"), ("TT", "min"), ("FF", "min")):
            table = mode_dir / corner / "sta.tsv"
            if not table.is_file():
                sys.exit(f"{table}: missing")
            for label, (value, endpoint) in sorted(worst(table, kind).items()):
                rows.append((mode_dir.name, corner, "setup" if kind == "max" else "hold", label, value, endpoint))
    if not any(row[3].startswith("delay line") for row in rows):
        sys.exit(f"{arguments.timing}: no memory pin in the timing tables")
    print(f"Worst slack at the memories by class, run {arguments.run} (ps)")
    print()
    print(f"{'mode':8} {'corner':6} {'check':6} {'class':26} {'slack':>7}  endpoint")
    for mode, corner, check, label, value, endpoint in rows:
        print(f"{mode:8} {corner:6} {check:6} {label:26} {value:7.1f}  {endpoint}")


if __name__ == "__main__":
    main()
