#!/usr/bin/env python3
"""Runs the bump-site generator on bad copies of the floorplan and expects each to fail"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = os.path.join(HERE, "..", "..", "scripts", "bump_sites.py")

# Each case: name, the message the generator must give, and the edit that breaks the DEF
CASES = [
    ("no_m9_mesh", "has no M9 stripes on VDD", lambda text: re.sub(r"(?m)^(\s*NEW) M9 (\d+) \+ SHAPE STRIPE.*$", "", text)),
    ("no_units", "has no UNITS line", lambda text: re.sub(r"(?m)^UNITS DISTANCE MICRONS \d+ ;$", "", text)),
    ("mesh_moved", "differs from the sites", lambda text: text.replace("M9 1600 + SHAPE STRIPE ( 12160 11360 ) ( 12160 132960 )", "M9 1600 + SHAPE STRIPE ( 14160 11360 ) ( 14160 132960 )", 1)),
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
