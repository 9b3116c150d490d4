#!/usr/bin/env python3
"""Clock gate copies merged back into their originals"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
COPY = re.compile(r"^(.*)_copy(\d+)$")
GATE_PINS = ("CLK", "ENA", "SE")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
MAX_DEPTH = 8


def fail(message):
    print(f"merge_gate_copies: FAIL {message}")
    sys.exit(1)


def base_name(cell):
    """Cell function without drive strength, Vt and library suffix"""
    return re.sub(r"(x\w+)?_ASAP7_75t_\w+$", "", cell)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+hfu\b.*?\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} holds no module hfu")
    instances = {}
    for match in INSTANCE.finditer(module.group(0)):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins, match.start(), match.end())
    return text, module, instances


def find_drivers(instances):
    drivers = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def signature(net, instances, drivers, memo, depth=0):
    """Logic that drives a net: buffers are passed, inverter pairs cancel, other gates are kept"""
    if net in memo:
        return memo[net]
    driver = drivers.get(net)
    if driver is None:
        result = ("net", net)
    else:
        name, pin = driver
        cell, pins, _, _ = instances[name]
        function = base_name(cell)
        inputs = [n for p, n in sorted(pins.items()) if p not in OUTPUT_PINS]
        if function.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or "fake" in cell:
            result = ("net", net)
        elif function.startswith(("BUF", "HB")) and len(inputs) == 1:
            result = signature(inputs[0], instances, drivers, memo, depth)
        elif function == "INV" and len(inputs) == 1:
            inner = signature(inputs[0], instances, drivers, memo, depth)
            result = inner[1] if inner[0] == "INV" else ("INV", inner)
        elif depth >= MAX_DEPTH:
            return ("cut", net)
        else:
            result = (function, tuple((p, signature(n, instances, drivers, memo, depth + 1))
                                      for p, n in sorted(pins.items()) if p not in OUTPUT_PINS))
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text, module, instances = read_netlist(args.netlist)
    drivers = find_drivers(instances)
    memo = {}
    print(f"merge_gate_copies: {len(instances)} instances in {args.netlist}")

    # Check each copy against its original
    renames = {}
    removed = []
    for name, (cell, pins, _, _) in instances.items():
        match = COPY.match(name.lstrip("\\"))
        if not match or not cell.startswith("ICG"):
            continue
        original = "\\" + match.group(1) if name.startswith("\\") else match.group(1)
        if original not in instances:
            fail(f"copy {name} has no original {original}")
        original_cell, original_pins, _, _ = instances[original]
        if not original_cell.startswith("ICG"):
            fail(f"original {original} of copy {name} is a {original_cell}, not a clock gate")
        for pin in GATE_PINS:
            if pin not in pins or pin not in original_pins:
                fail(f"{name} or {original} lacks pin {pin}")
            copy_logic = signature(pins[pin], instances, drivers, memo)
            original_logic = signature(original_pins[pin], instances, drivers, memo)
            if copy_logic != original_logic:
                fail(f"pin {pin} of {name} ({pins[pin]}) is not driven like that of {original} ({original_pins[pin]})")
        renames[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(name)
    if not removed:
        print("merge_gate_copies: the netlist holds no clock gate copy")

    # Write the netlist with the copies' loads on the originals
    body = module.group(0)
    for name in sorted(removed, key=lambda n: -instances[n][2]):
        _, _, start, end = instances[name]
        body = body[:start] + body[end:]
    for net in renames:
        body = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", body, flags=re.M)
    if renames:
        pattern = re.compile(r"\(\s*(" + "|".join(re.escape(net) for net in renames) + r")\s*\)")
        body = pattern.sub(lambda m: "(" + renames[m.group(1)] + ")", body)
    with open(args.output, "w") as handle:
        handle.write(text[:module.start()] + body + text[module.end():])
    print(f"merge_gate_copies: PASS, {len(removed)} copies merged into their originals, written to {args.output}")


if __name__ == "__main__":
    main()
