#!/usr/bin/env python3
"""Runs the merge of clock gate copies on bad copies of a netlist and expects each to fail"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MERGE = os.path.join(HERE, "..", "..", "scripts", "merge_gate_copies.py")
FIRST_COPY = re.compile(r"(ICG\w+\s+\\\S+_copy1\s+\(\.GCLK\([^)]*\),\s*\.CLK\([^)]*\),\s*\.ENA\()([^)]*)(\))")


def other_enable(text):
    """Drive the first copy's enable from the scan enable port"""
    return FIRST_COPY.sub(lambda m: m.group(1) + "scan_en" + m.group(3), text, count=1)


def no_original(text):
    """Rename the first copy so that no original has its name"""
    return re.sub(r"(ICG\w+\s+\\\S+)(_copy1)(\s+\()", r"\1_spare\2\3", text, count=1)


# Each case: name, the message the merge must give, and the edit that breaks the netlist
CASES = [
    ("other_enable", "pin ENA of", other_enable),
    ("no_original", "has no original", no_original),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        original = handle.read()

    failures = 0
    for name, message, edit in CASES:
        spoiled = edit(original)
        if spoiled == original:
            print(f"case {name}: the edit changed nothing, so the case cannot run")
            failures += 1
            continue
        path = os.path.join(args.work, f"{name}.v")
        with open(path, "w") as handle:
            handle.write(spoiled)
        result = subprocess.run([sys.executable, MERGE, "--netlist", path, "--output", path + ".merged"],
                                capture_output=True, text=True)
        verdict = [line for line in result.stdout.splitlines() if "FAIL" in line]
        if result.returncode == 1 and verdict and message in verdict[0]:
            print(f"case {name}: caught: {verdict[0]}")
        else:
            print(f"case {name}: NOT caught (exit {result.returncode}): {result.stdout.strip()[-300:]}")
            failures += 1
    print(f"{len(CASES) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
