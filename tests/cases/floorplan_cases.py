#!/usr/bin/env python3
"""Runs the floorplan check on each bad case and expects it to fail on the named item"""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def read_case(path):
    expected, edits = None, []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("# fails: "):
            expected = line[len("# fails: "):].strip()
        elif line.startswith("find: "):
            replace = lines[index + 1]
            if not replace.startswith("replace: "):
                raise SystemExit(f"{path}: find without replace")
            edits.append((re.compile(line[len("find: "):], re.M), replace[len("replace: "):]))
    if expected is None:
        raise SystemExit(f"{path}: no '# fails:' line")
    return expected, edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design that the mutated cases start from")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cases = sorted(glob.glob(os.path.join(HERE, "floorplan_*.mut")) + glob.glob(os.path.join(HERE, "floorplan_*.def")))
    if not cases:
        raise SystemExit("no floorplan cases found")
    with open(args.def_file) as handle:
        placed = handle.read()

    caught = 0
    for case in cases:
        name = os.path.basename(case)
        expected, edits = read_case(case)
        if case.endswith(".mut"):
            text = placed
            for pattern, replacement in edits:
                text, count = pattern.subn(replacement, text, count=1)
                if count != 1:
                    raise SystemExit(f"{name}: pattern {pattern.pattern} matches nothing in {args.def_file}")
            target = os.path.join(args.work, name.replace(".mut", ".def"))
            with open(target, "w") as handle:
                handle.write(text)
        else:
            target = case
        print(f"case {name}: expecting FAIL {expected}", flush=True)
        result = subprocess.run([sys.executable, os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py"),
                                 "--def", target, "--settings", *args.settings], capture_output=True, text=True)
        failed_items = re.findall(r"^FAIL ([^:]+):", result.stdout, re.M)
        if result.returncode != 0 and expected in failed_items:
            print(f"  caught: {[line for line in result.stdout.splitlines() if line.startswith('FAIL ' + expected)][0][:160]}")
            caught += 1
        else:
            print(f"  MISSED: exit {result.returncode}, failed items {failed_items}")
    print(f"{caught} passed, {len(cases) - caught} failed")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
