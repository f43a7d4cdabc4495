#!/usr/bin/env python3
"""Summary of output_load_sweep.tcl logs: arrivals against the model tables by added load."""
import argparse
import re
import sys

# An earliest arrival below the early model means that hold at the chip reads better than it is,
# and a latest arrival above the late model that setup and the output budget do.
BELOW_LIMIT_PS = 0.5
ABOVE_LIMIT_PS = 0.5

pattern = re.compile(r"^arrival (\S+) (\S+) (\S+) (\S+) (rise|fall) ([0-9.]+): earliest ([-0-9.]+) "
                     r"latest ([-0-9.]+), early model ([-0-9.]+) late model ([-0-9.]+)$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("logs", nargs="+")
parser.add_argument("--loads", nargs="+", type=float, default=[],
                    help="added loads in fF that every log must have timed")
args = parser.parse_args()

status = 0
for path in args.logs:
    rows = []
    with open(path) as log:
        for line in log:
            match = pattern.match(line.strip())
            if match and match.group(2) == "reread":
                calculator, _, port, clock, transition, load, earliest, latest, early, late = match.groups()
                rows.append((port, clock, transition, float(load), float(earliest), float(latest),
                             float(early), float(late)))
    if not rows:
        print(f"OUTPUT_LOADS FAIL: no arrival lines with the SPEF read again in {path}")
        status = 1
        continue
    ports = {row[0] for row in rows}
    missing = sorted(set(args.loads) - {row[3] for row in rows})
    if missing:
        print(f"OUTPUT_LOADS FAIL: {path}: nothing timed at {' '.join(f'{load:g}' for load in missing)} fF")
        status = 1
    for load in sorted({row[3] for row in rows}):
        at_load = [row for row in rows if row[3] == load]
        timed = {row[0] for row in at_load}
        if timed != ports:
            print(f"OUTPUT_LOADS FAIL: {path}: {len(ports - timed)} outputs not timed at {load:g} fF")
            status = 1
        late_high = max(at_load, key=lambda row: row[5] - row[7])
        late_low = min(at_load, key=lambda row: row[5] - row[7])
        early_low = min(at_load, key=lambda row: row[4] - row[6])
        early_high = max(at_load, key=lambda row: row[4] - row[6])
        offset = max(at_load, key=lambda row: abs((row[6] - row[7]) - (row[4] - row[5])))
        below = sorted({row[0] for row in at_load if row[4] - row[6] < -BELOW_LIMIT_PS})
        above = sorted({row[0] for row in at_load if row[5] - row[7] > ABOVE_LIMIT_PS})
        print(f"{path}: {load:g} fF added, {len(timed)} outputs: "
              f"latest less late model {late_low[5] - late_low[7]:+.1f} to {late_high[5] - late_high[7]:+.1f} ps "
              f"({late_high[0]} {late_high[2]}), "
              f"earliest less early model {early_low[4] - early_low[6]:+.1f} ({early_low[0]} {early_low[2]}) "
              f"to {early_high[4] - early_high[6]:+.1f} ps, "
              f"early less late table off the timed spread by at most "
              f"{abs((offset[6] - offset[7]) - (offset[4] - offset[5])):.2f} ps ({offset[0]} {offset[2]}), "
              f"{len(below)} of {len(timed)} outputs with the earliest arrival more than {BELOW_LIMIT_PS} ps below "
              f"the early model{': ' + ' '.join(below[:6]) if below else ''}, "
              f"{len(above)} of {len(timed)} with the latest arrival more than {ABOVE_LIMIT_PS} ps above "
              f"the late model{': ' + ' '.join(above[:6]) if above else ''}")
        if below or above:
            status = 1
    print(f"{path}: {len(ports)} outputs timed")

print("OUTPUT_LOADS " + ("FAIL" if status else "PASS") + f": {len(args.logs)} logs")
sys.exit(status)
