#!/usr/bin/env python3
"""Figures of the integration notes, from a layout's views and its sign-off run"""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
INSERTION_ROWS = (("clk_core", "func"), ("clk_cfg", "func"), ("clk_mem", "func"), ("clk_tst", "shift"))
CLOCK_DOMAINS = {
    "clk_core": "heads, tracker, log, issue, read tags, sequencer, all SRAMs",
    "clk_cfg": "AXI4-Lite, registers, ownership and policy",
    "clk_mem": "media port and the clk_mem side of the FIFOs",
    "clk_tst": "every register in ``shift``",
}
CLOCK_MODES = {"clk_core": "func", "clk_cfg": "func", "clk_mem": "func", "clk_tst": "shift"}
SUPPLY_NETS = ("VDD", "VSS")
CHAIN_COUNT = 32
EDGE_TOLERANCE_UM = 0.001

# The specification's clock limits
INSERTION_LIMIT_PS = 380.0
CORE_CFG_LIMIT_PS = 40.0

# Pin groups of the abstract, in table order
PIN_GROUPS = (
    (re.compile(r"^h0_"), "Head 0"),
    (re.compile(r"^h1_"), "Head 1"),
    (re.compile(r"^h2_"), "Head 2"),
    (re.compile(r"^h3_"), "Head 3"),
    (re.compile(r"^mem_"), "Media port"),
    (re.compile(r"^cfg_"), "Register port"),
    (re.compile(r"^clk_"), "Clocks"),
    (re.compile(r"^rst_"), "Resets"),
    (re.compile(r"^(test_mode|scan_en|scan_in|scan_out)(\[|$)"), "Test and scan"),
)

SCRIPT = "scripts/integration_figures.py"


class InputError(Exception):
    pass


def say(message):
    print(f"integration-figures: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise InputError(f"empty file {path}")
    return text


def number(text, path, what):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}: cannot read {what} from '{text}'") from None
    if not math.isfinite(value):
        raise InputError(f"{path}: {what} is {text}")
    return value


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


def spans(numbers):
    """Writes chain numbers as runs, such as 0 to 24 and 26"""
    runs = []
    for value in sorted(numbers):
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(str(low) if low == high else f"{low} to {high}" for low, high in runs)


# Abstract

def read_lef(path):
    text = read_text(path)
    lines = text.splitlines()
    if not any(line.strip() == "END LIBRARY" for line in lines[-5:]):
        raise InputError(f"{path} does not end with END LIBRARY")
    macro = size = None
    pins = collections.OrderedDict()
    pin = layer = None
    in_obs = False
    for line_number, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            macro = words[1]
        elif macro and words[0] == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()}'")
            size = (number(words[1], path, "the width"), number(words[3], path, "the height"))
        elif macro and words[0] == "PIN" and pin is None and not in_obs:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise InputError(f"{path}:{line_number}: cannot read '{line.strip()}'")
            pins[pin]["shapes"].append((layer, tuple(number(value, path, "a pin rectangle") for value in values)))
        elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
            if not pins[pin]["shapes"]:
                raise InputError(f"{path}: pin {pin} has no rectangle")
            pin = None
        elif macro and words[0] == "OBS" and pin is None:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
    if macro != "hfu":
        raise InputError(f"{path}: no MACRO hfu")
    if pin is not None:
        raise InputError(f"{path}: pin {pin} has no END line")
    if size is None:
        raise InputError(f"{path}: MACRO hfu has no SIZE")
    if not re.search(r"^\s*END hfu\s*$", text, re.M):
        raise InputError(f"{path}: MACRO hfu has no END line")
    if not pins:
        raise InputError(f"{path}: no pins")
    return {"size": size, "pins": pins}


def pin_edge(rectangle, size, path, name):
    x0, y0, x1, y1 = rectangle
    width, height = size
    edges = []
    if x0 <= EDGE_TOLERANCE_UM:
        edges.append("west")
    if x1 >= width - EDGE_TOLERANCE_UM:
        edges.append("east")
    if y0 <= EDGE_TOLERANCE_UM:
        edges.append("south")
    if y1 >= height - EDGE_TOLERANCE_UM:
        edges.append("north")
    if len(edges) != 1:
        raise InputError(f"{path}: pin {name} touches {len(edges)} edges of the die")
    edge = edges[0]
    if edge in ("north", "south"):
        along = (x0 + x1) / 2
        point = (along, height if edge == "north" else 0.0)
    else:
        along = (y0 + y1) / 2
        point = (width if edge == "east" else 0.0, along)
    return edge, along, point


def signal_pins(lef, path):
    """Returns the edge, position along it, point on it and layer of every signal pin"""
    placed = collections.OrderedDict()
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if len(layers) != 1:
            raise InputError(f"{path}: pin {name} has shapes on {len(layers)} layers")
        layer, rectangle = pin["shapes"][0]
        edge, along, point = pin_edge(rectangle, lef["size"], path, name)
        placed[name] = {"edge": edge, "along": along, "point": point, "layer": layer,
                        "direction": pin["direction"]}
    return placed


def supply_straps(lef, path):
    counts = {}
    for net in SUPPLY_NETS:
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            raise InputError(f"{path}: no supply pin {net}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"M9"}:
            raise InputError(f"{path}: supply pin {net} has shapes on {', '.join(sorted(layers))}, not on M9 alone")
        counts[net] = len(pin["shapes"])
    return counts


# Netlist ports

def read_ports(path):
    """Returns every port bit and its direction from the netlist's declarations"""
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;")
    with open(path) as handle:
        inside = False
        for line in handle:
            if re.match(r"^\s*module\s+hfu\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*(endmodule|[A-Za-z_]\w*\s+[\\A-Za-z_]\S*\s*\()", line) and \
                    not re.match(r"^\s*(input|output|inout|wire)\b", line):
                break
            found = declaration.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise InputError(f"{path}: no port declarations in module hfu")
    return ports


# Timing models

def liberty_group(text, start):
    """Returns the body of the group whose opening brace is at start"""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise InputError("a group has no closing brace")


def read_clock_loads(path, clocks):
    text = read_text(path)
    if text.count("{") != text.count("}"):
        raise InputError(f"{path}: braces do not balance, so the file is cut short")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        raise InputError(f"{path}: no capacitive_load_unit")
    scale = {"ff": 1.0, "pf": 1000.0}.get(unit.group(2).lower())
    if scale is None:
        raise InputError(f"{path}: capacitive_load_unit in {unit.group(2)}")
    scale *= float(unit.group(1))
    loads = {}
    for clock in clocks:
        found = re.search(r"\bpin\s*\(\s*\"?" + re.escape(clock) + r"\"?\s*\)\s*\{", text)
        if not found:
            raise InputError(f"{path}: no pin {clock}")
        try:
            body = liberty_group(text, found.end() - 1)
        except InputError as error:
            raise InputError(f"{path}: pin {clock}: {error}") from None
        # Drop nested groups, so that only the pin's own capacitance is read
        while True:
            nested = re.search(r"\w+\s*\([^()]*\)\s*\{", body)
            if not nested:
                break
            inner = liberty_group(body, nested.end() - 1)
            body = body[:nested.start()] + body[nested.end() + len(inner) + 1:]
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body, re.M)
        if not capacitance:
            raise InputError(f"{path}: pin {clock} has no capacitance")
        loads[clock] = number(capacitance.group(1), path, f"the capacitance of {clock}") * scale
        if loads[clock] <= 0:
            raise InputError(f"{path}: pin {clock} has a capacitance of {capacitance.group(1)}")
    return loads


# Numeric constraints

def read_numeric_sdc(path):
    text = read_text(path)
    layout = re.search(r"^#.*\bThe arrivals were measured on layout (\S+)", text, re.M)
    if not layout:
        raise InputError(f"{path}: no line naming the layout that the arrivals were measured on")
    arrivals = {}
    for line in text.splitlines():
        if not line.startswith("#"):
            break
        found = re.match(r"^#\s+(clk_\w+)\s+(-?[\d.]+) ps\s*$", line)
        if found:
            arrivals[found.group(1)] = number(found.group(2), path, f"the arrival of {found.group(1)}")
    if not arrivals:
        raise InputError(f"{path}: no clock arrival in its header")
    periods = {}
    for found in re.finditer(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", text, re.M):
        periods[found.group(1)] = number(found.group(2), path, f"the period of {found.group(1)}")
    delays = {}
    pattern = r"^\s*set_(input|output)_delay\s+-clock\s+(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+\$(\w+)\s*$"
    for found in re.finditer(pattern, text, re.M):
        kind, clock, bound, value, ports = found.groups()
        delays[(kind, ports, bound)] = (clock, number(value, path, f"the {kind} delay of ${ports}"))
    return {"layout": layout.group(1), "arrivals": arrivals, "periods": periods, "delays": delays}


# Latency reports

def read_latency(path, clock):
    """Returns the earliest and latest arrival of the rising edge at the clock's sinks"""
    text = read_text(path)
    section = re.search(r"^Clock " + re.escape(clock) + r"\s*$(.*?)(?=^Clock \S+\s*$|\Z)", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no section for clock {clock}")
    edge = re.search(r"^\s*rise -> rise\s*$(.*?)(?=^\s*\w+ -> \w+\s*$|\Z)", section.group(1), re.M | re.S)
    if not edge:
        raise InputError(f"{path}: clock {clock} has no rise -> rise latency")
    latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", edge.group(1), re.M)
    if not latency:
        raise InputError(f"{path}: clock {clock} has no min and max latency line")
    low = number(latency.group(1), path, f"the min latency of {clock}")
    high = number(latency.group(2), path, f"the max latency of {clock}")
    if not 0 < low <= high:
        raise InputError(f"{path}: clock {clock} latency {low} to {high} ps is out of order")
    return low, high


# Sample port reports

def read_port_slacks(path):
    text = read_text(path)
    slacks = {}
    for line_number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if len(words) != 3 or words[1] not in ("setup", "hold"):
            raise InputError(f"{path}:{line_number}: cannot read '{line}'")
        if words[2] != "none":
            slacks[(words[0], words[1])] = number(words[2], path, f"the {words[1]} slack of {words[0]}")
    if not slacks:
        raise InputError(f"{path}: no slack")
    return slacks


# Read-back of the models

def read_model_check(path):
    """Returns the largest difference between the model's and the block's slack at the sample ports"""
    text = read_text(path)
    lines = text.splitlines()
    titles = [index for index, line in enumerate(lines)
              if line.split() == ["port", "check", "block", "model", "difference"]]
    if len(titles) != 1:
        raise InputError(f"{path}: no table of the block's and the model's slack")
    differences = []
    for line in lines[titles[0] + 1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[1] not in ("setup", "hold"):
            raise InputError(f"{path}: cannot read '{line}'")
        block, model = number(words[2], path, "the block's slack"), number(words[3], path, "the model's slack")
        differences.append(abs(model - block))
    if not differences:
        raise InputError(f"{path}: the table of slacks is empty")
    return max(differences), len(differences)


# Scan chains

def read_chains(path):
    text = read_text(path)
    lines = text.splitlines()
    if lines[0].split() != ["chain", "domain", "flops", "leaf_groups", "first", "last"]:
        raise InputError(f"{path}: first line is not the chain file's title")
    chains = {}
    for line_number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 6 or not words[0].isdigit() or not words[2].isdigit() or not words[1].startswith("clk_"):
            raise InputError(f"{path}:{line_number}: cannot read '{line}'")
        chain = int(words[0])
        if chain in chains:
            raise InputError(f"{path}:{line_number}: chain {chain} is listed twice")
        if int(words[2]) == 0:
            raise InputError(f"{path}:{line_number}: chain {chain} has no flop")
        chains[chain] = {"domain": words[1], "flops": int(words[2])}
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise InputError(f"{path}: lists chains {spans(chains) or 'none'}, not 0 to {CHAIN_COUNT - 1}")
    return chains


# Bump sites

def point_clusters(values, step):
    """Groups the feed points along one strap, one group a bump"""
    clusters = []
    for value in sorted(values):
        if clusters and value - clusters[-1][-1] <= step * 1.5:
            clusters[-1].append(value)
        else:
            clusters.append([value])
    return clusters


def read_bumps(path):
    text = read_text(path)
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    sources = data.get("power", {}).get("sources", {})
    rails = {}
    for net in SUPPLY_NETS:
        points = sources.get(net)
        if not points:
            raise InputError(f"{path}: no power sources for {net}")
        columns = collections.defaultdict(list)
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise InputError(f"{path}: {net} source {point} is not an M9 point")
            columns[round(float(point[1]), 3)].append(round(float(point[2]), 3))
        steps = {round(b - a, 3) for ys in columns.values() for a, b in zip(sorted(ys), sorted(ys)[1:])}
        step = min(steps) if steps else None
        if step is None or step <= 0:
            raise InputError(f"{path}: {net} has a single point in each column")

        # A bump feeds its strap at points a step apart. One cut by the strap's end has fewer.
        clusters = {x: point_clusters(ys, step) for x, ys in columns.items()}
        full = max(len(cluster) for group in clusters.values() for cluster in group)
        reach = (full - 1) / 2 * step
        centres = sorted({round(sum(cluster) / len(cluster), 3) for group in clusters.values()
                          for cluster in group if len(cluster) == full})
        if len(centres) < 2:
            raise InputError(f"{path}: {net} has fewer than two whole bump rows, so its pitch is unknown")
        pitch = round(centres[1] - centres[0], 3)
        for low, high in zip(centres, centres[1:]):
            if abs((high - low) / pitch - round((high - low) / pitch)) > 1e-3:
                raise InputError(f"{path}: {net} bump rows at {low} and {high} um are off the {pitch} um pitch")
        rows = set()
        per_column = {}
        for x, group in clusters.items():
            found = []
            for cluster in group:
                first = math.floor((cluster[0] - reach - centres[0]) / pitch)
                last = math.ceil((cluster[-1] + reach - centres[0]) / pitch)
                candidates = [round(centres[0] + k * pitch, 3) for k in range(first, last + 1)]
                inside = [c for c in candidates if all(abs(y - c) <= reach + 1e-3 for y in cluster)]
                if len(inside) != 1:
                    raise InputError(f"{path}: {net} points {cluster} at x = {x} um fit {len(inside)} bump rows")
                found.append(inside[0])
            per_column[x] = found
            rows.update(found)
        xs = sorted(columns)
        column_pitches = {round(b - a, 3) for a, b in zip(xs, xs[1:])}
        if len(column_pitches) > 1:
            raise InputError(f"{path}: {net} columns are not evenly spaced ({sorted(column_pitches)})")
        rails[net] = {"columns": xs, "rows": sorted(rows), "bumps": sum(len(found) for found in per_column.values()),
                      "column_pitch": column_pitches.pop() if column_pitches else None, "row_pitch": pitch,
                      "points": len(points)}
    return rails


# Writing

def header(origin, files):
    return [f".. Generated by {SCRIPT} from {origin}:",
            f"   {files}.",
            "   Run make integration-figures again after a new layout or sign-off run rather than edit this file.",
            ""]


def list_table(widths, titles, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [titles] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def wrap(text, width=76):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines + [""]


def write_files(out_dir, files):
    os.makedirs(out_dir, exist_ok=True)
    for name, lines in files.items():
        path = os.path.join(out_dir, name)
        with open(path + ".new", "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
        os.replace(path + ".new", path)
        say(f"wrote {path}")


# Layout figures

def layout_figures(args):
    views = args.views
    say(f"reading the abstract {views}/hfu.lef")
    lef = read_lef(os.path.join(views, "hfu.lef"))
    pins = signal_pins(lef, os.path.join(views, "hfu.lef"))
    straps = supply_straps(lef, os.path.join(views, "hfu.lef"))
    say(f"reading the ports of {views}/hfu.v")
    ports = read_ports(os.path.join(views, "hfu.v"))
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        raise InputError(f"{views}/hfu.lef and hfu.v differ in their ports: {len(missing)} only in the netlist "
                         f"({', '.join(missing[:3])}), {len(extra)} only in the abstract ({', '.join(extra[:3])})")
    width, height = lef["size"]

    # Constraints, arrivals and latencies of every mode and corner
    sdc, latency = {}, {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(views, "sdc", f"hfu_{mode}_{corner}.sdc")
            say(f"reading {path}")
            sdc[(mode, corner)] = read_numeric_sdc(path)
            named = sdc[(mode, corner)]["layout"]
            if named != args.layout and re.match(r"^route_\w+$", named):
                raise InputError(f"{path} was measured on layout {named}, not {args.layout}")
    for clock, mode in INSERTION_ROWS:
        for corner in CORNERS:
            path = os.path.join(views, f"hfu_{mode}_{corner}_latency.rpt")
            latency[(clock, corner)] = read_latency(path, clock)
            if clock not in sdc[(mode, corner)]["arrivals"]:
                raise InputError(f"{views}/sdc/hfu_{mode}_{corner}.sdc gives no arrival of {clock}")
            mean = sdc[(mode, corner)]["arrivals"][clock]
            low, high = latency[(clock, corner)]
            if not low <= mean <= high:
                raise InputError(f"the mean arrival of {clock} in {mode} at {corner}, {mean} ps, lies outside its "
                                 f"latency of {low} to {high} ps")
    say(f"read the latency reports of {len(INSERTION_ROWS)} clocks at {len(CORNERS)} corners")

    # Models against the block at the sample ports
    largest, compared = 0.0, 0
    for mode in MODES:
        for corner in CORNERS:
            difference, count = read_model_check(os.path.join(views, "check", f"hfu_{mode}_{corner}.rpt"))
            largest = max(largest, difference)
            compared += count
    say(f"read the read-back of {len(MODES) * len(CORNERS)} models, {compared} slacks")

    # Clock pins
    loads = {}
    for mode in MODES:
        clocks = [clock for clock, clock_mode in CLOCK_MODES.items() if clock_mode == mode]
        path = os.path.join(views, f"hfu_{mode}_ss.lib")
        say(f"reading the clock pin loads of {path}")
        loads.update(read_clock_loads(path, clocks))
    rows = []
    for clock in CLOCK_DOMAINS:
        if clock not in pins:
            raise InputError(f"{views}/hfu.lef has no clock pin {clock}")
        period = sdc[(CLOCK_MODES[clock], "ss")]["periods"].get(clock)
        if period is None:
            raise InputError(f"{views}/sdc/hfu_{CLOCK_MODES[clock]}_ss.sdc creates no clock {clock}")
        pin = pins[clock]
        rows.append([f"``{clock}``", f"{period / 1000:g} ns",
                     f"({pin['point'][0]:.3f}, {pin['point'][1]:.3f}), {pin['edge']}", pin["layer"],
                     f"{loads[clock]:.2f}", CLOCK_DOMAINS[clock]])
    origin = f"layout {args.layout}, views run {args.views_run}"
    clock_pins = header(origin, "hfu.lef, hfu_func_ss.lib, hfu_shift_ss.lib and sdc/hfu_MODE_ss.sdc")
    clock_pins += wrap(f"The table gives the clock pins of layout {args.layout}.")
    clock_pins += list_table((13, 11, 22, 9, 11, 34),
                             ["Pin", "Period", "Pin centre (um)", "Layer", "Load (fF)", "Domain"], rows)

    # Insertion
    rows = []
    for clock, mode in INSERTION_ROWS:
        cells = [f"``{clock}``", mode]
        for corner in CORNERS:
            low, high = latency[(clock, corner)]
            cells.append(f"{sdc[(mode, corner)]['arrivals'][clock]:.1f}, {low:.1f} to {high:.1f}")
        rows.append(cells)
    differences = [sdc[("func", corner)]["arrivals"]["clk_core"] - sdc[("func", corner)]["arrivals"]["clk_cfg"]
                   for corner in CORNERS]
    insertion = header(origin, "sdc/hfu_MODE_CORNER.sdc for the means, hfu_MODE_CORNER_latency.rpt for the rising "
                       "edge's min and max")
    insertion += wrap(f"The figures are those of the numeric constraints and latency reports of run "
                      f"{args.views_run}, with an ideal edge at the pin.")
    insertion += list_table((16, 12, 24, 24, 24),
                            ["Clock", "Mode", "SS mean, min to max (ps)", "TT mean, min to max (ps)",
                             "FF mean, min to max (ps)"], rows)
    within = all(abs(value) <= CORE_CFG_LIMIT_PS for value in differences)
    text = (f"The mean of clk_core less that of clk_cfg is {differences[0]:+.1f} ps at SS, "
            f"{differences[1]:+.1f} ps at TT and {differences[2]:+.1f} ps at FF, "
            f"{'within' if within else 'outside'} the specification's {CORE_CFG_LIMIT_PS:.0f} ps. ")
    over = [(clock, latency[(clock, "ss")][1]) for clock, _ in INSERTION_ROWS
            if latency[(clock, "ss")][1] > INSERTION_LIMIT_PS]
    latest_clock, latest = max(((clock, latency[(clock, "ss")][1]) for clock, _ in INSERTION_ROWS),
                               key=lambda item: item[1])
    if not over:
        text += (f"Every arrival at SS lies within the specification's {INSERTION_LIMIT_PS:.0f} ps of insertion, "
                 f"the latest at {latest:.1f} ps ({latest_clock}).")
    else:
        listed = [f"{clock} ({value:.1f} ps)" for clock, value in over]
        listed = " and ".join([", ".join(listed[:-1]), listed[-1]]) if len(listed) > 1 else listed[0]
        means_within = all(sdc[(mode, "ss")]["arrivals"][clock] <= INSERTION_LIMIT_PS
                           for clock, mode in INSERTION_ROWS)
        text += (f"With the block's derates, the latest arrival at SS exceeds the specification's "
                 f"{INSERTION_LIMIT_PS:.0f} ps of insertion for {listed}"
                 f"{', while every mean lies within it' if means_within else ''}.")
    insertion += wrap(text)

    model_check = header(origin, "check/hfu_MODE_CORNER.rpt, written by make views-check")
    model_check += wrap(f"Timed so, each model of run {args.views_run} gave the slack of the block's own timing at "
                        f"the sample ports within {largest:.1f} ps ({compared} slacks in six models).")

    # Port delays of the numeric constraints
    ss = sdc[("func", "ss")]["delays"]
    needed = {"head inputs": ("input", "head_inputs", "-max"), "head outputs": ("output", "head_outputs", "-max")}
    quoted = {}
    for label, key in needed.items():
        if key not in ss:
            raise InputError(f"{views}/sdc/hfu_func_ss.sdc has no set_{key[0]}_delay {key[2]} on ${key[1]}")
        quoted[label] = ss[key][1]
    numeric = read_port_slacks(os.path.join(views, "hfu_func_ss_ports.rpt"))
    signoff_form = read_port_slacks(os.path.join(views, "hfu_func_ss_ports_signoff.rpt"))
    shifts = {"input": [], "output": []}
    for key, value in numeric.items():
        if key not in signoff_form:
            raise InputError(f"{views}/hfu_func_ss_ports_signoff.rpt has no {key[1]} slack of {key[0]}")
        direction = ports.get(key[0])
        if direction not in shifts:
            raise InputError(f"sample port {key[0]} is not a port of {views}/hfu.v")
        shifts[direction].append(signoff_form[key] - value)
    for direction, values in shifts.items():
        if not values:
            raise InputError(f"{views}/hfu_func_ss_ports.rpt has no sample {direction}")
    budgets = header(origin, "sdc/hfu_func_ss.sdc, hfu_func_ss_ports.rpt and hfu_func_ss_ports_signoff.rpt")
    budgets += wrap(
        f"At SS the head inputs read ``-max {quoted['head inputs']:.1f}`` and the head outputs "
        f"``-max {quoted['head outputs']:.1f}`` in run {args.views_run}. Sign-off's slack less the numeric files' "
        f"is {min(shifts['input']):+.1f} to {max(shifts['input']):+.1f} ps at the sample inputs and "
        f"{min(shifts['output']):+.1f} to {max(shifts['output']):+.1f} ps at the sample outputs. The views folder "
        "lists each sample port in ``hfu_func_ss_ports.rpt`` and "
        "``hfu_func_ss_ports_signoff.rpt``.")

    # Signal pins by group and edge
    rows = []
    grouped_pins = collections.OrderedDict()
    for name, pin in pins.items():
        for pattern, label in PIN_GROUPS:
            if pattern.match(name):
                grouped_pins.setdefault((label, pin["edge"]), []).append(pin)
                break
        else:
            raise InputError(f"{views}/hfu.lef: pin {name} belongs to no group of the notes")
    order = {label: index for index, (_, label) in enumerate(PIN_GROUPS)}
    for (label, edge), members in sorted(grouped_pins.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        low = min(pin["along"] for pin in members)
        high = max(pin["along"] for pin in members)
        axis = "x" if edge in ("north", "south") else "y"
        layers = sorted({pin["layer"] for pin in members}, key=lambda layer: int(layer[1:]))
        rows.append([label, grouped(len(members)), edge, f"{axis} = {low:.3f} to {high:.3f}",
                     " and ".join([", ".join(layers[:-1]), layers[-1]]) if len(layers) > 1 else layers[0]])
    edge_layers = collections.defaultdict(set)
    for pin in pins.values():
        edge_layers[pin["edge"]].add(pin["layer"])
    pin_table = header(origin, "hfu.lef and hfu.v")
    pin_table += wrap(f"The abstract of {args.layout} has {grouped(len(pins))} signal pins, the ports of the "
                      f"netlist one for one, each on one edge of the die.")
    pin_table += list_table((22, 10, 10, 34, 24), ["Ports", "Pins", "Edge", "Span along the edge (um)", "Layers"],
                            rows)

    # Scan chains
    chains = read_chains(args.chains)
    say(f"read {len(chains)} chains from {args.chains}")
    shift_period = sdc[("shift", "ss")]["periods"].get("clk_tst")
    if shift_period is None:
        raise InputError(f"{views}/sdc/hfu_shift_ss.sdc creates no clock clk_tst")
    rows = []
    chain = 0
    while chain < CHAIN_COUNT:
        domain = chains[chain]["domain"]
        last = chain
        while last + 1 < CHAIN_COUNT and chains[last + 1]["domain"] == domain:
            last += 1
        members = list(range(chain, last + 1))
        lengths = collections.Counter(chains[index]["flops"] for index in members)
        usual = lengths.most_common(1)[0][0]
        others = [index for index in members if chains[index]["flops"] != usual]
        flops = grouped(usual)
        if others:
            flops += " (" + ", ".join(f"{index}: {grouped(chains[index]['flops'])}" for index in others) + ")"
        inverting = [index for index in members if chains[index]["flops"] % 2]
        rows.append([spans(members), domain, flops, spans(inverting) if inverting else "none"])
        chain = last + 1
    longest = max(entry["flops"] for entry in chains.values())
    scan = header(origin, f"the clock tree stage's chain file {args.chains}, and sdc/hfu_shift_ss.sdc for the period")
    scan += list_table((20, 20, 30, 30), ["Chains", "Domain", "Flops each", "Chains that invert"], rows)
    scan += wrap(f"A load therefore takes {grouped(longest)} clk_tst cycles, "
                 f"{longest * shift_period / 1e6:g} us at {shift_period / 1000:g} ns. The lengths are those of the "
                 f"chain file that the clock tree stage wrote for {args.layout}.")

    # Supply bumps
    say(f"reading the bump sites of {args.bumps}")
    rails = read_bumps(args.bumps)
    rows = []
    for net in SUPPLY_NETS:
        rail = rails[net]
        columns = rail["columns"]
        if rail["column_pitch"] is None or abs(rail["column_pitch"] - rail["row_pitch"]) > 1e-3:
            pitch = f"{rail['column_pitch']:g} um in x, {rail['row_pitch']:g} um in y"
        else:
            pitch = f"{rail['row_pitch']:g} um both ways"
        rows.append([net, f"{columns[0]:.2f} to {columns[-1]:.2f}, {len(columns)} columns",
                     ", ".join(f"{row:.2f}" for row in rail["rows"]), str(rail["bumps"]), pitch])
    bumps = header(f"layout {args.layout}", f"the bump sites {args.bumps}")
    bumps += list_table((10, 30, 30, 12, 18), ["Rail", "Bump columns, x (um)", "Bump rows, y (um)", "Bumps",
                                                "Pitch"], rows)

    # Run names, die and supply pins
    source = header(origin, "hfu.lef")
    source += wrap(f"Every figure below comes from layout {args.layout} and its views as written by run "
                   f"{args.views_run}, unless another run is named. Its die is {width:.3f} um by {height:.3f} um.")
    source += [f".. |supply straps| replace:: {straps['VDD']} of VDD, {straps['VSS']} of VSS", ""]

    say(f"die {width:.3f} x {height:.3f} um, {len(pins)} signal pins, supply straps {straps['VDD']} VDD "
        f"and {straps['VSS']} VSS, {len(chains)} chains, {rails['VDD']['bumps']} VDD and {rails['VSS']['bumps']} "
        f"VSS bumps")
    return {"source.inc": source, "model_check.inc": model_check, "clock_pins.inc": clock_pins,
            "insertion.inc": insertion, "port_delays.inc": budgets, "pins.inc": pin_table, "scan.inc": scan,
            "bumps.inc": bumps}


# Sign-off figures

def named_entries(container, path, what):
    """Returns {name: entry} from a list of named objects or from a mapping"""
    if isinstance(container, dict):
        return {str(name): entry for name, entry in container.items()}
    if isinstance(container, list):
        entries = {}
        for entry in container:
            if not isinstance(entry, dict):
                raise InputError(f"{path}: an entry of {what} is not an object")
            name = entry.get("name", entry.get("item", entry.get("check")))
            if name is None:
                raise InputError(f"{path}: an entry of {what} has no name")
            entries[str(name)] = entry
        return entries
    raise InputError(f"{path}: {what} is neither a list nor an object")


def texts(value):
    """Every string inside a report entry"""
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for key, inner in value.items():
            yield from texts(inner)
    elif isinstance(value, list):
        for inner in value:
            yield from texts(inner)


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise InputError(f"{path}: no figure {name}")
    return float(value)


def signoff_figures(args):
    path = os.path.join(args.report, "report.json")
    say(f"reading {path}")
    text = read_text(path)
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    if not isinstance(report, dict):
        raise InputError(f"{path}: not an object")
    verdict = report.get("verdict")
    if not isinstance(verdict, str) or not verdict.strip():
        raise InputError(f"{path}: no verdict")
    figures = report.get("figures")
    if isinstance(figures, list):
        figures = {entry.get("figure", entry.get("name")): entry.get("value") for entry in figures
                   if isinstance(entry, dict)}
    if not isinstance(figures, dict) or not figures:
        raise InputError(f"{path}: no figures")
    if "power_mw" not in figures and len(figures) == 1 and isinstance(next(iter(figures.values())), dict):
        figures = next(iter(figures.values()))
    if "checks" not in report:
        raise InputError(f"{path}: no checks")
    checks = named_entries(report["checks"], path, "checks")
    limits = tomllib.loads(read_text(args.limits))
    corner = limits.get("power", {}).get("corner")
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    if not corner or limit_pct is None:
        raise InputError(f"{args.limits}: no power corner or ir_drop_pct")

    # Power
    power = figure(figures, "power_mw", path)
    macro_power = figure(figures, "macro_power_mw", path)
    if not 0 < macro_power < power:
        raise InputError(f"{path}: macro power {macro_power} mW against {power} mW in all")

    # Drop per rail, from the ir check's items
    if "ir" not in checks:
        raise InputError(f"{path}: no ir check")
    ir = checks["ir"]
    items = named_entries(ir.get("items", []), path, "the items of the ir check")
    drops = {}
    for net in SUPPLY_NETS:
        entry = next((item for name, item in items.items() if re.search(rf"(^|/){net}$", name)), None)
        if entry is None:
            raise InputError(f"{path}: the ir check has no item for {net}")
        millivolts = percent = None
        for key in ("ir_drop_mv", "drop_mv", "mv"):
            if isinstance(entry.get(key), (int, float)):
                millivolts = float(entry[key])
        for key in ("ir_drop_pct", "drop_pct", "pct"):
            if isinstance(entry.get(key), (int, float)):
                percent = float(entry[key])
        for line in texts(entry):
            found = re.search(r"(\d+(?:\.\d+)?)\s*mV", line)
            if millivolts is None and found:
                millivolts = float(found.group(1))
            found = re.search(r"(\d+(?:\.\d+)?)\s*%", line)
            if percent is None and found:
                percent = float(found.group(1))
        if millivolts is None or percent is None:
            raise InputError(f"{path}: cannot read the drop of {net} from its ir item")
        drops[net] = (millivolts, percent)
    volts = drops["VDD"][0] / drops["VDD"][1] / 10
    limit_mv = limit_pct / 100 * volts * 1000

    # DRC: rules broken that the sign-off command does not judge, and the windows drawn
    if "drc" not in checks:
        raise InputError(f"{path}: no drc check")
    drc = checks["drc"]
    status = str(drc.get("status", "")).lower()
    if status != "pass":
        raise InputError(f"{path}: the drc check did not pass ({status or 'no status'})")
    judged = figure(figures, "drc_violations", path)
    if judged != 0:
        raise InputError(f"{path}: the drc check found {judged:g} violations, which the notes do not describe")
    stock_markers = int(figure(figures, "drc_stock_markers", path))
    windows = None
    rule_count = None
    for line in texts(drc.get("notes", [])):
        found = re.search(r"(\d[\d,]*) of the die's (\d[\d,]*) windows", line)
        if found:
            windows = (int(found.group(1).replace(",", "")), int(found.group(2).replace(",", "")))
        found = re.search(r"(\d[\d,]*) markers lie in (\d+) rules", line)
        if found:
            rule_count = int(found.group(2))
            if int(found.group(1).replace(",", "")) != stock_markers:
                raise InputError(f"{path}: the drc note counts {found.group(1)} stock markers against the figure "
                                 f"{stock_markers}")
    if windows is None:
        raise InputError(f"{path}: the drc check names no count of windows")
    if rule_count is None:
        raise InputError(f"{path}: the drc check names no count of stock rules")

    # Count the markers by rule in the run's own list
    markers_path = os.path.join(args.report, "drc", "violations.txt")
    say(f"reading {markers_path}")
    stock = {}
    for number, line in enumerate(read_text(markers_path).splitlines(), 1):
        found = re.match(r"^(\S+)(?:\s+-?\d+(?:\.\d+)?){4}\s*$", line)
        if not found:
            raise InputError(f"{markers_path}:{number}: line not understood: {line[:80]}")
        stock[found.group(1)] = stock.get(found.group(1), 0) + 1
    if not stock:
        raise InputError(f"{markers_path}: no marker listed")
    if sum(stock.values()) != stock_markers or len(stock) != rule_count:
        raise InputError(f"{markers_path}: {sum(stock.values())} markers in {len(stock)} rules, against "
                         f"{stock_markers} in {rule_count} in {path}")

    origin = f"layout {args.layout}, sign-off run {args.run}"
    sources = (origin, f"{path} and {markers_path}, with the limits of {args.limits}")
    source = header(*sources)
    source += wrap(f"The sign-off figures come from run {args.run}, the whole sign-off of {args.layout}, "
                   f"whose verdict was ``{verdict.strip()}``.")
    ir_text = header(*sources)
    ir_text += wrap(
        f"Run {args.run} found {drops['VDD'][0]:.1f} mV ({drops['VDD'][1]:.2f}%) on VDD and "
        f"{drops['VSS'][0]:.1f} mV ({drops['VSS'][1]:.2f}%) on VSS at {corner} with {power:.1f} mW on the "
        f"workload, against a limit of {limit_pct:g}% ({limit_mv:.1f} mV at {volts:.2f} V).")
    macro_text = header(*sources)
    macro_text += wrap(
        f"In run {args.run} the macros took {macro_power:.1f} mW of the {power:.1f} mW, so plan the chip's supply "
        "for that figure until the macros have real views.")
    rows = [[rule, grouped(count)] for rule, count in sorted(stock.items(), key=lambda item: (-item[1], item[0]))]
    drc_text = header(*sources)
    drc_text += wrap(
        f"The layout breaks {len(stock)} rules of the kit's deck that a stock ASAP7 block breaks too. The sign-off "
        "command does not judge them, and your chip DRC will report them inside the block. The counts are those "
        f"of run {args.run} on {windows[0]:,} of the die's {windows[1]:,} windows.")
    drc_text += list_table((40, 20), ["Rule", "Markers"], rows)
    say(f"{verdict.strip()}, power {power:.1f} mW ({macro_power:.1f} mW macros), drop VDD {drops['VDD'][0]:.1f} mV "
        f"and VSS {drops['VSS'][0]:.1f} mV, {len(stock)} stock rules")
    return {"signoff_source.inc": source, "ir.inc": ir_text, "macro_power.inc": macro_text, "drc.inc": drc_text}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="part", required=True)
    layout = sub.add_parser("layout", help="figures of the views, the chain file and the bump sites")
    layout.add_argument("--views", required=True, help="folder that make views wrote")
    layout.add_argument("--chains", required=True, help="chain file of the clock tree stage")
    layout.add_argument("--bumps", required=True, help="bump sites given to sign-off")
    layout.add_argument("--layout", required=True, help="name of the layout run")
    layout.add_argument("--views-run", required=True, help="name of the views run")
    layout.add_argument("--out", required=True, help="folder of the include files")
    signoff = sub.add_parser("signoff", help="figures of a whole sign-off run")
    signoff.add_argument("--report", required=True, help="folder of the run's report.json")
    signoff.add_argument("--limits", required=True, help="the specification's limits")
    signoff.add_argument("--layout", required=True, help="name of the layout run")
    signoff.add_argument("--run", required=True, help="name of the sign-off run")
    signoff.add_argument("--out", required=True, help="folder of the include files")
    args = parser.parse_args()

    for name in ("layout", "views_run", "run"):
        if hasattr(args, name) and not re.match(r"^\w+$", getattr(args, name)):
            say(f"FAIL the {name.replace('_', ' ')} name '{getattr(args, name)}' is not a run name")
            return 1
    try:
        files = layout_figures(args) if args.part == "layout" else signoff_figures(args)
    except (InputError, OSError, UnicodeDecodeError) as error:
        say(f"FAIL {error}")
        say("FAIL no file written")
        return 1
    write_files(args.out, files)
    say(f"PASS, {len(files)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
