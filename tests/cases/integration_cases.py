#!/usr/bin/env python3
"""Runs the integration figures on each bad case and expects it to fail with the named message"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = os.path.join(HERE, "..", "..", "scripts", "integration_figures.py")


def link_tree(source, target):
    """Links every file of a folder into a new one, so that a case can spoil its own copy"""
    for root, _, files in os.walk(source):
        relative = os.path.relpath(root, source)
        if relative.split(os.sep)[0] in ("bad", "gds_work", "logs", "gds_cases"):
            continue
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            os.symlink(os.path.abspath(os.path.join(root, name)), os.path.join(target, relative, name))


def own_copy(path):
    """Replaces a link by a copy of the file that it points to"""
    if os.path.islink(path):
        source = os.path.realpath(path)
        os.remove(path)
        shutil.copyfile(source, path)


def spoil(folder, edit, case):
    path = os.path.join(folder, edit["file"])
    if not os.path.exists(path):
        raise SystemExit(f"{case}: no file {edit['file']} to spoil")
    if edit["op"] == "delete":
        os.remove(path)
        return
    own_copy(path)
    with open(path) as handle:
        text = handle.read()
    if edit["op"] == "truncate":
        text = text[:int(len(text) * edit["fraction"])]
    elif edit["op"] == "replace":
        text, count = re.subn(edit["find"], edit["replace"], text, count=edit.get("count", 1), flags=re.M)
        if count == 0:
            raise SystemExit(f"{case}: pattern {edit['find']} matches nothing in {edit['file']}")
    elif edit["op"] == "json_delete":
        data = json.loads(text)
        inner = data
        for key in edit["keys"][:-1]:
            inner = inner[key]
        if edit["keys"][-1] not in inner:
            raise SystemExit(f"{case}: {edit['file']} has no {'/'.join(edit['keys'])}")
        del inner[edit["keys"][-1]]
        text = json.dumps(data, indent=2)
    else:
        raise SystemExit(f"{case}: edit {edit['op']} not understood")
    with open(path, "w") as handle:
        handle.write(text)


def command(part, inputs, out):
    if part == "layout":
        return [sys.executable, GENERATOR, "layout", "--views", inputs["views"], "--chains", inputs["chains"],
                "--bumps", inputs["bumps"], "--layout", inputs["layout"], "--views-run", inputs["views_run"],
                "--out", out]
    return [sys.executable, GENERATOR, "signoff", "--report", inputs["report"], "--limits", inputs["limits"],
            "--layout", inputs["layout"], "--run", inputs["run"], "--out", out]


def run(part, inputs, out):
    result = subprocess.run(command(part, inputs, out), capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("integration-figures: FAIL ")]
    return result.returncode, failures, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--report", required=True, help="folder of a sign-off run's report.json")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--layout", default="route_case", help="layout that the views' constraints name")
    parser.add_argument("--parts", nargs="+", default=["layout", "signoff"], choices=["layout", "signoff"])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    base = {"views": args.views, "chains": args.chains, "bumps": args.bumps, "report": args.report,
            "limits": args.limits, "layout": args.layout, "views_run": "views_case", "run": "full_case"}

    # Require the unchanged inputs to pass, so that each failure below is the spoiled file's
    for part in args.parts:
        print(f"base: {part} figures on the unchanged inputs", flush=True)
        code, failures, output = run(part, base, os.path.join(args.work, f"base_{part}"))
        if code != 0:
            print(output)
            raise SystemExit(f"base: the {part} figures fail on the unchanged inputs, so no case can be judged")

    cases = sorted(glob.glob(os.path.join(HERE, "integration_*.json")))
    if not cases:
        raise SystemExit("no integration cases found")
    caught = judged = 0
    for path in cases:
        name = os.path.splitext(os.path.basename(path))[0]
        with open(path) as handle:
            case = json.load(handle)
        if case["part"] not in args.parts:
            print(f"case {name}: not run, the {case['part']} part is left out")
            continue
        judged += 1
        folder = os.path.join(args.work, name)
        inputs = dict(base)
        for key in ("views", "chains", "bumps", "report", "limits"):
            source = base[key]
            target = os.path.join(folder, key)
            if os.path.isdir(source):
                link_tree(source, target)
            else:
                os.makedirs(target)
                target = os.path.join(target, os.path.basename(source))
                os.symlink(os.path.abspath(source), target)
            inputs[key] = target
        for edit in case["edits"]:
            target = inputs[edit["input"]]
            spoil(target if os.path.isdir(target) else os.path.dirname(target), edit, name)
        out = os.path.join(folder, "out")
        print(f"case {name}: {case['comment']}, expecting FAIL with '{case['expect']}'", flush=True)
        code, failures, output = run(case["part"], inputs, out)
        found = [line for line in failures if case["expect"] in line]
        written = os.listdir(out) if os.path.isdir(out) else []
        if code == 1 and found and not written:
            print(f"  caught: {found[0][:200]}")
            caught += 1
            shutil.rmtree(folder, ignore_errors=True)
        else:
            print(f"  MISSED: exit {code}, {len(written)} files written, {failures[:2] or output[-300:]}")
    print(f"{caught} passed, {judged - caught} failed")
    return 0 if judged and caught == judged else 1


if __name__ == "__main__":
    sys.exit(main())
