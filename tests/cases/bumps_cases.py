#!/usr/bin/env python3
"""Runs the bump-site generator on bad copies of the floorplan and expects each to fail"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = os.path.join(HERE, "..", "..", "scripts", "bump_sites.py")


def move_m9(text, count=0):
    """Shift M9 stripes of the DEF 0.4 um east: the first count of them, or all."""
    def shifted(match):
        x = int(match.group(2)) + 400
        return f"{match.group(1)}{x} {match.group(3)} ) ( {x} {match.group(4)} )"
    return re.sub(r"(M9 \d+ \+ SHAPE STRIPE \( )(-?\d+) (-?\d+) \) \( -?\d+ (-?\d+) \)", shifted, text, count=count)


# Each case: name, the message the generator must give, and the edit that breaks the DEF
CASES = [
    ("no_m9_mesh", "has no M9 stripes on VDD", lambda text: re.sub(r"(?m)^(\s*NEW) M9 (\d+) \+ SHAPE STRIPE.*$", "", text)),
    ("no_m8_mesh", "has no M8 stripes on VDD", lambda text: re.sub(r"(?m)^(\s*NEW) M8 (\d+) \+ SHAPE STRIPE \(.*\) \(.*\)$", "", text)),
    ("no_units", "has no UNITS line", lambda text: re.sub(r"(?m)^UNITS DISTANCE MICRONS \d+ ;$", "", text)),
    ("no_rows", "has no ROW lines", lambda text: re.sub(r"(?m)^ROW .*$", "", text)),
    ("mesh_moved", "differs from the sites", move_m9),
    ("uneven_columns", "are not evenly spaced", lambda text: move_m9(text, 1)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.def_file) as handle:
        original = handle.read()

    committed = os.path.join(HERE, "..", "..", "signoff", "hfu_bumps.toml")
    missed = 0
    for name, message, edit in CASES:
        broken = edit(original)
        if broken == original:
            print(f"bumps_cases: {name}: the edit changed nothing")
            missed += 1
            continue
        path = os.path.join(args.work, f"bumps_{name}.def")
        with open(path, "w") as handle:
            handle.write(broken)
        print(f"bumps_cases: running {name}")
        result = subprocess.run([sys.executable, GENERATOR, "--def", path, "--output", committed, "--check"],
                                capture_output=True, text=True)
        if result.returncode != 0 and message in result.stderr:
            print(f"bumps_cases: {name}: failed as expected ({result.stderr.strip()})")
        else:
            print(f"bumps_cases: {name}: MISSED (exit {result.returncode}: {result.stderr.strip()})")
            missed += 1
    if missed:
        print(f"bumps_cases: {missed} of {len(CASES)} cases were not caught")
        sys.exit(1)
    print(f"bumps_cases: all {len(CASES)} cases caught")


if __name__ == "__main__":
    main()
