#!/usr/bin/env python3
"""Leakage of a layout's SLVT cells at SS, TT and FF, and what it would be in LVT.

Each cell's leakage is the mean of its Liberty states. The difference is the most that a swap of
every SLVT cell to its LVT twin could save, whatever the timing allows.
"""
import argparse
import collections
import glob
import gzip
import re
import sys


def leakage(folder, corner, vt):
    found = {}
    paths = []
    for group in ("SIMPLE", "INVBUF", "AO", "OA", "SEQ"):
        matched = glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")
        if len(matched) != 1:
            sys.exit(f"expected one {group} {vt} library at {corner} in {folder}, found {len(matched)}")
        paths += matched
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        if 'leakage_power_unit : "1pW"' not in text:
            sys.exit(f"{path}: leakage is not in pW")
        for block in text.split("\n  cell (")[1:]:
            name = block[:block.index(")")]
            values = [float(value) for value in re.findall(
                r'leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : "[^"]*";\s*related_pg_pin : VDD', block)]
            if values:
                found[name] = sum(values) / len(values) * 1e-9
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM libraries")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    masters = collections.Counter(master for master in re.findall(r"^\s+- \S+ (\w+_ASAP7_75t_SL) ", text, re.M)
                                  if not master.startswith(("DECAP", "FILLER", "TAPCELL")))
    print(f"{sum(masters.values())} SLVT cells in {arguments.def_file}")
    for corner in ("SS", "TT", "FF"):
        slvt = leakage(arguments.liberty, corner, "SLVT")
        lvt = leakage(arguments.liberty, corner, "LVT")
        missing = [master for master in masters if master not in slvt or master.replace("_SL", "_L") not in lvt]
        if missing:
            sys.exit(f"no {corner} leakage for {', '.join(missing[:4])}")
        now = sum(slvt[master] * count for master, count in masters.items())
        swapped = sum(lvt[master.replace("_SL", "_L")] * count for master, count in masters.items())
        print(f"{corner}  SLVT cells {now:.3f} mW, as LVT {swapped:.3f} mW, recovery at most {now - swapped:.3f} mW")


if __name__ == "__main__":
    main()
