#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import sys
from pathlib import Path

CONTENTS = {
    "pimb.lef": "abstract: outline, pins and obstructions",
    "pimb_slow.lib": "timing model of the func mode, SS corner",
    "pimb_fast.lib": "timing model of the func mode, FF corner",
    "pimb_func.sdc": "func constraints as the timer resolves them on the final database",
    "pimb_shift.sdc": "shift constraints as the timer resolves them on the final database",
    "pimb_capture.sdc": "capture constraints as the timer resolves them on the final database",
    "pimb_scan_chains.txt": "scan chain table: each chain's ports, length and inversion parity, traced in the final netlist",
    "pimb_spare_cells.txt": "spare cells for metal-only changes: instance, cell, place and orientation in the final layout",
}

README = """Hand-off views
==============

These files are generated. ``flow/13_final.tcl`` writes the abstract and ``flow/views.tcl`` the
timing models and the constraints of each mode, when ``make final views`` runs. ``{command}``
then copies them here from the build folder and writes this README.
None of them is edited by hand. They come from the layout of run {run}, whose final DEF has the
SHA-256 checksum ``{checksum}``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
{rows}

The sign-off compares each file with the one just built. ``make views-check`` compares the models
and the constraints with the sign-off's own timing of the same paths.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit(arguments):
    if not arguments.run:
        sys.exit("name the run that the views come from: make views-commit VIEWS_RUN=NAME")
    layout = arguments.final / "pimb.def"
    missing = [name for name in arguments.files if not (arguments.final / name).is_file()]
    if missing or not layout.is_file():
        sys.exit(f"not built: {' '.join(missing) or layout}")
    arguments.views.mkdir(parents=True, exist_ok=True)
    rows = []
    for name in arguments.files:
        shutil.copyfile(arguments.final / name, arguments.views / name)
        rows.append(f"   * - ``{name}``\n     - {CONTENTS.get(name, 'generated view')}")
        print(f"{arguments.views / name}")
    command = arguments.make_command.format(run=arguments.run)
    readme = README.format(run=arguments.run, command=command, checksum=sha256(layout), rows="\n".join(rows))
    (arguments.views / "README.rst").write_text(readme)
    print(f"{arguments.views / 'README.rst'}")


def checksums(arguments):
    missing = [str(path) for path in arguments.files if not path.is_file()]
    if missing:
        sys.exit(f"not built: {' '.join(missing)}")
    width = max(len(str(path)) for path in arguments.files)
    rule = f"{'=' * width}  {'=' * 12}  {'=' * 64}"
    print(rule)
    print(f"{'file':{width}}  {'bytes':>12}  sha256")
    print(rule)
    for path in arguments.files:
        print(f"{str(path):{width}}  {path.stat().st_size:12d}  {sha256(path)}")
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views, or list the built files' checksums.")
    commands = parser.add_subparsers(dest="command", required=True)
    copying = commands.add_parser("commit", help="copy the built views into the committed folder")
    copying.add_argument("--final", required=True, type=Path)
    copying.add_argument("--views", required=True, type=Path)
    copying.add_argument("--run", default="")
    copying.add_argument("--make", dest="make_command", default="make views-commit VIEWS_RUN={run}")
    copying.add_argument("files", nargs="+")
    listing = commands.add_parser("checksums", help="sizes and SHA-256 checksums for the release notes")
    listing.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()
    if arguments.command == "commit":
        commit(arguments)
    else:
        checksums(arguments)


if __name__ == "__main__":
    main()
