#!/usr/bin/env python3
"""GDS merge cases"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MERGE = os.path.join(HERE, "..", "..", "scripts", "gds_merge.py")
DESIGN_MACROS = "fakeram7_64x256|fakeregfile_64x64|fakeregfile_128x64"
EXTRA_MACRO = "fakeram7_256x32"


def expected_failure(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("# fails: "):
                return line[len("# fails: "):].strip()
    raise SystemExit(f"{path}: no '# fails:' line")


def strip_signal_routing(text):
    head, nets = text.split("\nNETS ", 1)
    nets = re.sub(r"\n\s*\+ ROUTED[^;]*", " ", nets)
    nets = re.sub(r"\n\s*NEW[^;]*", " ", nets)
    return head + "\nNETS " + nets


def strip_lef_vias(text):
    return re.sub(r"^VIA (\w+) DEFAULT.*?^END \1\s*$", "", text, flags=re.M | re.S | re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    platform = args.platform

    tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
    cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    macro_lefs = [f"{platform}/lef/{name}.lef" for name in DESIGN_MACROS.split("|") + [EXTRA_MACRO]]
    cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
    base_def = os.path.join(HERE, "gds_unlaid_cell.def")
    with open(base_def) as handle:
        base_text = handle.read()

    # Make the derived inputs
    unrouted_def = os.path.join(args.work, "unrouted.def")
    with open(unrouted_def, "w") as handle:
        handle.write(strip_signal_routing(base_text))
    viafree_lef = os.path.join(args.work, "tech_without_vias.lef")
    with open(tech_lef) as handle:
        tech_text = handle.read()
    viafree_text = strip_lef_vias(tech_text)
    if viafree_text == tech_text:
        raise SystemExit(f"no via definitions found in {tech_lef}")
    with open(viafree_lef, "w") as handle:
        handle.write(viafree_text)
    missing = os.path.join(args.work, "absent.gds")

    # Name, DEF, technology LEF, cell LEFs, GDS, allowed empty cells, expected failure or None
    both = f"{DESIGN_MACROS}|{EXTRA_MACRO}"
    cases = [
        ("unlaid cell", base_def, tech_lef, cell_lefs, cell_gds, DESIGN_MACROS, expected_failure(base_def)),
        ("same cell allowed", base_def, tech_lef, cell_lefs, cell_gds, both, None),
        ("missing GDS", base_def, tech_lef, cell_lefs, cell_gds[:2] + [missing], both, "missing input"),
        ("missing LEF", base_def, tech_lef, cell_lefs[:2] + [cell_lefs[2] + ".absent"], cell_gds, both,
         "missing input"),
        ("no signal wires", unrouted_def, tech_lef, cell_lefs, cell_gds, both, "the DEF has no signal wires or vias"),
        ("vias lost", base_def, viafree_lef, cell_lefs, cell_gds, both, "0 vias in the output, 3 in the DEF"),
    ]

    passed = 0
    for index, (name, def_file, tech, lefs, gds, allow, expected) in enumerate(cases):
        print(f"case {name}: expecting {'FAIL ' + expected if expected else 'PASS'}", flush=True)
        stem = os.path.join(args.work, f"case{index}")
        command = [sys.executable, MERGE, "--def", def_file, "--tech-lef", tech,
                   "--lyt", f"{platform}/KLayout/asap7.lyt", "--lyp", f"{platform}/KLayout/asap7.lyp",
                   "--allow-empty", allow, "--work", stem, "--out", stem + ".gds", "--report", stem + ".rpt"]
        for path in lefs + macro_lefs:
            command += ["--lef", path]
        for path in gds:
            command += ["--gds", path]
        result = subprocess.run(command, capture_output=True, text=True)
        failures = re.findall(r"^gds_merge: FAIL (.+)$", result.stdout, re.M)
        if expected is None:
            ok = result.returncode == 0 and not failures and os.path.isfile(stem + ".gds")
        else:
            ok = result.returncode == 1 and any(line.startswith(expected) for line in failures)
        if ok:
            passed += 1
            print(f"  as expected: exit {result.returncode} {failures[:1]}")
        else:
            print(f"  WRONG: exit {result.returncode}, failures {failures}")
            print("  " + result.stderr.strip().replace("\n", "\n  ")[-2000:])
    print(f"{passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
