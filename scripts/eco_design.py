#!/usr/bin/env python3
"""Point a copied design description at the copied sources.

The sign-off reads design.json paths from the project's root, so every RTL, model and bench
path of the copy gets the copy's folder in front. The specification stays the project's own.
"""
import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    if name.startswith(("rtl/", "model/", "tb/")):
        return f"{folder}/{name}"
    raise SystemExit(f"unexpected path in {path}: {name}")


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
