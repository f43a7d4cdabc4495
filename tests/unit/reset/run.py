#!/usr/bin/env python3
"""Build and run the reset benches in Icarus; run from the repository root."""

import argparse
import os
import shutil
import subprocess
import sys

BENCHES = {
    "mac_stream": ["uls_sync.sv", "uls_reset_sync.sv", "uls_mac_if.sv"],
    "mac_crossing": ["uls_sync.sv", "uls_reset_sync.sv", "uls_mac_if.sv"],
    "regs_reset": ["uls_pkg.sv", "uls_reset_sync.sv", "uls_regs_window.sv", "uls_regs_events.sv", "uls_regs.sv"],
}


def run_bench(name, sources, rtl, out):
    image = os.path.join(out, name + ".vvp")
    build_log = os.path.join(out, name + "_build.log")
    run_log = os.path.join(out, name + "_run.log")
    files = [os.path.join(rtl, source) for source in sources]
    files.append(os.path.join("tests/unit/reset", name + "_tb.sv"))

    with open(build_log, "w", encoding="utf-8") as handle:
        built = subprocess.run(["iverilog", "-g2012", "-o", image] + files, stdout=handle,
                               stderr=subprocess.STDOUT, check=False)
    if built.returncode != 0:
        return False, [f"build failed, see {build_log}"]

    try:
        ran = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300, check=False)
    except subprocess.TimeoutExpired:
        return False, ["timed out after 300 s"]
    with open(run_log, "w", encoding="utf-8") as handle:
        handle.write(ran.stdout)
        handle.write(ran.stderr)

    lines = ran.stdout.splitlines()
    errors = [line for line in lines if line.startswith("BENCH ERROR")]
    summary = [line for line in lines if line.endswith("failed") or line.startswith(("idle:", "mid-packet:", "words ",
                                                                                       "table writes"))]
    passed = (ran.returncode == 0 and lines.count("BENCH PASS") == 1 and not errors
              and not any(line.startswith("BENCH FAIL") for line in lines))
    notes = summary + errors[:5]
    if not passed and not errors:
        notes.append(f"no BENCH PASS line, see {run_log}")
    return passed, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources")
    parser.add_argument("--out", default="build/reset", help="build folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]

    failures = 0
    for name, sources in BENCHES.items():
        if missing:
            passed, notes = False, ["missing " + " and ".join(missing)]
        else:
            passed, notes = run_bench(name, sources, arguments.rtl, arguments.out)
        for note in notes:
            print(f"  {note}")
        print(f"{'PASS' if passed else 'FAIL'} {name}")
        failures += not passed

    print(f"reset benches: {len(BENCHES) - failures} of {len(BENCHES)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
