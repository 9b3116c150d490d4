#!/usr/bin/env python3
"""Specification targets that the sign-off command does not measure"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
FUNCTIONAL_DOMAINS = ("clk_core", "clk_cfg", "clk_mem")

# The specification's targets
SKEW_LIMIT_PS = 60.0
INSERTION_LIMIT_PS = 380.0
CORE_CFG_LIMIT_PS = 40.0
HOLD_AREA_LIMIT = 0.07
SLVT_LIMIT = 0.28
UTILIZATION_TARGET = 0.62
UTILIZATION_BAND = 0.04
OUTLINE_RATIO = (1.8, 2.2)
# Planned size, typed from the Host failover unit specification, section Size
INSTANCE_TARGET = 131000
INSTANCE_BAND = 0.10

OWN_KEYS = ("clock_skew", "clock_insertion", "core_cfg_insertion", "hold_buffer_area", "slvt_share",
            "utilization", "outline", "pin_sides", "placed_instances")

# Hold repair names each of its buffers hold<N>, so no other step may use that name.
HOLD_NAME = re.compile(r"^hold[0-9]+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
PHYSICAL_ONLY = ("FILLER", "DECAP")
SLVT_SUFFIX = "_SL"
SUMMARY_TOLERANCE_PS = 0.02


class InputError(Exception):
    pass


class Results:
    def __init__(self, pending):
        self.pending = pending
        self.items = []
        self.used_keys = set()

    def judge(self, key, item, figure, target, passed):
        listed = key in self.pending
        if passed:
            verdict = "PASS"
        else:
            verdict = "MISS (pending)" if listed else "MISS"
            self.used_keys.add(key)
        print(f"{verdict:15s} {key} {item}: {figure} (target {target})", flush=True)
        self.items.append({"key": key, "item": item, "figure": figure, "target": target,
                           "verdict": "pass" if passed else "miss", "pending": listed})

    def note(self, key, item, figure):
        print(f"{'REPORT':15s} {key} {item}: {figure}", flush=True)
        self.items.append({"key": key, "item": item, "figure": figure, "verdict": "report"})

    def unlisted_misses(self):
        return [item for item in self.items if item["verdict"] == "miss" and not item["pending"]]


# Pending list

def read_pending(path):
    pending = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, reason = (text.split(None, 1) + [""])[:2]
            if ":" in key or key not in OWN_KEYS:
                continue
            if not reason.strip():
                raise InputError(f"{path} line {number}: row {key} gives no figure or reason")
            if key in pending:
                raise InputError(f"{path} line {number}: second row for {key}")
            pending[key] = reason.strip()
    return pending


# Clock reports

def read_sinks(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 7:
                raise InputError(f"{path} line {number}: not a sink line")
            domain, kind, clock = words[0], words[1], words[2]
            if kind not in ("register", "macro", "gate"):
                raise InputError(f"{path} line {number}: sink kind {kind} not understood")
            if clock == "none":
                sinks.setdefault(domain, []).append((kind, None))
                continue
            try:
                early, late, latency = (float(value) for value in words[3:6])
            except ValueError:
                raise InputError(f"{path} line {number}: latency not a number") from None
            if abs((early + late) / 2 - latency) > SUMMARY_TOLERANCE_PS:
                raise InputError(f"{path} line {number}: latency is not the mean of early and late")
            sinks.setdefault(domain, []).append((kind, latency))
    return sinks


def check_summary(name, domain, summary, sinks):
    """Holds a domain's summary to the sink list it was made from."""
    counted = {kind: 0 for kind in ("register", "macro", "gate")}
    unclocked = 0
    latencies = []
    for kind, latency in sinks:
        if latency is None:
            unclocked += 1
            continue
        counted[kind] += 1
        if kind != "gate":
            latencies.append(latency)
    for kind, count in counted.items():
        if summary[f"{kind}_count"] != count:
            raise InputError(f"{name} {domain}: {summary[f'{kind}_count']} {kind} sinks in the summary, {count} in the list")
    if summary["unclocked_count"] != unclocked:
        raise InputError(f"{name} {domain}: unclocked count differs from the list")
    if not latencies:
        raise InputError(f"{name} {domain}: no timed register or macro sinks")
    figures = {"insertion_min_ps": min(latencies), "insertion_max_ps": max(latencies),
               "insertion_mean_ps": sum(latencies) / len(latencies), "skew_ps": max(latencies) - min(latencies)}
    for field, value in figures.items():
        if not math.isclose(summary[field], value, abs_tol=SUMMARY_TOLERANCE_PS + 0.005):
            raise InputError(f"{name} {domain}: {field} is {summary[field]} in the summary, {value:.2f} from the list")


def read_clock_reports(folder):
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            path = os.path.join(folder, f"{name}.json")
            if not os.path.exists(path):
                raise InputError(f"no clock report {path}: the {mode} run at {corner} did not run")
            print(f"reading {path}", flush=True)
            with open(path) as handle:
                try:
                    report = json.load(handle)
                except json.JSONDecodeError as error:
                    raise InputError(f"{path}: {error}") from None
            try:
                if report["mode"] != mode or report["corner"] != corner:
                    raise InputError(f"{path} holds {report['mode']} at {report['corner']}")
                sinks = read_sinks(os.path.join(folder, report["sinks_file"]))
                wanted = FUNCTIONAL_DOMAINS + (("clk_tst",) if mode == "shift" else ())
                if sorted(report["domains"]) != sorted(wanted):
                    raise InputError(f"{path}: domains {sorted(report['domains'])}, expected {sorted(wanted)}")
                for domain in FUNCTIONAL_DOMAINS:
                    check_summary(name, domain, report["domains"][domain], sinks.get(domain, []))
                    if report["domains"][domain]["unclocked_count"]:
                        raise InputError(f"{name} {domain}: {report['domains'][domain]['unclocked_count']} sinks "
                                         "without the mode's clock")
                if mode == "shift":
                    everything = [sink for domain in FUNCTIONAL_DOMAINS for sink in sinks.get(domain, [])]
                    check_summary(name, "clk_tst", report["domains"]["clk_tst"], everything)
                if report["untraced_sinks"] != 0:
                    raise InputError(f"{path}: {report['untraced_sinks']} register or macro clock pins lie outside "
                                     "every domain's tree")
                if report["shared_sinks"] != 0:
                    raise InputError(f"{path}: {report['shared_sinks']} clock pins lie in two domains' trees")
                difference = report["domains"]["clk_core"]["insertion_mean_ps"] - \
                    report["domains"]["clk_cfg"]["insertion_mean_ps"]
                if not math.isclose(report["core_cfg_insertion_ps"], difference, abs_tol=0.02):
                    raise InputError(f"{path}: core to cfg difference does not follow from the means")
            except (KeyError, TypeError) as error:
                raise InputError(f"{path}: field {error} missing or malformed") from None
            reports[name] = report
    databases = {report["database"] for report in reports.values()}
    if len(databases) != 1:
        raise InputError(f"clock reports come from several databases: {sorted(databases)}")
    return reports


def judge_clocks(reports, results):
    database = next(iter(reports.values()))["database"]
    print(f"clock reports of {database}, parasitics {next(iter(reports.values()))['parasitics']}", flush=True)
    for name, report in reports.items():
        domains = report["domains"]
        judged = FUNCTIONAL_DOMAINS if report["mode"] == "func" else ("clk_tst",)
        for domain in judged:
            figures = domains[domain]
            label = f"{domain} {name}"
            results.judge("clock_skew", label, f"{figures['skew_ps']:.1f} ps", f"{SKEW_LIMIT_PS:.0f} ps or less",
                          figures["skew_ps"] <= SKEW_LIMIT_PS)
            results.judge("clock_insertion", label,
                          f"{figures['insertion_max_ps']:.1f} ps largest, {figures['insertion_mean_ps']:.1f} ps mean",
                          f"{INSERTION_LIMIT_PS:.0f} ps or less", figures["insertion_max_ps"] <= INSERTION_LIMIT_PS)
        if report["mode"] == "func":
            difference = report["core_cfg_insertion_ps"]
            results.judge("core_cfg_insertion", f"clk_core less clk_cfg {name}", f"{difference:+.1f} ps",
                          f"within {CORE_CFG_LIMIT_PS:.0f} ps", abs(difference) <= CORE_CFG_LIMIT_PS)
        else:
            for domain in FUNCTIONAL_DOMAINS:
                figures = domains[domain]
                results.note("clock_tree", f"clk_tst behind {domain} {name}",
                             f"skew {figures['skew_ps']:.1f} ps, insertion {figures['insertion_max_ps']:.1f} ps largest")
    return database


# Layout figures

def std_cell(entry):
    return not entry["master"].startswith(PHYSICAL_ONLY)


def judge_layout(def_path, lef_dir, results):
    print(f"reading cell sizes from {lef_dir}", flush=True)
    sizes = floorplan.read_lef_sizes(lef_dir)
    print(f"reading {def_path}", flush=True)
    design = floorplan.read_def(def_path)
    if design.dbu is None or design.die is None:
        raise InputError(f"{def_path}: no UNITS or DIEAREA")
    print(f"read {len(design.components)} components and {len(design.pins)} pins", flush=True)
    core, _ = floorplan.core_box(design, sizes)
    macro_masters = {"fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"}
    micron2 = design.dbu * design.dbu

    counted = 0
    unplaced = []
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    slvt = 0
    hold_area = 0.0
    hold_count = 0
    for name, entry in design.components.items():
        master = entry["master"]
        if master not in sizes:
            raise InputError(f"{name} is of master {master}, which no LEF holds")
        if not std_cell(entry):
            continue
        if entry["status"] not in ("PLACED", "FIXED"):
            unplaced.append(name)
            continue
        counted += 1
        width, height = sizes[master]
        if master in macro_masters:
            macro_area += width * height
            continue
        cells += 1
        cell_area += width * height
        if master.endswith(SLVT_SUFFIX):
            slvt += 1
        if HOLD_NAME.match(name):
            if not HOLD_MASTER.match(master):
                raise InputError(f"{name} has a hold buffer's name but is a {master}")
            hold_count += 1
            hold_area += width * height
    if unplaced:
        raise InputError(f"{len(unplaced)} components are not placed (first {unplaced[0]})")
    if cells == 0:
        raise InputError(f"{def_path}: no standard cells")

    # Size and mix of cells
    low, high = INSTANCE_TARGET * (1 - INSTANCE_BAND), INSTANCE_TARGET * (1 + INSTANCE_BAND)
    results.judge("placed_instances", "placed instances", f"{counted:,} (fill and decap cells left out)",
                  f"{INSTANCE_TARGET:,} within {100 * INSTANCE_BAND:.0f}%, {low:,.0f} to {high:,.0f}", low <= counted <= high)
    results.judge("slvt_share", "SLVT cells", f"{100 * slvt / cells:.1f}% ({slvt:,} of {cells:,} cells)",
                  f"at most {100 * SLVT_LIMIT:.0f}%", slvt / cells <= SLVT_LIMIT)
    results.judge("hold_buffer_area", "hold buffers",
                  f"{100 * hold_area / cell_area:.2f}% of standard-cell area ({hold_count:,} buffers, "
                  f"{hold_area:,.1f} of {cell_area:,.1f} um2)",
                  f"under {100 * HOLD_AREA_LIMIT:.0f}%", hold_area / cell_area < HOLD_AREA_LIMIT)

    # Outline and utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / micron2
    utilization = (cell_area + macro_area) / core_area
    results.judge("utilization", "cells, taps and macros over the core", f"{100 * utilization:.1f}%",
                  f"{100 * UTILIZATION_TARGET:.0f}%, {100 * UTILIZATION_BAND:.0f} points either way",
                  abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND)
    width, height = (core[2] - core[0]) / design.dbu, (core[3] - core[1]) / design.dbu
    ratio = width / height
    results.judge("outline", "core width to height", f"{width:.1f} x {height:.1f} um, {ratio:.2f}:1",
                  f"about 2:1, {OUTLINE_RATIO[0]} to {OUTLINE_RATIO[1]}", OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1])

    # Pin sides, by the floorplan check's own rules
    floorplan.check_pins(design, PinReport(results), None)


class PinReport:
    """Takes the floorplan check's pin item and passes it on as a target."""

    def __init__(self, results):
        self.results = results

    def item(self, name, passed, detail):
        self.results.judge("pin_sides", name, detail[:300], "heads, link-down and clocks north, media south, cfg_ west",
                           passed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-dir", required=True, help="folder of the clock reports, one per mode and corner")
    parser.add_argument("--def", dest="def_file", required=True, help="layout to measure")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True, help="JSON file of every figure and verdict")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    errors = []
    try:
        pending = read_pending(args.pending)
    except (InputError, OSError) as error:
        print(f"ERROR pending list: {error}", flush=True)
        return 1
    results = Results(pending)
    database = None
    try:
        database = judge_clocks(read_clock_reports(args.clock_dir), results)
    except (InputError, OSError) as error:
        errors.append(f"clock reports: {error}")
    try:
        judge_layout(args.def_file, args.lef_dir, results)
    except (InputError, floorplan.ParseError, OSError, KeyError, IndexError, ValueError) as error:
        errors.append(f"layout: {type(error).__name__}: {error}")

    stale = sorted(key for key in pending if key not in results.used_keys)
    for error in errors:
        print(f"ERROR {error}", flush=True)
    if not errors:
        for key in stale:
            print(f"ERROR pending row {key} covers no miss and must be removed", flush=True)
    else:
        stale = []

    misses = results.unlisted_misses()
    passed = not errors and not misses and not stale
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump({"clock_database": database, "layout": args.def_file, "passed": passed, "errors": errors,
                   "stale_pending": stale, "items": results.items}, handle, indent=2)
        handle.write("\n")
    print(f"wrote {args.out}")
    listed = sum(1 for item in results.items if item["verdict"] == "miss" and item["pending"])
    judged = sum(1 for item in results.items if item["verdict"] != "report")
    print(f"targets: {judged - listed - len(misses)} met, {listed} missed and pending, {len(misses)} missed and not "
          f"pending, {len(errors)} unreadable, {len(stale)} stale pending rows")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
