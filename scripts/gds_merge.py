#!/usr/bin/env python3
"""GDS merge of the block"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class MergeError(Exception):
    pass


def say(text):
    print(f"gds_merge: {text}", flush=True)


# DEF summary

def def_tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            yield from line.split()


def count_routing(tokens):
    """Counts the wires and via references of one net's statement"""
    wires = vias = 0
    index = 0
    while index < len(tokens):
        if tokens[index] not in ROUTING_STARTS:
            index += 1
            continue
        # Skip the keyword and the layer. A special net's width is skipped below as a number.
        index += 2
        points = 0
        while index < len(tokens):
            word = tokens[index]
            if word in ROUTING_STARTS or word == ";":
                break
            if word == "+":
                if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            if word == "(":
                points += 1
                index = tokens.index(")", index) + 1
                continue
            # A patch of metal is one group of four offsets
            if word == "RECT":
                wires += 1
                index = tokens.index(")", index) + 1
                continue
            if word == "VIRTUAL":
                index = tokens.index(")", index) + 1
                continue
            if word in ORIENTATIONS:
                index += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if word == "TAPER" or re.fullmatch(r"-?[0-9.]+", word):
                index += 1
                continue
            # A via, alone or as an array
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                vias += int(tokens[index + 2]) * int(tokens[index + 4])
                index += 8
            else:
                vias += 1
                index += 1
        if points >= 2:
            wires += points - 1
    return wires, vias


def read_def_summary(path):
    summary = {"design": None, "units": None, "die": None, "masters": {}, "pins": 0,
               "net_wires": 0, "net_vias": 0, "special_wires": 0, "special_vias": 0}
    section = None
    statement = []
    tokens = def_tokens(path)
    for word in tokens:
        if section is None:
            if word == "END":
                if next(tokens) == "DESIGN":
                    break
            elif word == "DESIGN":
                summary["design"] = next(tokens)
            elif word == "UNITS":
                words = [next(tokens) for _ in range(3)]
                summary["units"] = int(words[2])
            elif word == "DIEAREA":
                words = []
                while True:
                    word = next(tokens)
                    if word == ";":
                        break
                    if word not in ("(", ")"):
                        words.append(int(word))
                if len(words) != 4:
                    raise MergeError("DIEAREA is not a rectangle")
                summary["die"] = tuple(words)
            elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = word
                next(tokens)
                next(tokens)
            continue
        if word == "END" and not statement:
            end_of = next(tokens)
            if end_of != section:
                raise MergeError(f"END {end_of} inside {section}")
            section = None
            continue
        if word != ";":
            statement.append(word)
            continue
        if section == "COMPONENTS":
            master = statement[2]
            summary["masters"][master] = summary["masters"].get(master, 0) + 1
        elif section == "PINS":
            summary["pins"] += 1
        elif section in ("NETS", "SPECIALNETS"):
            wires, vias = count_routing(statement)
            key = "net" if section == "NETS" else "special"
            summary[f"{key}_wires"] += wires
            summary[f"{key}_vias"] += vias
        statement = []
    if section is not None:
        raise MergeError(f"DEF ends inside {section}")
    for key in ("design", "units", "die"):
        if summary[key] is None:
            raise MergeError(f"DEF has no {key.upper()} statement")
    return summary


# Technology copy with absolute paths
# The platform's technology names its LEF relative to the DEF's folder. A DEF read from
# anywhere else then loses the vias that the LEF defines, with warnings only, so the
# merge reads a copy whose LEF list holds absolute paths.

def technology_copy(lyt, lyp, lef_files, work):
    tree = ElementTree.parse(lyt)
    root = tree.getroot()
    base = root.find("base-path")
    if base is None:
        base = ElementTree.SubElement(root, "base-path")
    base.text = work
    properties = root.find("layer-properties_file")
    if properties is None:
        properties = ElementTree.SubElement(root, "layer-properties_file")
    properties.text = os.path.abspath(lyp)
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise MergeError(f"{lyt} has no LEF/DEF reader options")
    for old in lefdef.findall("lef-files"):
        lefdef.remove(old)
    for path in lef_files:
        element = ElementTree.SubElement(lefdef, "lef-files")
        element.text = os.path.abspath(path)
    copy = os.path.join(work, os.path.basename(lyt))
    tree.write(copy, encoding="utf-8", xml_declaration=True)
    technology = db.Technology()
    technology.load(copy)
    return technology, copy


def layer_names(lyp, lyt):
    """Names of the layers, from the layer properties or else from the DEF layer map"""
    names = {}
    layer_map = ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
        names[(int(layer), int(datatype))] = name
    for element in ElementTree.parse(lyp).getroot().iter("properties"):
        source = element.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        named = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+)$", element.findtext("name") or "")
        if match and named:
            names[(int(match.group(1)), int(match.group(2)))] = named.group(1).strip()
    return names


# Counts over the hierarchy

def instance_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        size = instance.size() if instance.is_regular_array() else 1
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + size
    return counts


def flat_shape_counts(layout, top):
    layers = list(layout.layer_indexes())
    memo = {}

    def flat(cell_index):
        if cell_index in memo:
            return memo[cell_index]
        cell = layout.cell(cell_index)
        totals = {layer: cell.shapes(layer).size() for layer in layers}
        for child, count in instance_counts(cell).items():
            for layer, number in flat(child).items():
                totals[layer] += number * count
        memo[cell_index] = totals
        return totals

    return flat(top.cell_index())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, once a file")
    parser.add_argument("--gds", action="append", default=[], help="cell and macro GDS, once a file")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties of the platform")
    parser.add_argument("--top", default="hfu")
    parser.add_argument("--allow-empty", default="", help="regular expression of the cells that may have no layout")
    parser.add_argument("--allow-unrouted", action="store_true",
                        help="accept a DEF without signal wires, for a placed design during development")
    parser.add_argument("--work", required=True, help="folder for run-time copies")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    started = time.time()
    lines = []
    failures = []
    try:
        run(args, lines, failures)
    except MergeError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"{type(error).__name__}: {error}")

    verdict = "FAIL" if failures else "PASS"
    lines += [f"failed: {text}" for text in failures]
    lines.append(f"result: {verdict} ({time.time() - started:.1f} s)")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for text in failures:
        say(f"FAIL {text}")
    say(f"{verdict}, report in {args.report}")
    if failures and os.path.exists(args.out):
        os.remove(args.out)
    return 1 if failures else 0


def run(args, lines, failures):
    # Check the inputs
    inputs = [args.def_file, args.tech_lef, args.lyt, args.lyp] + args.lef + args.gds
    if not args.lef:
        raise MergeError("no cell LEF given")
    if not args.gds:
        raise MergeError("no GDS given")
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise MergeError("missing input " + ", ".join(missing))
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Summarize the DEF
    say(f"reading {args.def_file}")
    summary = read_def_summary(args.def_file)
    if summary["design"] != args.top:
        raise MergeError(f"DEF design is {summary['design']}, not {args.top}")
    units = summary["units"]
    die = summary["die"]
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    instances = sum(summary["masters"].values())
    say(f"{instances} instances of {len(summary['masters'])} masters, {summary['pins']} pins, "
        f"signal nets {summary['net_wires']} wires and {summary['net_vias']} vias, "
        f"supply nets {summary['special_wires']} wires and {summary['special_vias']} vias")
    lines += [
        f"GDS merge of {args.top}",
        "",
        f"DEF          {args.def_file}",
        f"output       {args.out}",
        f"KLayout      {db.__version__ if hasattr(db, '__version__') else 'unknown'}",
        f"instances    {instances} of {len(summary['masters'])} masters, {summary['pins']} pins",
        f"signal nets  {summary['net_wires']} wire segments, {summary['net_vias']} vias",
        f"supply nets  {summary['special_wires']} wire segments, {summary['special_vias']} vias",
    ]
    if summary["special_wires"] == 0 or summary["special_vias"] == 0:
        failures.append("the DEF has no supply wires or vias")
    if summary["net_wires"] == 0 or summary["net_vias"] == 0:
        if args.allow_unrouted:
            lines.append("note: the DEF has no signal wires or vias, accepted by --allow-unrouted (development only)")
            say("no signal wires in the DEF, accepted by --allow-unrouted")
        else:
            failures.append("the DEF has no signal wires or vias")

    # Read the cell layouts
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        say(f"{path}: {layout.cells()} cells")
        cell_layouts.append(layout)

    # Read the DEF with the LEF and take every macro's layout from the GDS
    technology, copy = technology_copy(args.lyt, args.lyp, [args.tech_lef] + args.lef, work)
    say(f"technology copy {copy}")
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    dbu = layout.dbu

    # Cells with no layout
    empty_allowed = []
    for cell in layout.each_cell():
        if not (cell.is_ghost_cell() or cell.is_empty()):
            continue
        count = summary["masters"].get(cell.name, 0)
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            empty_allowed.append(f"{cell.name} ({count})")
        else:
            failures.append(f"cell {cell.name} has no layout ({count} instances)")
    if empty_allowed:
        lines.append("empty cells  " + ", ".join(empty_allowed) + ", allowed: the kit has no layout of them")
        say("left empty, as allowed: " + ", ".join(empty_allowed))

    # Every DEF master is a cell of the layout
    names = {cell.name for cell in layout.each_cell()}
    for master in summary["masters"]:
        if master not in names:
            failures.append(f"master {master} is missing from the layout")

    # Write and read back
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out, save)
    say(f"wrote {args.out}")
    result = db.Layout()
    result.read(args.out)
    tops = [cell.name for cell in result.top_cells()]
    if tops != [args.top]:
        raise MergeError(f"top cells of the output are {tops}, not {args.top}")
    top = result.top_cell()
    lines.append(f"top cell     {top.name}, {result.cells()} cells")

    # Die outline against the DEF
    outline = result.find_layer(235, 0)
    if outline is None or top.shapes(outline).size() != 1:
        failures.append("the output has no single die outline (235/0)")
        outline_size = (0.0, 0.0)
    else:
        box = next(top.shapes(outline).each()).bbox()
        outline_size = (box.width() * result.dbu, box.height() * result.dbu)
    lines.append(f"die          {outline_size[0]:.3f} x {outline_size[1]:.3f} um "
                 f"(DEF {die_size[0]:.3f} x {die_size[1]:.3f} um)")
    if any(abs(got - want) > dbu / 2 for got, want in zip(outline_size, die_size)):
        failures.append(f"die {outline_size[0]:.3f} x {outline_size[1]:.3f} um differs from the DEF's "
                        f"{die_size[0]:.3f} x {die_size[1]:.3f} um")
    bbox = top.bbox()
    die_box = db.Box(round(die[0] / units / result.dbu), round(die[1] / units / result.dbu),
                     round(die[2] / units / result.dbu), round(die[3] / units / result.dbu))
    if not die_box.contains(bbox.p1) or not die_box.contains(bbox.p2):
        failures.append(f"shapes reach outside the die: {bbox.to_dtype(result.dbu)}")

    # Instances and vias against the DEF
    counts = instance_counts(top)
    placed = vias = 0
    for index, count in counts.items():
        if result.cell(index).name in summary["masters"]:
            placed += count
        else:
            vias += count
    expected_vias = summary["net_vias"] + summary["special_vias"]
    lines.append(f"placed       {placed} instances, {vias} vias (DEF {instances} and {expected_vias})")
    if placed != instances:
        failures.append(f"{placed} instances in the output, {instances} in the DEF")
    if vias != expected_vias:
        failures.append(f"{vias} vias in the output, {expected_vias} in the DEF")

    # Pins and labels of the ports
    names_by_layer = layer_names(args.lyp, copy)
    pin_shapes = labels = 0
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.datatype == 251:
            pin_shapes += top.shapes(index).size()
        if info.datatype == 2:
            labels += top.shapes(index).size()
    lines.append(f"ports        {pin_shapes} pin shapes (datatype 251), {labels} labels (datatype 2), "
                 f"{summary['pins']} DEF pins")
    if pin_shapes < summary["pins"] or labels < summary["pins"]:
        failures.append(f"{summary['pins']} DEF pins but {pin_shapes} pin shapes and {labels} labels")

    # Shapes per layer
    say("counting shapes")
    flat = flat_shape_counts(result, top)
    rows = []
    for index in result.layer_indexes():
        info = result.get_info(index)
        key = (info.layer, info.datatype)
        name = names_by_layer.get(key) or info.name or ""
        rows.append((key, name, top.shapes(index).size(), flat[index]))
    lines += ["", f"{'layer':<9} {'name':<22} {'top cell':>10} {'flat':>12}"]
    for key, name, own, total in sorted(rows):
        if total:
            lines.append(f"{key[0]:>3}/{key[1]:<5} {name:<22} {own:>10} {total:>12}")
    lines.append("")


if __name__ == "__main__":
    sys.exit(main())
