#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist"""

import argparse
import fractions
import os
import re
import sys

CHAIN_COUNT = 32
SCAN_FLOP = re.compile(r"^SDF([HL])x")
FLOP = re.compile(r"^(SDF|DFF)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|[^\s]",
                   re.S)


class NetlistError(Exception):
    pass


# Cell models

def read_directions(paths):
    """Returns the output pins and the function of each cell or macro model"""
    outputs, functions = {}, {}
    keywords = {"logic", "wire", "reg", "input", "output", "inout", "signed"}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)", body):
                pins.update(word for word in re.split(r"[\s,]+", declaration.group(1)) if word and word not in keywords)
            outputs[name] = pins
            if re.search(r"^\s*not\s*\(\s*Y\s*,\s*A\s*\)", body, re.M) and pins == {"Y"}:
                functions[name] = "inverter"
            elif re.search(r"^\s*buf\s*\(\s*Y\s*,\s*A\s*\)", body, re.M) and pins == {"Y"}:
                functions[name] = "buffer"
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs, functions


# Netlist

class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = {}


def net_key(tokens, position):
    """Reads one net reference and returns its name and the next position"""
    word = tokens[position]
    name = word[1:] if word.startswith("\\") else word
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not word.startswith("\\"):
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise NetlistError(f"part select {name}[{index}{tokens[position + 2]} is not read")
        name = f"{name}[{index}]"
        position += 3
    return name, position


def read_expression(tokens, position):
    """Reads a connection and returns its nets (a constant as None) and the next position"""
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position)
            nets.extend(part)
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    if re.match(r"\d", tokens[position]):
        return [None], position + 1
    name, position = net_key(tokens, position)
    return [name], position


def read_netlist(path):
    try:
        return parse_netlist(path)
    except IndexError:
        raise NetlistError(f"{path}: the text ends inside a statement") from None


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0
    count = len(tokens)
    while position < count and tokens[position] != "module":
        position += 1
    if position == count:
        raise NetlistError(f"{path}: no module")
    netlist.module = tokens[position + 1]
    while tokens[position] != ";":
        position += 1
    position += 1

    while position < count:
        word = tokens[position]
        if word == "endmodule":
            return netlist
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if word != "wire":
                        netlist.ports[name] = (word, width)
                position += 1
            position += 1
        elif word == "assign":
            target, position = read_expression(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"{path}: assign without '=' near {target}")
            source, position = read_expression(tokens, position + 1)
            if len(target) != len(source):
                raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                netlist.assigns[left] = right
            position += 1
        else:
            cell = word
            name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise NetlistError(f"{path}: cannot read the statement at {cell} {name}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError(f"{path}: {name} has a connection by order")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise NetlistError(f"{path}: {name}.{pin} is not read")
                nets, position = read_expression(tokens, position + 3)
                if tokens[position] != ")":
                    raise NetlistError(f"{path}: {name}.{pin} is not closed")
                pins[pin] = nets
                position += 1
            if tokens[position + 1] != ";":
                raise NetlistError(f"{path}: {name} is not ended by ';'")
            position += 2
            if name in netlist.instances:
                raise NetlistError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
    raise NetlistError(f"{path}: no endmodule")


def connectivity(netlist, outputs):
    """Returns the driver (instance, pin) of each net, and the loads of each net"""
    drivers, loads = {}, {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in outputs:
            raise NetlistError(f"no model of cell {cell} ({name})")
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in outputs[cell]:
                    if net in drivers:
                        raise NetlistError(f"net {net} is driven by {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads


# Chain file that the flow writes

def read_chain_file(path):
    """Reads the chain file of scan stitching, or the one that reordering writes after the clock tree"""
    layouts = {("chain", "domain", "flops", "first", "last"): (1, 2),
               ("chain", "flops", "leaf_groups", "first", "last"): (None, 1)}
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    title = tuple(lines[0].split()) if lines else ()
    if title not in layouts:
        raise NetlistError(f"{path}: the title line '{' '.join(title)}' is not one of a chain file")
    domain_field, flops_field = layouts[title]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[flops_field].isdigit():
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        chain = int(fields[0])
        if chain in chains:
            raise NetlistError(f"{path}:{number}: chain {chain} is listed twice")
        chains[chain] = {"domain": fields[domain_field] if domain_field else "-", "flops": int(fields[flops_field]),
                         "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")}
    return chains


# Chain trace

def trace_chain(netlist, drivers, functions, chain):
    """Follows scan_out[chain] back to a scan input and returns the flops, scan_in to scan_out"""
    flops, inverters, visited = [], 0, set()
    net = f"scan_out[{chain}]"
    while True:
        if net is None:
            return flops[::-1], inverters, "reaches a constant"
        if net.startswith("scan_in[") and net not in drivers:
            source = int(net[len("scan_in["):-1])
            if source != chain:
                return flops[::-1], inverters, f"starts at scan_in[{source}]"
            return flops[::-1], inverters, None
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            return flops[::-1], inverters, f"net {net} has no driver"
        name, pin = drivers[net]
        if name in visited:
            return flops[::-1], inverters, f"loops at {name}"
        visited.add(name)
        cell, pins = netlist.instances[name]
        edge = SCAN_FLOP.match(cell)
        if edge and pin == "QN":
            flops.append((name, edge.group(1)))
            net = pins["SI"][0] if pins.get("SI") else None
            if not pins.get("SI"):
                return flops[::-1], inverters, f"{name} has no SI connection"
        elif functions.get(cell) in ("buffer", "inverter"):
            inverters += functions[cell] == "inverter"
            net = pins["A"][0] if pins.get("A") else None
        else:
            return flops[::-1], inverters, f"{name} ({cell}) drives the chain from its {pin}"


def shift_latency(edges):
    """Cycles from driving a bit at scan_in to seeing it at scan_out

    The testbench drives scan_in 2 ns after the rising edge of clk_tst and samples scan_out 1 ns
    before the next one. Each flop takes the bit at its first active edge after the flop before it.
    """
    time = fractions.Fraction(1, 5)
    for edge in edges:
        offset = fractions.Fraction(0) if edge == "H" else fractions.Fraction(1, 2)
        cycles = time - offset
        whole = cycles.numerator // cycles.denominator
        time = offset + whole + 1
    return int(time.numerator // time.denominator)


def write_header(path, chains):
    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    rows = [chains[chain] for chain in range(CHAIN_COUNT)]
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_chains.py from the netlist and the flow's chain file\n")
        handle.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = {table(row['length'] for row in rows)};\n")
        handle.write(f"localparam int CHAIN_LATENCY [{CHAIN_COUNT}] = {table(row['latency'] for row in rows)};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [{CHAIN_COUNT}] = {table(row['inverted'] for row in rows)};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file that scan stitching wrote")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="folder for chains.svh and chains.rpt")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    print(f"scan_chains: reading {args.netlist}", flush=True)
    outputs, functions = read_directions(args.models)
    netlist = read_netlist(args.netlist)
    drivers, _ = connectivity(netlist, outputs)
    listed = read_chain_file(args.chains)
    print(f"scan_chains: {len(netlist.instances)} instances, {len(listed)} chains in {args.chains}", flush=True)
    for port in ("scan_in", "scan_out"):
        if netlist.ports.get(port, (None, None))[1] != (CHAIN_COUNT - 1, 0):
            failures.append(f"port {port} is not [{CHAIN_COUNT - 1}:0]")

    # Trace every chain and hold it to the chain file
    chains, on_chain = {}, {}
    for chain in range(CHAIN_COUNT):
        flops, inverters, fault = trace_chain(netlist, drivers, functions, chain)
        entry = listed.get(chain)
        problems = []
        if fault:
            problems.append(fault)
        if entry is None:
            problems.append("not in the chain file")
        else:
            if not fault and len(flops) != entry["flops"]:
                problems.append(f"{len(flops)} flops in the netlist, {entry['flops']} in the chain file")
            if flops and not fault and flops[0][0] != entry["first"]:
                problems.append(f"starts at {flops[0][0]}, the chain file says {entry['first']}")
            if flops and flops[-1][0] != entry["last"]:
                problems.append(f"ends at {flops[-1][0]}, the chain file says {entry['last']}")
        for name, _ in flops:
            if name in on_chain:
                problems.append(f"{name} is also on chain {on_chain[name]}")
            on_chain[name] = chain

        # Expect the chain file's length, so that the simulation too fails on a chain the netlist lost
        length = entry["flops"] if entry else len(flops)
        if fault or entry is None or len(flops) != length:
            edges = ["H"] * length
            inverted = (length + inverters) % 2
        else:
            edges = [edge for _, edge in flops]
            inverted = (length + inverters) % 2
        chains[chain] = {"length": length, "latency": shift_latency(edges) if entry else -1,
                         "inverted": inverted, "inverters": inverters, "traced": len(flops),
                         "domain": entry["domain"] if entry else "-", "problems": problems}
        status = "PASS" if not problems else "FAIL " + "; ".join(problems)
        print(f"scan_chains: chain {chain} {chains[chain]['domain']} {length} flops, {inverters} inverters, "
              f"latency {chains[chain]['latency']} cycles, {status}", flush=True)
        failures.extend(f"chain {chain}: {problem}" for problem in problems)
    extra = sorted(set(listed) - set(range(CHAIN_COUNT)))
    if extra:
        failures.append(f"the chain file lists chains {extra} beyond scan_out[{CHAIN_COUNT - 1}]")

    # Require every flop on a chain
    flops = [name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)]
    off_chain = [name for name in flops if name not in on_chain]
    print(f"scan_chains: {len(on_chain)} of {len(flops)} flops on a chain", flush=True)
    if off_chain:
        failures.append(f"flops on no chain: {len(off_chain)}, for example {off_chain[0]}")

    write_header(os.path.join(args.out, "chains.svh"), chains)
    with open(os.path.join(args.out, "chains.rpt"), "w") as handle:
        handle.write(f"netlist {args.netlist}\nchain file {args.chains}\n")
        handle.write("chain domain flops traced inverters latency result\n")
        for chain in range(CHAIN_COUNT):
            row = chains[chain]
            result = "PASS" if not row["problems"] else "FAIL " + "; ".join(row["problems"])
            handle.write(f"{chain} {row['domain']} {row['length']} {row['traced']} {row['inverters']} "
                         f"{row['latency']} {result}\n")
        handle.write(f"flops {len(flops)} on_chain {len(on_chain)}\n")
    for failure in failures:
        print(f"scan_chains: FAIL {failure}")
    print(f"scan_chains: {'FAIL' if failures else 'PASS'}, {len(failures)} faults", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)
