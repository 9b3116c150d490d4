#!/usr/bin/env python3
"""Floorplan and scan check of the placed block"""

import argparse
import glob
import math
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SCAN_FLOP = re.compile(r"^SDF[HL]")
FLOP = re.compile(r"^(SDF|DFF)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LAYER_NUMBER = re.compile(r"^M([0-9])$")
TOP_SIGNAL_LAYER = 7


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Settings from the flow scripts

def read_settings(paths):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|[^\s\[\$]+)\s*$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line.strip())
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name, count=1):
    if name not in settings:
        raise ParseError(f"setting {name} not found in the flow scripts")
    value = settings[name]
    if count == 1:
        if len(value) != 1:
            raise ParseError(f"setting {name} has {len(value)} words")
        return value[0]
    return value


# Cell sizes from the kit's LEF files

def read_lef_sizes(lef_dir):
    sizes = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise ParseError(f"no LEF files in {lef_dir}")
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) == 2 and words[0] == "SITE":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# DEF reader

def statements(path):
    """Yields each DEF statement as a list of words, with the line where it began."""
    words = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if start is None:
                    start = number
                if word == ";":
                    yield start, words
                    words = []
                    start = None
                elif word.endswith(";") and not word.startswith('"'):
                    words.append(word[:-1])
                    yield start, words
                    words = []
                    start = None
                else:
                    words.append(word)
                    if len(words) == 2 and words[0] == "END":
                        yield start, words
                        words = []
                        start = None
    if words:
        raise ParseError(f"line {start}: statement without an end")


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed_layers = set()


def parse_component(words, line):
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"line {line}: component entry not understood")
    entry = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"line {line}: unexpected word {words[index]} in component")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise ParseError(f"line {line}: placement of {words[1]} not understood")
            entry["status"] = keyword
            entry["location"] = (int(words[index + 3]), int(words[index + 4]))
            entry["orient"] = words[index + 6]
            index += 7
        elif keyword == "UNPLACED":
            entry["status"] = keyword
            index += 2
        elif keyword == "HALO":
            entry["halo"] = tuple(int(value) for value in words[index + 2:index + 6])
            index += 6
        elif keyword in ("SOURCE", "WEIGHT", "REGION"):
            index += 3
        else:
            raise ParseError(f"line {line}: component option {keyword} not understood")
    return unescape(words[1]), entry


def parse_pin(words, line):
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"line {line}: pin entry not understood")
    entry = {"direction": None, "layers": [], "location": None, "net": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"line {line}: unexpected word {words[index]} in pin")
        keyword = words[index + 1]
        if keyword == "NET":
            entry["net"] = unescape(words[index + 2])
            index += 3
        elif keyword == "DIRECTION" or keyword == "USE":
            entry[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword == "PORT":
            index += 2
        elif keyword == "LAYER":
            entry["layers"].append(words[index + 2])
            index += 3
            if words[index] == "MASK":
                index += 2
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            entry["location"] = (int(words[index + 3]), int(words[index + 4]))
            index += 7
        elif keyword == "SPECIAL":
            index += 2
        else:
            raise ParseError(f"line {line}: pin option {keyword} not understood")
    return unescape(words[1]), entry


def parse_net(words, line, design):
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"line {line}: net entry not understood")
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            raise ParseError(f"line {line}: connection of net {name} not understood")
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    routing = False
    for word in words[index:]:
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            routing = True
            continue
        if routing:
            design.routed_layers.add(word)
            routing = False
    design.nets[name] = connections


def read_def(path):
    design = Design()
    section = None
    for line, words in statements(path):
        head = words[0]
        if section:
            if head == "END":
                if words[1] != section:
                    raise ParseError(f"line {line}: END {words[1]} inside {section}")
                section = None
            elif section == "COMPONENTS":
                name, entry = parse_component(words, line)
                design.components[name] = entry
            elif section == "PINS":
                name, entry = parse_pin(words, line)
                design.pins[name] = entry
            elif section == "NETS":
                parse_net(words, line, design)
            continue
        if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"):
            continue
        if head == "UNITS":
            design.dbu = int(words[3])
        elif head == "DIEAREA":
            design.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif head == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            design.rows.append((x, y, words[2], count_x, count_y, step_x, step_y))
        elif head in ("COMPONENTS", "PINS", "NETS"):
            section = head
        elif head in ("PROPERTYDEFINITIONS", "VIAS", "SPECIALNETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS"):
            section = head
        elif head == "END" and words[1] == "DESIGN":
            return design
        else:
            raise ParseError(f"line {line}: statement {head} not understood")
    raise ParseError("no END DESIGN")


# Checks

class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def box_of(design, sizes, name):
    entry = design.components[name]
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["location"]
    return (x, y, x + round(width * design.dbu), y + round(height * design.dbu))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design, sizes):
    boxes = []
    for x, y, site, count_x, count_y, step_x, step_y in design.rows:
        if site not in sizes:
            raise ParseError(f"row site {site} has no size")
        width = round(sizes[site][0] * design.dbu)
        height = round(sizes[site][1] * design.dbu)
        row_width = count_x * step_x if step_x else width
        row_height = count_y * step_y if step_y else height
        boxes.append((x, y, x + row_width, y + row_height))
    if not boxes:
        raise ParseError("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)), boxes


def check_outline(design, sizes, settings, report, core):
    target = float(setting(settings, "target_utilization"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, entry in design.components.items():
        if entry["master"] not in sizes:
            raise ParseError(f"component {name} of unknown master {entry['master']}")
        if entry["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[entry["master"]]
        used += width * height * design.dbu * design.dbu
    utilization = used / core_area
    report.item("utilization", abs(utilization - target) <= 0.04,
                f"{utilization * 100:.1f}% against a target of {target * 100:.0f}% (4 points either way)")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    report.item("outline ratio", 1.8 <= ratio <= 2.2,
                f"core {(core[2] - core[0]) / design.dbu:.1f} x {(core[3] - core[1]) / design.dbu:.1f} um, ratio {ratio:.2f} (1.8 to 2.2)")


def macro_groups(design):
    groups = {"log": [], "mask": [], "readtag": []}
    masters = {"fakeram7_64x256": "log", "fakeregfile_64x64": "mask", "fakeregfile_128x64": "readtag"}
    for name, entry in design.components.items():
        if entry["master"] in masters:
            groups[masters[entry["master"]]].append(name)
    return groups


def check_macros(design, sizes, settings, report, core, row_boxes):
    halo = round(float(setting(settings, "macro_halo")) * design.dbu)
    channel = float(setting(settings, "channel_width")) * design.dbu
    tolerance = design.dbu // 2
    groups = macro_groups(design)
    counts = {kind: len(names) for kind, names in groups.items()}
    if counts != {"log": 8, "mask": 2, "readtag": 4}:
        report.item("macro count", False, f"found {counts}, expected 8 log, 2 mask and 4 read-tag macros")
        return None
    middle = (core[0] + core[2]) / 2
    problems = []

    # Log banks: two columns each, flush with the south edge and the outer side
    banks = {}
    for name in groups["log"]:
        box = box_of(design, sizes, name)
        bank = 0 if box[0] < middle else 1
        banks.setdefault(bank, {}).setdefault(box[0], []).append(name)
    clusters = {}
    for bank in (0, 1):
        columns = sorted(banks.get(bank, {}).items())
        if len(columns) != 2 or any(len(names) != 2 for _, names in columns):
            problems.append(f"bank {bank} does not have two columns of two macros")
            continue
        outer, inner = (columns[0], columns[1]) if bank == 0 else (columns[1], columns[0])
        want = {0: {"outer": "FN", "inner": "FN"}, 1: {"outer": "N", "inner": "N"}}[bank]
        for role, (x, names) in (("outer", outer), ("inner", inner)):
            for name in names:
                if design.components[name]["orient"] != want[role]:
                    problems.append(f"{name} is {design.components[name]['orient']}, the bank {bank} {role} column must be {want[role]}")
            bottoms = sorted(box_of(design, sizes, name)[1] for name in names)
            if abs(bottoms[0] - core[1]) > tolerance:
                problems.append(f"bank {bank} {role} column is not flush with the south edge")
        boxes = [box_of(design, sizes, name) for _, names in columns for name in names]
        left, right = min(b[0] for b in boxes), max(b[2] for b in boxes)
        if bank == 0 and abs(left - core[0]) > tolerance:
            problems.append("bank 0 is not flush with the west edge")
        if bank == 1 and abs(right - core[2]) > tolerance:
            problems.append("bank 1 is not flush with the east edge")
        column_boxes = sorted((box_of(design, sizes, names[0]) for _, names in columns))
        gap = column_boxes[1][0] - column_boxes[0][2]
        if gap < channel - tolerance:
            problems.append(f"bank {bank} channel is {gap / design.dbu:.1f} um, under {channel / design.dbu:.1f} um")
        clusters[bank] = {"left": left, "right": right, "top": max(b[3] for b in boxes),
                          "channel": (column_boxes[0][2], column_boxes[1][0])}

    # Mask register files north of their banks, pins toward the channel mouth
    if len(clusters) == 2:
        for name in groups["mask"]:
            box = box_of(design, sizes, name)
            bank = 0 if box[0] < middle else 1
            orient = design.components[name]["orient"]
            want = "N" if bank == 0 else "FN"
            pin_edge = box[0] if orient == "N" else box[2]
            channel_left, channel_right = clusters[bank]["channel"]
            if orient != want:
                problems.append(f"{name} is {orient}, bank {bank} mask file must be {want}")
            if box[1] < clusters[bank]["top"]:
                problems.append(f"{name} is not north of bank {bank}")
            if not channel_left - tolerance <= pin_edge <= channel_right + tolerance:
                problems.append(f"{name} pins do not face the bank {bank} channel")
            clusters[bank]["top"] = max(clusters[bank]["top"], box[3])

    # Read-tag files in a row between the banks, in head order, pins toward the middle
    tags = {}
    for name in groups["readtag"]:
        match = re.search(r"readtag\D*?([0-3])", name) or re.search(r"head\D*?([0-3])", name)
        if not match:
            raise ParseError(f"cannot tell the head of {name}")
        tags[int(match.group(1))] = name
    if sorted(tags) != [0, 1, 2, 3]:
        problems.append("read-tag files are not one per head")
    elif len(clusters) == 2:
        boxes = [box_of(design, sizes, tags[head]) for head in range(4)]
        if [b[0] for b in boxes] != sorted(b[0] for b in boxes):
            problems.append("read-tag files are not in head order from west to east")
        for head, want in zip(range(4), ("FN", "FN", "N", "N")):
            if design.components[tags[head]]["orient"] != want:
                problems.append(f"{tags[head]} is {design.components[tags[head]]['orient']}, head {head} must be {want}")
        if boxes[0][0] < clusters[0]["right"] or boxes[3][2] > clusters[1]["left"]:
            problems.append("read-tag files are not between the banks")
        if len({b[1] for b in boxes}) != 1 or boxes[0][1] <= core[1] + tolerance:
            problems.append("read-tag files are not in one row above the south edge")
        single = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        double = boxes[2][0] - boxes[1][2]
        if double < sum(single):
            problems.append(f"the middle read-tag gap ({double / design.dbu:.1f} um) holds two pin edges but is narrower than two single gaps")

    report.item("macro orientation", not problems, "; ".join(problems) or
                "banks in the south corners with pre-image pins facing their channels and data pins facing the middle, mask files north of them, read-tag files in head order facing the middle")

    # Halos and keep-outs
    problems = []
    macro_boxes = []
    for kind in groups.values():
        for name in kind:
            entry = design.components[name]
            if entry["status"] != "FIXED":
                problems.append(f"{name} is not fixed")
            if entry["halo"] is None or min(entry["halo"]) < halo:
                problems.append(f"{name} has no halo of {halo / design.dbu} um")
            box = box_of(design, sizes, name)
            macro_boxes.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for name, keep_out in macro_boxes:
        for row in row_boxes:
            if overlaps(row, keep_out):
                problems.append(f"a row enters the halo of {name}")
                break
    macro_names = {name for name, _ in macro_boxes}
    for name, entry in design.components.items():
        if name not in macro_names and entry["location"]:
            box = box_of(design, sizes, name)
            for macro, keep_out in macro_boxes:
                if overlaps(box, keep_out):
                    problems.append(f"{name} lies in the halo of {macro}")
                    break
        if len(problems) > 10:
            break
    report.item("macro halos", not problems, "; ".join(problems[:10]) or f"every macro fixed with a {halo / design.dbu} um halo kept free of rows and cells")
    return clusters


def check_pins(design, report, clusters):
    die = design.die
    tolerance = design.dbu
    width = die[2] - die[0]
    sides = {}
    problems = []
    for name, entry in design.pins.items():
        if entry["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = entry["location"]
        if y >= die[3] - tolerance:
            sides[name] = "north"
        elif y <= die[1] + tolerance:
            sides[name] = "south"
        elif x <= die[0] + tolerance:
            sides[name] = "west"
        elif x >= die[2] - tolerance:
            sides[name] = "east"
        else:
            problems.append(f"{name} is not on an edge")
    rules = [(re.compile(r"^clk_(core|cfg|mem|tst)$"), "north"), (re.compile(r"^h[0-3]_"), "north"),
             (re.compile(r"^mem_"), "south"), (re.compile(r"^cfg_"), "west"),
             (re.compile(r"^(scan_|test_mode$|rst_)"), "east")]
    for name, side in sides.items():
        wanted = [edge for pattern, edge in rules if pattern.match(name)]
        if not wanted:
            problems.append(f"{name} belongs to no interface")
        elif side != wanted[0]:
            problems.append(f"{name} is on the {side} edge, not the {wanted[0]}")
    heads = []
    for head in range(4):
        xs = [design.pins[name]["location"][0] for name in sides if name.startswith(f"h{head}_")]
        if not xs:
            problems.append(f"head {head} has no pins")
            continue
        heads.append((min(xs), max(xs)))
    if len(heads) == 4 and any(heads[index][1] >= heads[index + 1][0] for index in range(3)):
        problems.append("head ports are not west to east in head order")
    if clusters and len(clusters) == 2:
        for name in sides:
            x, y = design.pins[name]["location"]
            if name.startswith("mem_") and not clusters[0]["right"] <= x <= clusters[1]["left"]:
                problems.append(f"{name} is not between the banks")
            if name.startswith("cfg_") and y < clusters[0]["top"]:
                problems.append(f"{name} is not above bank 0")
            if re.match(r"^(scan_|test_mode$|rst_)", name) and y < clusters[1]["top"]:
                problems.append(f"{name} is not above bank 1")
    # Clock pins together at the middle of the north edge, clk_tst among the functional ones
    clocks = {}
    for clock in ("clk_core", "clk_cfg", "clk_mem", "clk_tst"):
        if clock not in design.pins or design.pins[clock]["location"] is None:
            problems.append(f"{clock} is missing")
            continue
        clocks[clock] = design.pins[clock]["location"][0]
        if abs(clocks[clock] - width / 2) > 0.05 * width:
            problems.append(f"{clock} is not at the middle of its edge")
    if len(clocks) == 4:
        functional = [clocks[name] for name in ("clk_core", "clk_cfg", "clk_mem")]
        if not min(functional) <= clocks["clk_tst"] <= max(functional):
            problems.append("clk_tst does not stand among the functional clock pins")
    report.item("pin sides", not problems, "; ".join(problems[:10]) or
                f"{len(sides)} pins: heads north in head order with the four clocks at the middle, media south "
                f"between the banks, configuration west, test east")


def check_layers(design, settings, report):
    problems = []

    def layer_ok(layer):
        match = LAYER_NUMBER.match(layer)
        return bool(match) and 1 <= int(match.group(1)) <= TOP_SIGNAL_LAYER

    for name in ("signal_layers", "clock_layers"):
        low, _, high = setting(settings, name).partition("-")
        if not (layer_ok(low) and layer_ok(high)):
            problems.append(f"{name} is {low}-{high}")
    for name in ("pin_layers_vertical", "pin_layers_horizontal"):
        for layer in setting(settings, name, count=0):
            if not layer_ok(layer):
                problems.append(f"{name} holds {layer}")
    for name, entry in design.pins.items():
        for layer in entry["layers"]:
            if not layer_ok(layer):
                problems.append(f"pin {name} is on {layer}")
    for layer in design.routed_layers:
        if not layer_ok(layer):
            problems.append(f"signal wiring on {layer}")
    report.item("signal layers", not problems, "; ".join(problems[:10]) or f"signals and pins on M1 to M{TOP_SIGNAL_LAYER}")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.pin_net = {}
        self.instance_pins = {}
        self.port_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(instance, pin)] = net
                    self.instance_pins.setdefault(instance, []).append(pin)
        self.clock_memo = {}

    def master(self, instance):
        return self.design.components[instance]["master"]

    def through(self, instance):
        """Buffers and inverters of every kind, clock inverters and hold buffers too, have only A and Y."""
        return sorted(self.instance_pins.get(instance, [])) == ["A", "Y"]

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in OUTPUT_PINS:
                return (instance, pin)
        return None

    def clock_ports(self, net, depth=0):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = set()
        found = set()
        driver = self.driver(net)
        if driver and depth < 40:
            instance, pin = driver
            if instance == "PIN":
                found = {pin}
            elif not FLOP.match(self.master(instance)):
                inputs = ["CLK"] if self.master(instance).startswith("ICG") else \
                    [name for name in self.instance_pins[instance] if name not in OUTPUT_PINS]
                for name in inputs:
                    if (instance, name) in self.pin_net:
                        found |= self.clock_ports(self.pin_net[(instance, name)], depth + 1)
        self.clock_memo[net] = found
        return found

    def reach(self, net, pin_name):
        """Pins of that name and ports that a net reaches through buffers and inverters."""
        pins, ports, seen, queue = [], [], {net}, [net]
        while queue:
            current = queue.pop()
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == pin_name:
                    pins.append(instance)
                elif pin == "A" and self.through(instance):
                    following = self.pin_net.get((instance, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return pins, ports, seen


def samples_crossing(netlist, flop, flop_domain, domain, asynchronous):
    """Names what a synchronizer's first stage samples, through buffers and inverters, or gives None."""
    net = netlist.pin_net.get((flop, "D"))
    for _ in range(8):
        driver = netlist.driver(net) if net else None
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin if pin in asynchronous else None
        if FLOP.match(netlist.master(instance)):
            return f"{instance} of another domain" if domain(instance) != flop_domain else None
        if not netlist.through(instance):
            return None
        net = netlist.pin_net.get((instance, "A"))
    return None


def crosses_out(netlist, flop, flop_domain, domain):
    """Tells whether a flop's output reaches the D input of a flop of another domain within twelve levels."""
    nets = [netlist.pin_net.get((flop, "QN"))]
    seen = set()
    for _ in range(12):
        following = []
        for net in nets:
            for instance, pin in netlist.design.nets.get(net, []) if net else []:
                if instance == "PIN" or pin in OUTPUT_PINS or instance in seen:
                    continue
                seen.add(instance)
                master = netlist.master(instance)
                if FLOP.match(master):
                    if pin == "D" and domain(instance) != flop_domain:
                        return True
                    continue
                for output in netlist.instance_pins[instance]:
                    if output in OUTPUT_PINS and (instance, output) in netlist.pin_net:
                        following.append(netlist.pin_net[(instance, output)])
        nets = following
        if not nets or len(seen) > 20000:
            break
    return False


def check_scan(design, settings, report):
    chain_count = int(setting(settings, "chain_count"))
    test_clock = setting(settings, "test_clock")
    fanout = int(setting(settings, "scan_en_fanout"))
    asynchronous = set(setting(settings, "asynchronous_ports", count=0))
    netlist = Netlist(design)
    flops = {name for name, entry in design.components.items() if SCAN_FLOP.match(entry["master"])}
    if not flops:
        report.item("scan chains stitched", False, "no scan flops in the design")
        return

    def domain(flop):
        net = netlist.pin_net.get((flop, "CLK"))
        ports = netlist.clock_ports(net) if net else set()
        return frozenset(port for port in ports if port.startswith("clk_") and port != test_clock)

    # Follow each chain from scan_in[i]
    chains = {}
    problems = []
    on_chain = {}
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        if start not in netlist.port_net:
            problems.append(f"{start} drives nothing")
            continue
        net = netlist.port_net[start]
        order = []
        while True:
            loads, ports, _ = netlist.reach(net, "SI")
            outputs = [port for port in ports if port.startswith("scan_out")]
            if len(loads) + len(outputs) != 1:
                problems.append(f"chain {index} forks or stops after {len(order)} flops")
                break
            if outputs:
                if outputs[0] != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {outputs[0]}")
                else:
                    chains[index] = order
                break
            flop = loads[0]
            if flop in on_chain:
                problems.append(f"{flop} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            order.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
            if net is None:
                problems.append(f"chain {index} stops at {flop}, whose QN drives nothing")
                break
    report.item("scan chains stitched", len(chains) == chain_count and not problems,
                "; ".join(problems[:10]) or f"{len(chains)} chains from scan_in[i] to scan_out[i]")

    # Every scan flop on one chain
    missing = sorted(flops - set(on_chain))
    report.item("scan flops on chains", not missing,
                f"{len(missing)} of {len(flops)} scan flops on no chain (first {missing[:3]})" if missing
                else f"all {len(flops)} scan flops are on a chain")

    # One clock domain to a chain, never starting or ending at a crossing
    problems = []
    for index, order in sorted(chains.items()):
        if not order:
            problems.append(f"chain {index} is empty")
            continue
        domains = {domain(flop) for flop in order}
        if len(domains) != 1 or len(next(iter(domains))) != 1:
            problems.append(f"chain {index} spans {sorted(sorted(item) for item in domains)}")
            continue
        chain_domain = next(iter(domains))
        for end, flop in (("starts", order[0]), ("ends", order[-1])):
            source = samples_crossing(netlist, flop, chain_domain, domain, asynchronous)
            if source:
                problems.append(f"chain {index} {end} on {flop}, which samples {source}")
        if crosses_out(netlist, order[-1], chain_domain, domain):
            problems.append(f"chain {index} ends on {order[-1]}, whose output reaches another clock domain")
    report.item("chain domains", not problems and len(chains) == chain_count, "; ".join(problems[:10]) or
                "every chain in one clock domain, starting and ending away from clock-domain crossings")

    # Buffer tree on scan_en
    problems = []
    net = netlist.port_net.get("scan_en")
    if net is None:
        problems.append("scan_en drives nothing")
    else:
        direct = len(design.nets[net]) - 1
        enables, _, _ = netlist.reach(net, "SE")
        missing = len(flops - set(enables))
        if direct > fanout:
            problems.append(f"scan_en drives {direct} pins directly, over {fanout}")
        if missing:
            problems.append(f"{missing} scan enables are not reached from scan_en through buffers")
    report.item("scan enable tree", not problems, "; ".join(problems) or
                f"scan_en reaches every scan enable through buffers, at most {fanout} loads a net at the port")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        print(f"reading cell sizes from {args.lef_dir}", flush=True)
        sizes = read_lef_sizes(args.lef_dir)
        print(f"reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        if design.dbu is None or design.die is None:
            raise ParseError("no UNITS or DIEAREA")
        print(f"read {len(design.components)} components, {len(design.pins)} pins and {len(design.nets)} nets", flush=True)
        core, row_boxes = core_box(design, sizes)
        check_outline(design, sizes, settings, report, core)
        clusters = check_macros(design, sizes, settings, report, core, row_boxes)
        check_pins(design, report, clusters)
        check_layers(design, settings, report)
        check_scan(design, settings, report)
    except (ParseError, KeyError, IndexError, ValueError, OSError) as error:
        report.item("input", False, f"{type(error).__name__}: {error}")
    if report.failed:
        print(f"floorplan check: {len(report.failed)} failed ({', '.join(report.failed)})")
        return 1
    print("floorplan check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
