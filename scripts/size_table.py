#!/usr/bin/env python3
"""Size of the block by unit, from a synthesized netlist and a routed DEF"""

import argparse
import collections
import glob
import os
import re
import sys
import textwrap

PHYSICAL_ONLY = ("FILLER", "DECAP")
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO_MASTER = re.compile(r"^fake(ram|regfile)")

# Units by instance name
UNITS = (
    (re.compile(r"^g_head\[\d+\]\.u_head\."), "hfu_head (4)"),
    (re.compile(r"^g_head\[\d+\]\.u_readtag\."), "hfu_readtag (4)"),
    (re.compile(r"^u_hazard\."), "hfu_hazard"),
    (re.compile(r"^u_log\."), "hfu_log"),
    (re.compile(r"^u_merge\."), "hfu_merge"),
    (re.compile(r"^u_issue\."), "hfu_issue"),
    (re.compile(r"^u_route\."), "hfu_route"),
    (re.compile(r"^u_media\."), "hfu_media"),
    (re.compile(r"^u_regs\."), "hfu_regs"),
    (re.compile(r"^u_sequencer\."), "hfu_sequencer"),
)
TOP_UNIT = "top (clock muxes, reset synchronizers, port logic)"

# Register groups that are kept for each tracker entry
PER_ENTRY_UNITS = ("u_hazard.", "u_issue.", "u_route.")

# Storage that does not scale with depth, by register name
STORAGE = (
    (re.compile(r"^g_head\[\d+\]\.u_head\.(req_pin|rwd_pin|c1_header|c1_search_line|admit_line_q|admit_tag_q)"),
     "head pin, C1 and admission registers"),
    (re.compile(r"^g_head\[\d+\]\.u_head\.(g_req_skid|g_rwd_row|g_rwd_payload)"), "head Req and RwD skid buffers"),
    (re.compile(r"^g_head\[\d+\]\.u_head\.g_ndr_row"), "head NDR queues"),
    (re.compile(r"^g_head\[\d+\]\.u_head\.g_drs_row"), "head DRS queues"),
    (re.compile(r"^u_media\.u_\w+_fifo\.storage"), "asynchronous FIFO storage"),
    (re.compile(r"^u_media\.(mem_|response_data)"), "media queue heads and response register"),
    (re.compile(r"^u_issue\.(first|slot|result)_(data|be|addr)_q"), "issue staging of log lines"),
    (re.compile(r"^u_route\.stage_data_q"), "response stage"),
    (re.compile(r"^u_regs\.extent_"), "ownership table"),
    (re.compile(r"^g_head\[\d+\]\.u_readtag\."), "read-tag state (128 tags a head)"),
)


class InputError(Exception):
    pass


def unit_of(name):
    for pattern, unit in UNITS:
        if pattern.match(name):
            return unit
    return TOP_UNIT


# LEF pin directions

def read_outputs(lef_dir):
    outputs = collections.defaultdict(set)
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    for path in files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    if words[1].rstrip(";") == "OUTPUT":
                        outputs[master].add(pin)
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return outputs


# Flat netlist

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


def net_bits(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [bit for part in text[1:-1].split(",") for bit in net_bits(part)]
    if not text or re.match(r"^\d+'[bh]", text):
        return []
    return [text.lstrip("\\").strip()]


def read_netlist(path, top, lef_outputs):
    with open(path) as handle:
        source = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", source, re.M)
    if not start:
        raise InputError(f"{path}: no module {top}")
    end = source.find("endmodule", start.end())
    body = source[start.end():end]
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        name = match.group(4).lstrip("\\")
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                outputs.add(f"{name}[{bit}]")
        else:
            outputs.add(name)
    cells = {}
    keywords = {"module", "input", "output", "wire", "assign", "inout", "reg"}
    for match in CELL.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in keywords:
            continue
        if master not in lef_outputs and not master.startswith(("TAP", "FILLER", "DECAP")):
            raise InputError(f"{name} is of master {master}, which no LEF holds")
        driven, read = [], []
        for pin, net in PIN.findall(pins):
            bits = net_bits(net)
            (driven if pin in lef_outputs[master] else read).extend(bits)
        cells[name] = {"master": master, "driven": driven, "read": read}
    if not cells:
        raise InputError(f"{path}: no cells in module {top}")
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body, re.M):
        assigns[match.group(1).lstrip("\\").strip()] = match.group(2).lstrip("\\").strip()
    return cells, outputs, assigns


def anonymous(name):
    return re.match(r"^_\d+_$", name) is not None


def attribute(cells, outputs, assigns):
    """Gives every anonymous cell the unit of the nearest named cells that it feeds."""
    driver = {}
    for name, cell in cells.items():
        for net in cell["driven"]:
            driver[net] = name
    for target, source in assigns.items():
        if source in driver and target not in driver:
            driver[target] = driver[source]
    unit = {name: unit_of(name) for name in cells if not anonymous(name)}
    frontier = [(name, unit[name]) for name in unit]
    frontier += [(net, TOP_UNIT) for net in outputs]
    reads = {name: cells[name]["read"] for name in cells}
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for node, owner in frontier:
            nets = reads.get(node, [node]) if node in cells else [node]
            for net in nets:
                source = driver.get(net)
                if source and source not in unit:
                    votes[source][owner] += 1
        frontier = []
        for source in sorted(votes):
            owner = sorted(votes[source].items(), key=lambda item: (-item[1], item[0]))[0][0]
            unit[source] = owner
            frontier.append((source, owner))
    return unit


# Routed DEF

def read_def(path):
    components = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    if not components:
        raise InputError(f"{path}: no COMPONENTS")
    return components


def layout_class(name):
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    if name.startswith(("TAP_", "PHY_EDGE_ROW")):
        return "taps and end caps"
    if name.startswith("clkbuf_") or re.match(r"^(clk_\w+_test_(repeater|pad)|cfg_clock_pad)\d*$", name):
        return "clock tree buffers"
    if name.startswith("scan_en_l"):
        return "scan enable tree"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    return "repair buffers and resized gates"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--top", default="hfu")
    parser.add_argument("--depth", type=int, default=32, help="tracker depth of the netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--run", default="", help="name of the layout run, for the text")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        print(f"size: reading pin directions from {args.lef_dir}", flush=True)
        lef_outputs = read_outputs(args.lef_dir)
        print(f"size: reading {args.netlist}", flush=True)
        cells, outputs, assigns = read_netlist(args.netlist, args.top, lef_outputs)
        print(f"size: {len(cells):,} synthesized cells, attributing them to units", flush=True)
        unit = attribute(cells, outputs, assigns)
        print(f"size: reading {args.def_file}", flush=True)
        components = read_def(args.def_file)
    except (InputError, OSError) as error:
        print(f"size: FAIL {error}", flush=True)
        return 1

    unattributed = [name for name in cells if name not in unit]
    if unattributed:
        print(f"size: FAIL {len(unattributed)} cells feed no register, macro or port (first {unattributed[0]})")
        return 1

    # Count the synthesized netlist by unit
    rows = collections.OrderedDict((name, collections.Counter()) for _, name in UNITS)
    rows[TOP_UNIT] = collections.Counter()
    per_entry = 0
    storage = collections.Counter()
    for name, cell in cells.items():
        row = rows[unit[name]]
        row["cells"] += 1
        if MACRO_MASTER.match(cell["master"]):
            row["macros"] += 1
        elif FLOP_MASTER.match(cell["master"]):
            row["flops"] += 1
            first = re.search(r"\[(\d+)\]", name)
            if name.startswith(PER_ENTRY_UNITS) and first and int(first.group(1)) < args.depth \
                    and entry_indexed(name, cells, args.depth):
                per_entry += 1
                continue
            for pattern, label in STORAGE:
                if pattern.match(name):
                    storage[label] += 1
                    break
            else:
                storage["other registers"] += 1
        else:
            row["logic"] += 1
    synthesized = sum(row["cells"] for row in rows.values())

    # Reconcile with the routed layout
    placed = {name: master for name, master in components.items() if not master.startswith(PHYSICAL_ONLY)}
    kept = sum(1 for name in cells if name in placed)
    removed = synthesized - kept
    added = collections.Counter(layout_class(name) for name in placed if name not in cells)
    total = kept + sum(added.values())
    if total != len(placed):
        print(f"size: FAIL the reconciliation gives {total:,}, the layout holds {len(placed):,}")
        return 1

    # Write the tables
    flops = sum(row["flops"] for row in rows.values())
    layout = f"the routed layout of {args.run}" if args.run else "the routed layout"
    lines = [".. Generated by scripts/size_table.py from a synthesized netlist and a routed DEF. Rerun it",
             "   after a change of the RTL or the flow rather than edit this file.", ""]
    lines += textwrap.wrap(
        f"The table below is generated by ``scripts/size_table.py`` from the synthesized netlist at *D* = "
        f"{args.depth} and {layout}. Registers, macros and clock gates carry their unit in their instance "
        "names. Every other synthesized cell is counted with the unit of the nearest named cells that its "
        "output feeds, or with the top when it feeds only output ports, so a unit without registers (such as "
        "``hfu_merge``) is counted with the units that it feeds. Fill and decap cells are left out, "
        "as the target check counts.", 100)
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 40 15 15 15 15", "",
              "   * - Unit", "     - Flops", "     - Other cells", "     - Macros", "     - Total"]
    for name, row in rows.items():
        if not row["cells"]:
            continue
        lines += [f"   * - ``{name.split(' ')[0]}``{name[len(name.split(' ')[0]):]}",
                  f"     - {row['flops']:,}", f"     - {row['logic']:,}", f"     - {row['macros']:,}",
                  f"     - {row['cells']:,}"]
    lines += ["   * - Synthesized netlist", f"     - {flops:,}",
              f"     - {sum(row['logic'] for row in rows.values()):,}",
              f"     - {sum(row['macros'] for row in rows.values()):,}", f"     - {synthesized:,}"]
    lines += ["   * - Removed by the layout", "     -", "     -", "     -", f"     - -{removed:,}"]
    for label_name in ("taps and end caps", "clock tree buffers", "scan enable tree", "port buffers",
                       "repair buffers and resized gates", "hold buffers"):
        lines += [f"   * - Added by the layout: {label_name}", "     -", "     -", "     -",
                  f"     - {added[label_name]:,}"]
    lines += ["   * - Placed instances", "     -", "     -", "     -", f"     - {total:,}", ""]
    lines += textwrap.wrap(
        f"Of the {flops:,} flops, {per_entry:,} belong to the {args.depth} tracker entries (the tracker, and "
        "the state, line and tag of each entry in the issue and route units) and scale with *D*. The rest "
        "is storage that does not scale with depth:", 100)
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 60 20", "",
              "   * - Storage", "     - Flops"]
    for label_name, count in sorted(storage.items(), key=lambda item: -item[1]):
        lines += [f"   * - {label_name[0].upper()}{label_name[1:]}", f"     - {count:,}"]
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"size: {synthesized:,} synthesized, {removed:,} removed, {sum(added.values()):,} added, "
          f"{total:,} placed", flush=True)
    print(f"size: table in {args.out}", flush=True)
    return 0


def entry_indexed(name, cells, depth):
    """True for a register whose first index runs over exactly the tracker entries."""
    base = re.sub(r"\[\d+\].*$", "", name)
    if base not in ENTRY_RANGE:
        ENTRY_RANGE[base] = max((int(re.match(r"^" + re.escape(base) + r"\[(\d+)\]", other).group(1))
                                 for other in cells if other.startswith(base + "[")), default=-1)
    return ENTRY_RANGE[base] == depth - 1


ENTRY_RANGE = {}

if __name__ == "__main__":
    sys.exit(main())
