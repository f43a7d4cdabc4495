#!/usr/bin/env python3
"""Least transform slack of every bench run, measured on the RTL under the top-level bench."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

FLOOR_RUN = "eight_ltfs"
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 120


def fail(message):
    print(f"TRANSFORM_SLACK FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl", help="RTL folder (default rtl)")
parser.add_argument("--out", default="build/checks/slack")
parser.add_argument("--floor", type=int, help="least slack of eight_ltfs in cycles (default from the model)")
args = parser.parse_args()

# Floor from the set hand-off model
# eight_ltfs sends an EHT TB PPDU with eight 1x LTFs and 1.6 us GI. The model's sequence has six
# data symbols and the run fewer, which can only lower the model's least slack, never raise it.
if args.floor is not None:
    floor = args.floor
    floor_source = "given"
else:
    try:
        sys.path.insert(0, "model")
        from uls_model import fft, schedule
        fields = schedule.field_sequence("EHT", 8, "1x", 1.6)
        transform = {size: schedule.transform_cycles(size) for size in fft.SIZES}
        floor = min(schedule.hand_off(fields, transform)[1:])
    except Exception as error:
        fail(f"cannot compute the floor from the set hand-off model ({error})")
    floor_source = "set hand-off model"

# Bench and sources
try:
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    bench_top = bench["top"]
    bench_files = [Path(name) for name in bench["files"]]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    fail(f"cannot read the bench from design.json ({error})")
if f"+test={FLOOR_RUN}" not in runs:
    fail(f"no {FLOOR_RUN} run in design.json")

rtl = Path(args.rtl)
package = rtl / "uls_pkg.sv"
sources = [package]
sources += sorted(path for path in rtl.glob("*.sv") if path != package)
sources += sorted((rtl / "gen").glob("*.sv"))
sources += [Path("sim/fakeram7_256x32.sv"), Path("sim/fakeram7_128x64.sv"),
            Path("tests/common/ICGx1_ASAP7_75t_R.sv"),
            Path("tests/slack/transform_slack_probe.sv"), Path("tests/slack/transform_slack_bind.sv")]
sources += bench_files
missing = [str(path) for path in sources if not path.is_file()]
missing += [str(rtl / name) for name in ("uls_ifft.sv", "uls_output.sv") if not (rtl / name).is_file()]
if missing:
    fail(f"missing source {', '.join(missing)}")
if shutil.which("verilator") is None:
    fail("verilator not found")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
binary = out / "obj" / "slack_sim"
binary.unlink(missing_ok=True)

# Build
build_log = out / "build.log"
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", bench_top, "--timescale", "1ns/1ps", "-j", "2",
           "--Mdir", str(out / "obj"), "-o", "slack_sim"] + [str(path) for path in sources]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
except subprocess.TimeoutExpired:
    fail(f"verilator build timed out after {BUILD_TIMEOUT_S} s")
build_log.write_text(result.stdout + result.stderr)
if result.returncode != 0 or not binary.is_file():
    fail(f"verilator build failed (exit {result.returncode}), see {build_log}")

# Runs
pattern = re.compile(r"TRANSFORM_SLACK transforms=(\d+) sets=(\d+) unmatched=(\d+) least=(?:(-?\d+) at_ns=[\d.]+|none)")
measured = {}
problems = []
bench_failures = []
for entry in runs:
    name = entry.removeprefix("+test=").replace("+", "").replace(" ", ",")
    run_log = out / f"{name}.log"
    command = [str(binary)] + entry.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"run {name} timed out after {RUN_TIMEOUT_S} s")
    text = result.stdout + result.stderr
    run_log.write_text(text)
    lines = text.splitlines()
    figures = [pattern.fullmatch(line) for line in lines if line.startswith("TRANSFORM_SLACK")]
    if len(figures) != 1 or figures[0] is None:
        fail(f"run {name}: no single parsable TRANSFORM_SLACK line, see {run_log}")
    if result.returncode != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        bench_failures.append(name)

    transforms, sets, unmatched = (int(value) for value in figures[0].groups()[:3])
    status = "no set measured"
    if sets:
        measured[name] = int(figures[0].group(4))
        status = f"least {measured[name]} cycles over {sets} sets"
    elif transforms:
        problems.append(f"{name}: {transforms} transforms and no set measured")
    if unmatched:
        problems.append(f"{name}: {unmatched} sets read without being seen done")
        status += f", {unmatched} read without being seen done"
    print(f"  {name}: {status}, {transforms} transforms")

# Verdict
if FLOOR_RUN not in measured:
    fail(f"{FLOOR_RUN} measured no slack ({'; '.join(problems) or 'no transform'})")
others = [value for name, value in measured.items() if name != FLOOR_RUN]
figure = f"{FLOOR_RUN} {measured[FLOOR_RUN]} cycles (floor {floor}, {floor_source})"
if others:
    figure += f", other runs {min(others)} to {max(others)} cycles"
figure += f", {len(measured)} of {len(runs)} runs measured"
if measured[FLOOR_RUN] < floor:
    problems.append(f"{FLOOR_RUN} {measured[FLOOR_RUN]} cycles under its floor {floor}")
if bench_failures:
    problems.append(f"bench failed in {len(bench_failures)} of {len(runs)} runs ({', '.join(bench_failures)})")
if problems:
    fail(f"{'; '.join(problems)} ({figure})")
print(f"TRANSFORM_SLACK PASS: {figure}")
