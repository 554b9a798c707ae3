#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SCALE = 1.10


def block_end(text, opening):
    """Index just past the brace that closes the one at text[opening]."""
    depth = 0
    for at in range(opening, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ValueError("unbalanced braces")


def scale_arc(text, pin, table):
    """Scales one table of a pin's late clock-to-output arc, the timing group without an sdf_cond."""
    start = text.index(f'pin("{pin}") {{')
    end = block_end(text, text.index("{", start))
    at = start
    while True:
        at = text.index("timing() {", at, end)
        group_end = block_end(text, text.index("{", at))
        group = text[at:group_end]
        if "sdf_cond" not in group and "rising_edge" in group:
            break
        at = group_end
    table_at = group.index(f"{table}(")
    values_at = group.index("values(", table_at)
    values_end = group.index(");", values_at)
    scaled = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) * SCALE:.2f}",
                    group[values_at + len("values("):values_end])
    group = group[:values_at + len("values(")] + scaled + group[values_end:]
    return text[:at] + group + text[group_end:]


def run_case(name, command, expected):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    fails = [line for line in result.stdout.splitlines() if "FAIL" in line]
    for line in fails[:12]:
        print(f"  {line}")
    refused = result.returncode != 0 and all(re.search(pattern, result.stdout) for pattern in expected)
    print(f"case {name}: {'refused' if refused else 'NOT REFUSED'} (exit {result.returncode})")
    return refused, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Show the views check failing on bad inputs.")
    parser.add_argument("--final", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--timed")
    arguments = parser.parse_args()

    bad = arguments.out / "bad"
    bad.mkdir(parents=True, exist_ok=True)
    check = [sys.executable, str(Path(__file__).with_name("check_views.py")), "--final", str(arguments.final),
             "--signoff", str(arguments.signoff), "--out", str(arguments.out), "--threads", str(arguments.threads)]
    for entry in arguments.liberty:
        check += ["--liberty", entry]
    if arguments.timed:
        check += ["--timed", arguments.timed]
    results = []

    # One arc's table scaled
    # Only the late clock to output of bas0_i[0] must be refused.
    model = bad / "pimb_slow_scaled.lib"
    model.write_text(scale_arc((arguments.final / "pimb_slow.lib").read_text(), "bas0_i[0]", "cell_rise"))
    refused, output = run_case("scaled arc", check + ["--skip", "layout", "--skip", "constraints",
                                                      "--model", f"scaled={model}:SS"],
                               [r"FAIL scaled against SS: bas0_i\[0\] late rise"])
    others = [line for line in output.splitlines() if line.startswith("FAIL ") and "bas0_i[0] late rise" not in line]
    if others:
        print(f"  the scaled model was also refused elsewhere: {others[0]}")
    results.append(refused and not others)

    # The slow model against the fast corner's sign-off
    results.append(run_case("slow model, fast sign-off", check + [
        "--skip", "layout", "--skip", "constraints", "--model", f"swapped={arguments.final / 'pimb_slow.lib'}:FF"],
        [r"FAIL swapped against FF"])[0])

    # A model that is not there
    results.append(run_case("missing model", check + [
        "--skip", "layout", "--skip", "constraints", "--model", f"missing={bad / 'pimb_none.lib'}:SS"],
        [r"views check FAIL: no .*pimb_none\.lib"])[0])

    # Constraints with a machine path, a source command and an exception pin that the netlist lacks
    text, renamed = re.subn(r"^(\s+\[get_pins \{)([^}]*)(\})", r"\1\2_renamed\3",
                            (arguments.final / "pimb_func.sdc").read_text(), count=1, flags=re.M)
    if not renamed:
        sys.exit("no exception pin to rename in pimb_func.sdc")
    sdc = bad / "pimb_func.sdc"
    sdc.write_text("# written in /work/main/build\n" + text + "source settings.sdc\n")
    results.append(run_case("constraints", check + [
        "--skip", "layout", "--skip", "models", "--sdc", f"func={sdc}"],
        [r"holds '/work/'", r"holds 'source'", r"func at slow: .*not found"])[0])

    # A layout other than the one that the sign-off timed
    other = bad / "final"
    other.mkdir(exist_ok=True)
    (other / "pimb.def").write_text("VERSION 5.8 ;\nDESIGN pimb ;\nEND DESIGN\n")
    results.append(run_case("other layout", [part if part != str(arguments.final) else str(other) for part in check]
                            + ["--skip", "constraints", "--skip", "models"],
                            [r"is not the layout that the sign-off timed"])[0])

    if all(results):
        print(f"views check test PASS: the check refused all {len(results)} bad inputs")
        return 0
    print(f"views check test FAIL: {results.count(False)} of {len(results)} bad inputs were not refused")
    return 1


if __name__ == "__main__":
    sys.exit(main())
