#!/usr/bin/env python3
"""Runs the reset check on netlist copies in which a control output's flop never resets"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import scan_cases  # noqa: E402
from scan_cases import CaseError, pin_text, set_pin  # noqa: E402

# Output, its clock and a name for the case
CASES = [("h1_ndr_valid", "clk_core", "reset_ndr_valid"), ("mem_rsp_credit", "clk_mem", "reset_rsp_credit"),
         ("cfg_bvalid", "clk_cfg", "reset_bvalid")]


def output_flop(design, port):
    """Follows a port back through buffers and inverters to the flop that drives it"""
    netlist, functions, drivers, _ = design
    net = port
    while True:
        if net not in drivers:
            raise CaseError(f"{port}: net {net} has no driving cell")
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if functions.get(cell) in ("buffer", "inverter"):
            net = pins["A"][0]
            continue
        if scan_cases.scan_chains.SCAN_FLOP.match(cell) and pin == "QN":
            return name
        raise CaseError(f"{port} comes from {cell} {name}, not from a flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="good netlist that the cases start from")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", required=True, help="command with {netlist} and {work}")
    args = parser.parse_args()

    print(f"reset cases: reading {args.netlist}", flush=True)
    design = scan_cases.load_design(args.netlist, args.models)
    with open(args.netlist) as handle:
        text = handle.read()

    # Feed each flop its own output, so that the reset term in front of its D input is gone
    caught = 0
    for port, clock, name in CASES:
        try:
            flop = output_flop(design, port)
            case_text = set_pin(text, flop, "D", pin_text(text, flop, "QN"))
        except CaseError as error:
            print(f"case {name}: cannot be built: {error}")
            continue
        print(f"case {name}: {flop} drives {port} and no longer resets", flush=True)
        expected = [rf"^{port} \({clock}\): FAIL, unknown", r"^reset-xcheck: FAIL"]
        caught += scan_cases.run_case(name, case_text, None, expected, args)
    print(f"reset cases: {caught} of {len(CASES)} caught")
    return 0 if caught == len(CASES) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (scan_cases.scan_chains.NetlistError, CaseError, OSError) as error:
        print(f"reset cases: FAIL {error}")
        sys.exit(1)
