#!/usr/bin/env python3
"""Runs the target check on each bad case and expects it to fail on the named item"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_targets.py")
VERDICT = re.compile(r"^(PASS|MISS \(pending\)|MISS)\s+(\S+) (.*?): ", re.M)
DOMAINS = ("clk_core", "clk_cfg", "clk_mem")


def run_check(clock_dir, def_file, pending, out):
    command = [sys.executable, CHECK, "--clock-dir", clock_dir, "--def", def_file, "--pending", pending, "--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    verdicts = {(key, item): verdict for verdict, key, item in VERDICT.findall(result.stdout)}
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR ")]
    return result.returncode, verdicts, errors, result.stdout


# Clock report edits

def read_sink_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def resummarize(report, lines):
    """Writes a report's figures again from its edited sink list, as the clock script would."""
    latencies = {domain: [] for domain in DOMAINS}
    for line in lines:
        words = line.split()
        if line.startswith("#") or words[1] == "gate" or words[2] == "none":
            continue
        latencies[words[0]].append(float(words[5]))
    groups = {domain: latencies[domain] for domain in DOMAINS}
    if "clk_tst" in report["domains"]:
        groups["clk_tst"] = [value for domain in DOMAINS for value in latencies[domain]]
    for domain, values in groups.items():
        figures = report["domains"][domain]
        figures["insertion_min_ps"] = round(min(values), 2)
        figures["insertion_max_ps"] = round(max(values), 2)
        figures["insertion_mean_ps"] = round(sum(values) / len(values), 2)
        figures["skew_ps"] = round(max(values) - min(values), 2)
    report["core_cfg_insertion_ps"] = round(report["domains"]["clk_core"]["insertion_mean_ps"] -
                                            report["domains"]["clk_cfg"]["insertion_mean_ps"], 2)


def move_sinks(clock_dir, edit):
    """Moves the earliest or latest register of a domain, or all its sinks, by a number of ps."""
    json_path = os.path.join(clock_dir, f"{edit['run']}.json")
    sinks_path = os.path.join(clock_dir, f"{edit['run']}.sinks")
    with open(json_path) as handle:
        report = json.load(handle)
    lines = read_sink_lines(sinks_path)
    rows = [index for index, line in enumerate(lines)
            if not line.startswith("#") and line.split()[0] == edit["domain"] and line.split()[2] != "none"]
    if edit["which"] == "all":
        chosen = rows
    else:
        registers = [index for index in rows if lines[index].split()[1] == "register"]
        key = lambda index: float(lines[index].split()[5])  # noqa: E731
        chosen = [min(registers, key=key) if edit["which"] == "earliest" else max(registers, key=key)]
    for index in chosen:
        words = lines[index].split()
        for position in (3, 4, 5):
            words[position] = f"{float(words[position]) + edit['by_ps']:.2f}"
        lines[index] = " ".join(words)
    resummarize(report, lines)
    with open(sinks_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(json_path, "w") as handle:
        json.dump(report, handle, indent=2)


def truncate(path, fraction):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text[:int(len(text) * fraction)])


# Cases

def prepare(case, work, base_clock, def_file, base_pending):
    name = os.path.splitext(os.path.basename(case["path"]))[0]
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    clock_dir = os.path.join(folder, "clock")
    shutil.copytree(base_clock, clock_dir)
    pending = os.path.join(folder, "pending")
    expect = case["expect"]
    with open(base_pending) as source, open(pending, "w") as target:
        for line in source:
            if "key" not in expect or line.split()[0] != expect["key"]:
                target.write(line)
        for row in case.get("pending_rows", []):
            target.write(row + "\n")
    layout = def_file
    def_edits = case.get("def_edits", [])
    if def_edits:
        with open(def_file) as handle:
            text = handle.read()
        for edit in def_edits:
            text, count = re.subn(edit["find"], edit["replace"], text, count=edit.get("count", 1), flags=re.M)
            if count == 0:
                raise SystemExit(f"{name}: pattern {edit['find']} matches nothing in {def_file}")
        layout = os.path.join(folder, "layout.def")
        with open(layout, "w") as handle:
            handle.write(text)
    for edit in case.get("clock_edits", []):
        if edit["op"] == "move":
            move_sinks(clock_dir, edit)
        elif edit["op"] == "truncate":
            truncate(os.path.join(clock_dir, edit["file"]), edit["fraction"])
        elif edit["op"] == "set":
            json_path = os.path.join(clock_dir, edit["file"])
            with open(json_path) as handle:
                report = json.load(handle)
            report[edit["field"]] = edit["value"]
            with open(json_path, "w") as handle:
                json.dump(report, handle, indent=2)
        elif edit["op"] == "delete":
            os.remove(os.path.join(clock_dir, edit["file"]))
        else:
            raise SystemExit(f"{name}: clock edit {edit['op']} not understood")
    return name, folder, clock_dir, layout, pending


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-dir", required=True, help="clock reports that the cases start from")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the cases start from")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Make the base pass, with a pending row for each key that it misses
    print("base: running the target check on the unchanged inputs", flush=True)
    code, verdicts, errors, output = run_check(args.clock_dir, args.def_file, args.pending,
                                               os.path.join(args.work, "base_first.json"))
    if errors:
        print(output)
        raise SystemExit("base: the unchanged inputs do not read, so no case can be judged")
    base_pending = os.path.join(args.work, "pending")
    missed = sorted({key for (key, _), verdict in verdicts.items() if verdict.startswith("MISS")})
    with open(base_pending, "w") as handle:
        for key in missed:
            handle.write(f"{key} missed by the unchanged inputs\n")
    code, base_verdicts, errors, output = run_check(args.clock_dir, args.def_file, base_pending,
                                                    os.path.join(args.work, "base.json"))
    if code != 0:
        print(output)
        raise SystemExit("base: the check fails with every miss pending")
    print(f"base: passes with {len(missed)} keys pending ({', '.join(missed) or 'none'})", flush=True)

    cases = sorted(glob.glob(os.path.join(HERE, "targets_*.json")))
    if not cases:
        raise SystemExit("no target cases found")
    caught = 0
    for path in cases:
        with open(path) as handle:
            case = json.load(handle)
        case["path"] = path
        name, folder, clock_dir, layout, pending = prepare(case, args.work, args.clock_dir, args.def_file, base_pending)
        expect = case["expect"]
        if "error" in expect:
            print(f"case {name}: expecting ERROR with '{expect['error']}'", flush=True)
        else:
            print(f"case {name}: expecting MISS {expect['key']} {expect['item']}", flush=True)
        code, verdicts, errors, output = run_check(clock_dir, layout, pending, os.path.join(folder, "targets.json"))
        if "error" in expect:
            found = [line for line in errors if expect["error"] in line]
        else:
            wanted = (expect["key"], expect["item"])
            if base_verdicts.get(wanted) != "PASS":
                print(f"  MISSED: {wanted} does not pass on the unchanged inputs, so this case shows nothing")
                continue
            found = [line for line in output.splitlines()
                     if verdicts.get(wanted) == "MISS" and line.startswith("MISS ") and f" {wanted[0]} {wanted[1]}:" in line]
        if code == 1 and found:
            print(f"  caught: {found[0][:160]}")
            caught += 1
        else:
            print(f"  MISSED: exit {code}, errors {errors[:2]}")
        if code == 1 and found:
            shutil.rmtree(folder, ignore_errors=True)
    print(f"{caught} passed, {len(cases) - caught} failed")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
