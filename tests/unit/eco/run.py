#!/usr/bin/env python3
"""Unit test of split_slow_nets in flow/eco.tcl on synthetic placed nets."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE_SCRIPT = Path(__file__).resolve().parent / "split_case.tcl"
CASES = ["even_144", "even_41", "even_40", "scatter_300", "uneven_108"]

# Trunk buffers expected of each case, one for every group buffer whose input reads over the
# limit after the first level. A case that is not listed must get none.
TRUNKS = {"scatter_300": 7}

# Cases that break the run record's claims with the present eco.tcl, with the failures that are
# expected of each. They still fail the test. Any other failure of a listed case counts as
# unexpected, and a listed case that passes fails the test too, so that the list is kept true.
LISTED_MISSES = {}


def listed(result):
    if result["case"] not in LISTED_MISSES or not result["failures"]:
        return False
    patterns = LISTED_MISSES[result["case"]][1]
    return all(any(re.fullmatch(pattern, text) for pattern in patterns)
               for text in result["failures"])


CASE_LINE = re.compile(r"^SPLIT_CASE (\S+) (PASS|FAIL) (.*)$", re.M)
FAIL_LINE = re.compile(r"^SPLIT_FAIL (\S+) (.*)$", re.M)


def run_case(case, args):
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"),
               FLOW_HOME=args.flow_home, ULS_SPLIT_CASE=case,
               ULS_SPLIT_ECO=str(args.eco), ULS_SPLIT_GROUP=str(args.group_size),
               ULS_SPLIT_NEAR=str(args.near), ULS_SPLIT_WORK=str(args.work),
               ULS_SPLIT_TRUNKS=str(TRUNKS.get(case, 0)),
               ULS_SPLIT_RC=str(ROOT / "flow/set_rc.tcl"))
    log = args.work / f"{case}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(CASE_SCRIPT)]
    start = time.monotonic()
    try:
        done = subprocess.run(command, env=env, cwd=ROOT, stdin=subprocess.DEVNULL,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=600)
        text = done.stdout
        status = done.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        text = f"{error}\n"
        status = -1
    log.write_text(text)
    result = {"case": case, "log": log, "seconds": time.monotonic() - start, "failures": []}

    match = CASE_LINE.search(text)
    if status != 0 or not match or match.group(1) != case:
        result["failures"].append(f"session ended with status {status} and no result line ({log})")
        return result
    words = match.group(3).split()
    figures = dict(zip(words[0::2], words[1::2]))
    result.update(figures)
    result["failures"] += [line for name, line in FAIL_LINE.findall(text) if name == case]
    if match.group(2) == "FAIL" and not result["failures"]:
        result["failures"].append("case failed without a reason")

    # The proc's own message, which the session cannot capture itself
    count = int(figures["loads"])
    groups = math.ceil(count / 40)
    if groups < 2:
        message = f"[WARNING FLW-0955] wide_net: {count} loads over the slew limit, left to repair_design"
    else:
        message = f"[INFO FLW-0956] wide_net: {count} loads split over {groups} buffers"
    if message not in text:
        result["failures"].append(f"no line '{message}' in the log")
    trunks = TRUNKS.get(case, 0)
    note = (f"[INFO FLW-0972] wide_net: {trunks} group buffers over the slew limit, "
            "each driven through a trunk buffer")
    if trunks and note not in text:
        result["failures"].append(f"no line '{note}' in the log")
    if not trunks and "FLW-0972" in text:
        result["failures"].append("a line FLW-0972 in the log where no trunk buffer is expected")
    if "FLW-0973" in text:
        result["failures"].append("the proc warns of pins over the slew limit (FLW-0973)")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", type=Path, default=ROOT / "flow/eco.tcl",
                        help="script whose procs are tested")
    parser.add_argument("--group-size", type=int, default=40,
                        help="largest group the checker accepts")
    parser.add_argument("--near", type=float, default=2.0,
                        help="largest distance in um from a buffer to its group's centre")
    parser.add_argument("--cases", nargs="+", default=CASES, choices=CASES)
    parser.add_argument("--work", type=Path, default=ROOT / "build/eco_split")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    args.work = Path(os.path.abspath(args.work))
    args.work.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, args), args.cases))

    # Table
    columns = [("case", "case"), ("loads", "loads"), ("buffers", "buffers"),
               ("trunks", "trunks"), ("largest", "largest group"),
               ("over_before", "over before"), ("worst_before", "worst before ps"),
               ("over_after", "over after"), ("others_after", "others over"),
               ("worst_after", "worst after ps"), ("worst_buffer", "worst buffer input ps"),
               ("farthest", "buffer offset um")]
    rows = [[heading for key, heading in columns] + ["result"]]
    for result in results:
        if not result["failures"]:
            verdict = "PASS"
        elif listed(result):
            verdict = "FAIL (listed miss)"
        else:
            verdict = "FAIL"
        rows.append([result.get(key, "-") for key, heading in columns] + [verdict])
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for result in results:
        for text in result["failures"]:
            print(f"  {result['case']}: {text}")

    # Verdict
    misses = [r["case"] for r in results if listed(r)]
    unexpected = [r["case"] for r in results if r["failures"] and not listed(r)]
    cleared = [r["case"] for r in results if not r["failures"] and r["case"] in LISTED_MISSES]
    passed = len(results) - len(misses) - len(unexpected)
    summary = f"{passed} of {len(results)} cases pass, {time.monotonic() - start:.0f} s"
    if unexpected or cleared:
        notes = []
        if unexpected:
            notes.append(f"unexpected failure in {', '.join(unexpected)}")
        if cleared:
            notes.append(f"listed miss now passes in {', '.join(cleared)} (take it off the list)")
        print(f"ECO_SPLIT FAIL: {'; '.join(notes)}; {summary}")
        return 2
    if misses:
        notes = "; ".join(f"{case}: {LISTED_MISSES[case][0]}" for case in misses)
        print(f"ECO_SPLIT FAIL: the split breaks the run record's claims in {len(misses)} listed "
              f"cases ({notes}); {summary}")
        return 1
    print(f"ECO_SPLIT PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
