#!/usr/bin/env python3
"""Summary of output_load_sweep.tcl logs: arrivals against the model tables by added load."""
import re
import sys

pattern = re.compile(r"^arrival (\S+) (\S+) (\S+) (\S+) (rise|fall) ([0-9.]+): earliest ([-0-9.]+) "
                     r"latest ([-0-9.]+), early model ([-0-9.]+) late model ([-0-9.]+)$")

status = 0
for path in sys.argv[1:]:
    rows = []
    with open(path) as log:
        for line in log:
            match = pattern.match(line.strip())
            if match and match.group(2) == "reread":
                calculator, _, port, clock, transition, load, earliest, latest, early, late = match.groups()
                rows.append((port, clock, transition, float(load), float(earliest), float(latest),
                             float(early), float(late)))
    if not rows:
        print(f"OUTPUT_LOADS FAIL: no arrival lines in {path}")
        status = 1
        continue
    ports = {row[0] for row in rows}
    for load in sorted({row[3] for row in rows}):
        at_load = [row for row in rows if row[3] == load]
        late_gap = max(at_load, key=lambda row: row[5] - row[7])
        early_gap = min(at_load, key=lambda row: row[4] - row[6])
        below = sorted({row[0] for row in at_load if row[4] - row[6] < -0.5})
        print(f"{path}: {load:g} fF added, {len({row[0] for row in at_load})} outputs: "
              f"latest less late model up to {late_gap[5] - late_gap[7]:+.1f} ps ({late_gap[0]} {late_gap[2]}), "
              f"earliest less early model at least {early_gap[4] - early_gap[6]:+.1f} ps "
              f"({early_gap[0]} {early_gap[2]}), {len(below)} outputs with the earliest arrival "
              f"more than 0.5 ps below the early model{': ' + ' '.join(below[:6]) if below else ''}")
    print(f"{path}: {len(ports)} outputs timed")
sys.exit(status)
