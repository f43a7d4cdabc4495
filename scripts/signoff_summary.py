#!/usr/bin/env python3
"""Summary of one sign-off run for the run records (reStructuredText on stdout).

Reads the report.json that `signoff run` writes into its output folder and prints the verdict,
each check's status with its failed or open items and its notes, and the worst setup and hold path per mode
and corner as the run reported them. It judges nothing: every status and figure is the sign-off
run's own. A report that lacks a field this summary prints stops it with an error.

    python3 scripts/signoff_summary.py build/signoff/nukus_uls/report.json
"""
import json
import sys


def fail(text):
    sys.exit(f"signoff_summary: {text}")


def item_text(check, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item["status"], item["text"]
    return None, None


def main():
    if len(sys.argv) != 2:
        fail("usage: signoff_summary.py REPORT.json")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    for key in ("verdict", "checks", "figures", "name", "version"):
        if key not in report:
            fail(f"report has no '{key}'")
    checks = report["checks"]
    print(f"Sign-off {report['version']} on {report['name']}: verdict {report['verdict']}")
    print()
    print(".. list-table:: Checks")
    print("   :header-rows: 1")
    print()
    print("   * - Check")
    print("     - Status")
    print("     - Items not passed")
    print("     - Notes")
    for name, check in checks.items():
        if "status" not in check:
            fail(f"check {name} has no status")
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        others = [f"{item['name']}: {item.get('text', '')}" for item in items
                  if item.get("status") not in ("pass", "na")]
        status = f"{check['status']} ({passed} of {len(items)} items passed)"
        print(f"   * - {name}")
        print(f"     - {status}")
        print(f"     - {'; '.join(others) if others else '-'}")
        notes = [str(note) for note in check.get("notes", [])]
        print(f"     - {'; '.join(notes) if notes else '-'}")
    if report.get("not_run"):
        print()
        print(f"Not run: {', '.join(report['not_run'])}")
    print()
    if "slack" not in checks:
        fail("report has no slack check")
    slack = checks["slack"]
    print(".. list-table:: Worst setup and hold by mode and corner")
    print("   :header-rows: 1")
    print()
    print("   * - Mode and corner")
    print("     - Setup (ns), path")
    print("     - Hold (ns), path")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            row = []
            for kind in ("setup", "hold"):
                status, text = item_text(slack, f"{kind}/{mode}/{corner}")
                if text is None:
                    fail(f"slack has no item {kind}/{mode}/{corner}")
                row.append(f"{text} ({status})")
            print(f"   * - {mode} {corner}")
            print(f"     - {row[0]}")
            print(f"     - {row[1]}")
    print()
    figures = report["figures"]
    wanted = ("synth_cells", "registers", "placed_cells", "cell_area_um2", "utilisation_pct",
              "die_area_um2", "setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct",
              "drc_violations", "router_violations", "wire_length_um")
    print("Figures::")
    print()
    for key in wanted:
        if key in figures:
            print(f"    {key} = {figures[key]}")
        else:
            print(f"    {key} = (not in this report)")


if __name__ == "__main__":
    main()
