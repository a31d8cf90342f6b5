#!/usr/bin/env python3
"""Plant each fault of model_faults.tsv in a copy of the RTL and run the bench on it."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--rtl", required=True, help="the design's files, in order")
parser.add_argument("--bench", required=True)
parser.add_argument("--extra", default="", help="cell and macro models")
parser.add_argument("--out", required=True)
parser.add_argument("--period", default="0.4")
parser.add_argument("--root", required=True)
args = parser.parse_args()

# read the table, grouping the replacements of one fault
faults = {}
for number, line in enumerate(Path(args.table).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 6 or fields[1] not in ("caught", "missed"):
        sys.exit(f"plant_faults: {args.table}:{number}: unparsed line")
    name, expected, runs, file, text, replacement = fields
    entry = faults.setdefault(name, {"expected": expected, "runs": runs.split(","), "edits": []})
    entry["edits"].append((file, text, replacement))

rtl = [Path(path).resolve() for path in args.rtl.split()]
bench = Path(args.bench).resolve()
extra = [str(Path(path).resolve()) for path in args.extra.split()]
problems = 0

for name, fault in faults.items():
    folder = Path(args.out).resolve() / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    copies = []
    for path in rtl:
        shutil.copy(path, folder / "rtl" / path.name)
        copies.append(folder / "rtl" / path.name)

    # apply each edit exactly once
    applied = True
    for file, text, replacement in fault["edits"]:
        target = folder / "rtl" / file
        source = target.read_text()
        if source.count(text) != 1:
            print(f"faults: {name}: '{text}' found {source.count(text)} times in {file}, not once")
            applied = False
            break
        target.write_text(source.replace(text, replacement))
    if not applied:
        problems += 1
        continue

    # build the bench around the faulty copy
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", bench.stem, f"-I{bench.parent}", "--Mdir", "obj",
         "-o", "bench", *map(str, copies), *extra, str(bench)],
        cwd=folder, capture_output=True, text=True)
    if build.returncode != 0:
        print(f"faults: {name}: the bench did not build, see {folder}/build.log")
        (folder / "build.log").write_text(build.stdout + build.stderr)
        problems += 1
        continue

    # run; caught means that some run does not end in BENCH PASS
    verdicts = []
    for run in fault["runs"]:
        output = ""
        try:
            done = subprocess.run([str(folder / "obj" / "bench"), f"+test={run}", "+limit_us=100",
                                   f"+period_ns={args.period}"], cwd=args.root, capture_output=True,
                                  text=True, timeout=300)
            output = done.stdout
            lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
            passed = done.returncode == 0 and lines and lines[-1] == "BENCH PASS"
            first = next((line for line in lines if "FAIL" in line), "")
        except subprocess.TimeoutExpired:
            passed, first = False, "time-out"
        (folder / f"{run}.log").write_text(output)
        verdicts.append((run, passed, first))

    caught = any(not passed for _, passed, _ in verdicts)
    outcome = "caught" if caught else "missed"
    detail = "; ".join(f"{run} {'passes' if passed else 'fails: ' + first[:90]}" for run, passed, first in verdicts)
    matches = outcome == fault["expected"]
    print(f"faults: {name:24s} {outcome:7s} {'as listed' if matches else 'NOT AS LISTED'}  ({detail})")
    problems += not matches

print(f"faults: {len(faults) - problems} of {len(faults)} faults behave as listed")
sys.exit(1 if problems else 0)
