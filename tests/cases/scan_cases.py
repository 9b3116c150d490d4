#!/usr/bin/env python3
"""Runs the scan shift check on edited copies of the netlist and expects each to fail"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))

import scan_chains  # noqa: E402

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class CaseError(Exception):
    pass


# Edits of the netlist text

def statement_span(text, name):
    """Returns the start and end of the statement that instantiates name"""
    written = name if IDENTIFIER.match(name) else "\\" + name + " "
    match = re.search(r"^[ \t]*\S+[ \t]+" + re.escape(written) + r"\s*\(", text, re.M)
    if not match:
        raise CaseError(f"instance {name} not found in the netlist text")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_text(text, name, pin):
    """Returns the text connected to a pin of an instance"""
    start, end = statement_span(text, name)
    match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise CaseError(f"{name} has no pin {pin} in the netlist text")
    return match.group(1)


def set_pin(text, name, pin, connection):
    """Returns the text with the pin of an instance connected to another net or a constant"""
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", lambda _: f".{pin}({connection})",
                               text[start:end])
    if count != 1:
        raise CaseError(f"{name} has {count} connections of pin {pin}")
    return text[:start] + statement + text[end:]


def load_design(netlist_path, models):
    outputs, functions = scan_chains.read_directions(models)
    netlist = scan_chains.read_netlist(netlist_path)
    drivers, loads = scan_chains.connectivity(netlist, outputs)
    return netlist, functions, drivers, loads


def chain_flops(design, chain):
    netlist, functions, drivers, _ = design
    flops, _, fault = scan_chains.trace_chain(netlist, drivers, functions, chain)
    if fault:
        raise CaseError(f"chain {chain} of the good netlist {fault}")
    return [name for name, _ in flops]


def run_case(name, text, chains_text, expected, args):
    """Writes the edited netlist and chain file, runs the check and returns whether it failed as expected"""
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "hfu.v")
    chains = os.path.join(work, "scan_chains.txt")
    with open(netlist, "w") as handle:
        handle.write(text)
    if chains_text is not None:
        with open(chains, "w") as handle:
            handle.write(chains_text)
    command = args.check.format(netlist=netlist, chains=chains, work=os.path.join(work, "run"))
    print(f"case {name}: expecting failure with {len(expected)} named lines", flush=True)
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "check.log"), "w") as handle:
        handle.write(output)
    missing = [pattern for pattern in expected if not re.search(pattern, output, re.M)]
    if result.returncode != 0 and not missing:
        for pattern in expected:
            print(f"  caught: {re.search(pattern + '.*', output, re.M).group(0)[:160]}")
        return True
    print(f"  MISSED: exit {result.returncode}, lines not found: {missing}")
    return False


# Cases

def case_skip(text, chains_text, design):
    """Chain 5 loses a flop from its middle: the next flop takes its scan input"""
    flops = chain_flops(design, 5)
    skipped = flops[500]
    text = set_pin(text, flops[501], "SI", pin_text(text, skipped, "SI"))
    return text, chains_text, [rf"^scan_chains: FAIL chain 5: {len(flops) - 1} flops in the netlist, "
                               rf"{len(flops)} in the chain file", r"^chain 5: length \d+, FAIL", r"^scan-shift: FAIL"]


def case_cross(text, chains_text, design):
    """Chains 3 and 20 swap their links at different places, so both change length"""
    first = chain_flops(design, 3)
    second = chain_flops(design, 20)
    first_link = pin_text(text, first[100], "SI")
    second_link = pin_text(text, second[600], "SI")
    text = set_pin(text, first[100], "SI", second_link)
    text = set_pin(text, second[600], "SI", first_link)
    return text, chains_text, [r"^scan_chains: FAIL chain 3: starts at scan_in\[20\]",
                               r"^scan_chains: FAIL chain 20: starts at scan_in\[3\]",
                               r"^chain 3: length \d+, FAIL", r"^chain 20: length \d+, FAIL", r"^scan-shift: FAIL"]


def case_enable(text, chains_text, design):
    """One branch of the scan_en tree is driven low, so its flops capture instead of shifting

    The chains stay whole, so only the simulation can find this.
    """
    netlist, functions, drivers, loads = design
    flop = chain_flops(design, 7)[300]
    enable_net = netlist.instances[flop][1]["SE"][0]
    if enable_net not in drivers:
        raise CaseError(f"the scan enable of {flop} has no driving cell")
    buffer, _ = drivers[enable_net]
    cell = netlist.instances[buffer][0]
    if functions.get(cell) not in ("buffer", "inverter"):
        raise CaseError(f"the scan enable of {flop} comes from {cell}, not a buffer")
    text = set_pin(text, buffer, "A", "1'b0" if functions[cell] == "buffer" else "1'b1")
    return text, chains_text, [r"^scan_chains: PASS", r"^chain 7: length \d+, FAIL", r"^scan-shift: FAIL"]


def case_tied(text, chains_text, design):
    """scan_out[12] is cut from its chain and driven from a constant, as before stitching"""
    netlist, functions, drivers, _ = design
    buffer, _ = drivers["scan_out[12]"]
    if functions.get(netlist.instances[buffer][0]) != "buffer":
        raise CaseError("scan_out[12] has no port buffer")
    text = set_pin(text, buffer, "A", "1'b0")
    return text, chains_text, [r"^scan_chains: FAIL chain 12: reaches a constant", r"^chain 12: length \d+, FAIL",
                               r"^scan-shift: FAIL"]


def case_unlisted(text, chains_text, design):
    """The chain file has lost chain 30"""
    lines = [line for line in chains_text.splitlines() if not line.startswith("30 ")]
    return text, "\n".join(lines) + "\n", [r"^scan_chains: FAIL chain 30: not in the chain file",
                                           r"^chain 30: FAIL, not in the chain file", r"^scan-shift: FAIL"]


CASES = {"scan_skip": case_skip, "scan_cross": case_cross, "scan_enable": case_enable, "scan_tied": case_tied,
         "scan_unlisted": case_unlisted}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="good netlist that the cases start from")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", required=True, help="command with {netlist}, {chains} and {work}")
    args = parser.parse_args()

    # Read the good netlist once
    print(f"scan cases: reading {args.netlist}", flush=True)
    design = load_design(args.netlist, args.models)
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.chains) as handle:
        chains_text = handle.read()

    caught = 0
    for name, make_case in CASES.items():
        try:
            case_text, case_chains, expected = make_case(text, chains_text, design)
        except CaseError as error:
            print(f"case {name}: cannot be built: {error}")
            continue
        caught += run_case(name, case_text, case_chains, expected, args)
    print(f"scan cases: {caught} of {len(CASES)} caught")
    return 0 if caught == len(CASES) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (scan_chains.NetlistError, CaseError, OSError) as error:
        print(f"scan cases: FAIL {error}")
        sys.exit(1)
