#!/usr/bin/env python3
"""Read the hand-off GDS and abstract into empty tops with the layout viewer's library."""

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"views-check: FAIL {message}")
    sys.exit(1)


def lef_outline(path):
    """Return the abstract's size in microns and its signal pin names."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE line")
    pins = set()
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", block.group(2)):
            pins.add(block.group(1))
    if not pins:
        fail(f"{path} has no signal pin")
    return float(size.group(1)), float(size.group(2)), pins


def place_in_empty_top(layout, block, name):
    """Place one instance of the block in a new top cell and return the box it covers."""
    chip = layout.create_cell(name)
    offset = kdb.DTrans(10.0, 10.0)
    chip.insert(kdb.DCellInstArray(block.cell_index(), offset))
    tops = [cell.name for cell in layout.top_cells()]
    placed = chip.dbbox()
    expected = block.dbbox().transformed(offset)
    if tops != [name] or abs(placed.left - expected.left) > 0.001 or abs(placed.top - expected.top) > 0.001:
        fail(f"the empty top holds {placed}, expected {expected}, top cells {tops}")
    return placed


def read_abstract(path, tech_lef, top, width, height, pins):
    """Read the abstract as the layout viewer does, and match it with its own text."""
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    options.lefdef_config.produce_lef_pins = True
    layout = kdb.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"the layout viewer cannot read {path}: {error}")
    if not layout.has_cell(top):
        fail(f"the layout viewer finds no cell {top} in {path}")
    block = layout.cell(top)
    box = block.dbbox()
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        fail(f"the abstract read by the layout viewer spans {box}, not {width} x {height} um")
    labels = set()
    for index in layout.layer_indexes():
        for shape in block.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted((pins | {"VDD", "VSS"}) - labels)
    if missing:
        fail(f"the layout viewer finds no pin {missing[:5]} in {path}")
    place_in_empty_top(layout, block, "chip_top")
    return len(labels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", default="hfu")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, separated by |")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    width, height, pins = lef_outline(args.lef)

    # Read the abstract
    print(f"views-check: reading {args.lef}")
    lef_labels = read_abstract(args.lef, args.tech_lef, args.top, width, height, pins)

    # Read the GDS
    print(f"views-check: reading {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"the layout viewer cannot read {args.gds}: {error}")
    if not layout.has_cell(args.top):
        fail(f"{args.gds} has no cell {args.top}")
    block = layout.cell(args.top)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has the top cells {tops}, not {args.top} alone")

    # Hold the outline to the abstract
    box = block.dbbox()
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        fail(f"{args.top} spans {box}, beyond the abstract's {width} x {height} um")
    if box.width() < 0.99 * width or box.height() < 0.99 * height:
        fail(f"{args.top} spans only {box.width():.3f} x {box.height():.3f} um of {width} x {height}")

    # Find cells with no layout
    allowed = {name for name in args.allow_empty.split("|") if name}
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in allowed]
    if unexpected:
        fail(f"cells without layout: {unexpected}")

    # Match the top's labels with the abstract's pins
    labels = set()
    for index in layout.layer_indexes():
        for shape in block.shapes(index).each(kdb.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted(pins - labels)
    if missing:
        fail(f"{len(missing)} pins of the abstract have no label in the GDS, such as {missing[:5]}")

    # Place one instance in an empty top
    place_in_empty_top(layout, block, "chip_top")

    lines = [
        f"abstract   {args.lef}, {width} x {height} um, {lef_labels} pins, placed in an empty top",
        f"gds        {args.gds}",
        f"top cell   {args.top}, {layout.cells()} cells",
        f"outline    {box.width():.3f} x {box.height():.3f} um (abstract {width} x {height} um)",
        f"empty      {', '.join(empty) or 'none'}",
        f"labels     {len(labels)}, every one of the {len(pins)} signal pins",
        f"empty top  chip_top holds one {args.top} at (10, 10) um",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"views-check: {line}")


if __name__ == "__main__":
    main()
