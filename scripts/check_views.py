#!/usr/bin/env python3
"""Hand-off views against the final database: LEF abstract, delivered SDCs and Liberty models."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
CLOCK_PINS = ["clk_core", "clk_cfg", "clk_mac", "clk_tx"]
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational")
TOLERANCE_PS = 0.5
SESSION_SECONDS = 1800
SIDE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Port sides of the pin plan
SIDES = [
    (re.compile(r"mac_.*|clk_mac|rst_mac_n"), "west"),
    (re.compile(r"cfg_.*|clk_core|clk_cfg|rst_core_n|rst_cfg_n"), "north"),
    (re.compile(r"tx_.*|clk_tx|rst_tx_n"), "east"),
    (re.compile(r"scan_.*"), "south"),
]

# Ports whose timing is compared, with the clock of their interface
MODEL_INPUTS = [
    ("mac_tdata[0]", "clk_mac"), ("mac_tdata[63]", "clk_mac"), ("mac_tvalid", "clk_mac"),
    ("mac_req_ready", "clk_mac"), ("cfg_awaddr[2]", "clk_cfg"), ("cfg_wdata[31]", "clk_cfg"),
    ("cfg_rready", "clk_cfg"), ("tx_sample_count[0]", "clk_tx"), ("tx_sample_count[31]", "clk_tx"),
    ("scan_in[0]", "clk_core"), ("scan_in[15]", "clk_core"),
]
MODEL_OUTPUTS = [
    ("mac_tready", "clk_mac"), ("mac_req_valid", "clk_mac"), ("mac_status[0]", "clk_mac"),
    ("cfg_rdata[0]", "clk_cfg"), ("cfg_irq", "clk_cfg"), ("cfg_bvalid", "clk_cfg"),
    ("tx_i[0]", "clk_tx"), ("tx_q[11]", "clk_tx"), ("tx_valid", "clk_tx"),
    ("scan_out[0]", "clk_core"), ("scan_out[15]", "clk_core"),
]
MODEL_RESET_ARCS = [("cfg_awready", "rst_cfg_n"), ("mac_tready", "rst_mac_n"), ("tx_valid", "rst_tx_n")]
SLACK_PORTS = {
    "func": ["mac_tvalid", "mac_tready", "cfg_awaddr[2]", "cfg_rdata[0]", "tx_sample_count[0]",
             "tx_i[0]", "scan_in[0]", "scan_out[0]", "rst_core_n", "rst_mac_n"],
    "shift": ["scan_in[0]", "scan_in[15]", "scan_out[0]", "scan_out[15]", "mac_tvalid",
              "cfg_rdata[0]", "tx_i[0]"],
}

problems = []


def fail(message):
    print(f"CHECK_VIEWS FAIL: {message}")
    sys.exit(1)


def problem(message):
    problems.append(message)
    print(f"  mismatch: {message}")


# Sessions

def run_session(args, name, session, tool, extra=None):
    rows = args.out / name
    log = args.out / f"{name}.log"
    env = dict(os.environ, ULS_CHECK_SESSION=session, ULS_CHECK_ROWS=str(rows),
               ULS_CHECK_VIEWS=str(args.views), ULS_CHECK_ODB=str(args.odb),
               FLOW_HOME=args.flow_home, **(extra or {}))
    rows.unlink(missing_ok=True)
    if tool == "openroad":
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/check_views.tcl"]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/check_views.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=env, stdin=subprocess.DEVNULL, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except FileNotFoundError:
        return None, f"{tool} is not installed"
    except subprocess.TimeoutExpired:
        return None, f"session {session} timed out, see {log}"
    lines = rows.read_text().splitlines() if rows.exists() else []
    if result.returncode != 0 or not lines or lines[-1] != "DONE":
        return None, f"session {session} failed (exit {result.returncode}), see {log}"
    return [line.split("\t") for line in lines[:-1]], None


# Liberty groups, attributes and tables

def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!]+|[(){}:;,]', text.replace("\\\n", " "))
    position = 0

    def group(name, arguments):
        nonlocal position
        node = {"name": name, "args": arguments, "attrs": {}, "groups": []}
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attrs"][key] = tokens[position + 1].strip('"')
                # OpenSTA writes the cell's area without the semicolon.
                position += 3 if tokens[position + 2] == ";" else 2
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]!r} after {key} in {path}")
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                node["groups"].append(group(key, values))
                position += 1
            else:
                node["attrs"][key] = values
                position += 1
        return node

    try:
        if tokens[:2] != ["library", "("]:
            raise ValueError(f"{path} does not start with a library group")
        position = tokens.index("{") + 1
        return group("library", tokens[2:3])
    except (IndexError, ValueError) as error:
        fail(f"unreadable Liberty {path}: {error}")


def pins_of(node, found=None):
    found = {} if found is None else found
    for child in node["groups"]:
        if child["name"] == "pin":
            found[child["args"][0]] = child
        pins_of(child, found)
    return found


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_value(table, load):
    """A delay table at one load, extrapolated outside its axis as the timer does."""
    values = numbers(table["attrs"]["values"][0])
    if "index_1" not in table["attrs"]:
        return values[0]
    axis = numbers(table["attrs"]["index_1"][0])
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    slope = (values[index + 1] - values[index]) / (axis[index + 1] - axis[index])
    return values[index] + slope * (load - axis[index])


def arcs(pin, timing_type, related=None):
    return [timing for timing in pin["groups"] if timing["name"] == "timing"
            and timing["attrs"].get("timing_type") == timing_type
            and (related is None or timing["attrs"].get("related_pin") == related)]


def table(timing, name):
    for child in timing["groups"]:
        if child["name"] == name:
            return child
    return None


# LEF abstract

def side_of(name):
    for pattern, side in SIDES:
        if pattern.fullmatch(name):
            return side
    return None


def inside(shape, box):
    return (box[0] - 1e-4 <= shape[0] and box[1] - 1e-4 <= shape[1]
            and shape[2] <= box[2] + 1e-4 and shape[3] <= box[3] + 1e-4)


def check_lef(args, rows):
    before = len(problems)
    header = (args.views / "nukus_uls.lef").read_text().split("\n", 1)[0]
    if not header.startswith("# Generated by flow/views.tcl"):
        problem("the LEF has no generator header line")
    width, height = (float(value) for value in next(row[1:] for row in rows if row[0] == "SIZE"))
    pins = {row[1]: (row[2], row[3]) for row in rows if row[0] == "PIN"}
    ports = {row[1]: (row[2], row[3]) for row in rows if row[0] == "PORT"}
    boxes = defaultdict(list)
    for row in rows:
        if row[0] == "PINBOX":
            boxes[row[1]].append((row[2], *map(float, row[3:7])))

    for name in sorted(set(ports) ^ set(pins)):
        problem(f"{name} is a port of the database but no pin of the LEF" if name in ports
                else f"{name} is a pin of the LEF but no port of the database")
    for name in sorted(set(ports) & set(pins)):
        if ports[name] != pins[name]:
            problem(f"{name} is {ports[name]} in the database and {pins[name]} in the LEF")

    # Signal pins on their edges and layers
    sides = defaultdict(int)
    for name in sorted(pins):
        if name in ("VDD", "VSS"):
            continue
        side = side_of(name)
        if side is None:
            problem(f"{name} has no side in the pin plan")
            continue
        if not boxes[name]:
            problem(f"{name} has no shape")
        for layer, x1, y1, x2, y2 in boxes[name]:
            edge = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}[side]
            if layer != SIDE_LAYER[side] or abs(edge) > 1e-3:
                problem(f"{name} lies on {layer} at ({x1}, {y1}, {x2}, {y2}), not on the {side} edge "
                        f"on {SIDE_LAYER[side]}")
        sides[side] += 1

    # Supply pins on M8 and M9, covering every supply shape there
    supply_layers = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(name, ("", ""))[1] != use:
            problem(f"{name} is no {use} pin")
        counts = defaultdict(int)
        for layer, *_ in boxes[name]:
            counts[layer] += 1
        if sorted(counts) != ["M8", "M9"]:
            problem(f"{name} has shapes on {sorted(counts)}, not on M8 and M9 alone")
        supply_layers[name] = counts
    columns = defaultdict(list)
    for name in ("VDD", "VSS"):
        for layer, *box in boxes[name]:
            for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
                columns[name, layer, column].append(box)
    uncovered = 0
    shapes = 0
    for row in rows:
        if row[0] != "METAL":
            continue
        shapes += 1
        name, layer, shape = row[1], row[2], tuple(map(float, row[3:7]))
        if not any(inside(shape, box) for box in columns[name, layer, int(shape[0] // 10)]):
            uncovered += 1
            if uncovered <= 5:
                problem(f"{name} metal on {layer} at {shape} lies outside every pin shape of {name}")
    for (name, layer, column), vdd_boxes in list(columns.items()):
        if name != "VDD":
            continue
        for first in vdd_boxes:
            for second in columns["VSS", layer, column]:
                if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                    problem(f"VDD and VSS pin shapes overlap on {layer} at {first}")

    # Obstructions
    obstructions = sorted((row[1], *map(float, row[2:6])) for row in rows if row[0] == "OBS")
    expected = sorted((layer, 0.0, 0.0, width, height) for layer in OBSTRUCTED)
    if obstructions != expected:
        problem(f"obstructions are {[row[0] for row in obstructions]}, not the whole die on M1 to M7")

    verdict = "pass" if len(problems) == before else "fail"
    print(f"  LEF: {verdict}, {width} x {height} um, signal pins west {sides['west']} (M4), east {sides['east']} (M4), "
          f"north {sides['north']} (M5), south {sides['south']} (M5); VDD {supply_layers['VDD']['M8']} shapes "
          f"on M8 and {supply_layers['VDD']['M9']} on M9, VSS {supply_layers['VSS']['M8']} and "
          f"{supply_layers['VSS']['M9']}; {shapes} supply shapes on M8 and M9 checked, {uncovered} uncovered; "
          f"obstructions on {', '.join(row[0] for row in obstructions)}")


# Delivered SDCs

def sdc_statements(path):
    text = path.read_text().replace("\\\n", " ")
    return sorted(re.sub(r"\s+", " ", line).strip() for line in text.splitlines()
                  if line.strip() and not line.startswith("#"))


def check_sdc(args, mode, corner, project, delivered):
    before = len(problems)
    path = args.views / f"nukus_uls_{mode}_{corner}.sdc"
    text = path.read_text()
    if not text.startswith("# Generated by flow/views.tcl"):
        problem(f"{path.name} has no generator header line")
    for word in ("source", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival"):
        if re.search(rf"^[^#]*{re.escape(word)}", text, flags=re.M):
            problem(f"{path.name} still uses {word}")

    log = (args.out / f"delivered_{mode}_{corner}.log").read_text()
    if "SDC_END" not in log:
        problem(f"{path.name}: OpenSTA did not finish reading it")
    for line in log.splitlines():
        if re.search(r"warning|error", line, flags=re.I):
            problem(f"{path.name} on the final netlist: {line.strip()}")

    base = args.out
    if (base / f"project_{mode}_{corner}.clocks").read_text() != (base / f"delivered_{mode}_{corner}.clocks").read_text():
        problem(f"{path.name}: the clocks differ from the project's SDC")
    project_sdc = sdc_statements(base / f"project_{mode}_{corner}.sdc")
    delivered_sdc = sdc_statements(base / f"delivered_{mode}_{corner}.sdc")
    if project_sdc != delivered_sdc:
        extra = sorted(set(delivered_sdc) - set(project_sdc))
        missing = sorted(set(project_sdc) - set(delivered_sdc))
        problem(f"{path.name}: constraints as read differ from the project's SDC "
                f"({len(missing)} statements missing, e.g. {missing[:1]}, {len(extra)} added, e.g. {extra[:1]})")
    slacks = {}
    for rows, source in ((project, "project"), (delivered, "delivered")):
        for row in rows:
            if row[0] == "MISSING":
                problem(f"{path.name}: no port {row[1]} in the {source} session")
            if row[0] == "SLACK":
                slacks.setdefault((row[1], row[2]), {})[source] = row[3]
    worst = 0.0
    compared = 0
    for (port, side), values in sorted(slacks.items()):
        first, second = values.get("project"), values.get("delivered")
        if first == "none" and second == "none":
            continue
        compared += 1
        if first in (None, "none") or second in (None, "none"):
            problem(f"{path.name}: {side} path of {port} is timed in one session only ({first}, {second})")
            continue
        difference = abs(float(first) - float(second))
        worst = max(worst, difference)
        if difference > 0.01:
            problem(f"{path.name}: {side} slack of {port} is {second} ps, against {first} ps with the project's SDC")
    verdict = "agree with" if len(problems) == before else "differ from"
    print(f"  SDC {mode} {corner}: {len(delivered_sdc)} constraints as read and {compared} port slacks "
          f"(largest difference {worst:.3f} ps) {verdict} the project's SDC")


# Liberty models

def model_header(path):
    if not path.read_text().startswith("/* Generated by flow/views.tcl"):
        problem(f"{path.name} has no generator header line")


def check_shift_model(args, corner):
    before = len(problems)
    model_header(args.views / f"nukus_uls_shift_{corner}.lib")
    library = parse_liberty(args.views / f"nukus_uls_shift_{corner}.lib")
    pins = pins_of(library)
    related = {}
    for clock in CLOCK_PINS:
        pin = pins.get(clock)
        if pin is None or pin["attrs"].get("clock") != "true":
            problem(f"shift {corner}: {clock} is no clock pin")
            continue
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if not arcs(pin, kind):
                problem(f"shift {corner}: {clock} has no {kind}")
        found = set()
        for name, other in pins.items():
            for timing in other["groups"]:
                if timing["name"] == "timing" and timing["attrs"].get("related_pin") == clock:
                    values = tuple(tuple(entry["attrs"].get("values", [""])) for entry in timing["groups"])
                    found.add((name, timing["attrs"].get("timing_type"), values))
        if not any(kind == "setup_rising" for _, kind, _ in found):
            problem(f"shift {corner}: no input is timed against {clock}")
        related[clock] = found
    counts = {clock: len(found) for clock, found in related.items()}
    if len(set(map(frozenset, related.values()))) > 1:
        problem(f"shift {corner}: the four clock pins carry different arcs ({counts})")
    verdict = "pass" if len(problems) == before else "fail"
    print(f"  Liberty shift {corner}: {verdict}, clock pins {', '.join(related)} with "
          f"{', '.join(str(count) for count in counts.values())} arcs")


def check_func_model(args, corner, rows):
    before = len(problems)
    model_header(args.views / f"nukus_uls_func_{corner}.lib")
    library = parse_liberty(args.views / f"nukus_uls_func_{corner}.lib")
    pins = pins_of(library)
    worst = 0.0
    compared = 0

    def compare(what, model, session):
        nonlocal worst, compared
        compared += 1
        difference = abs(model - session)
        worst = max(worst, difference)
        if difference > TOLERANCE_PS:
            problem(f"func {corner}: {what} is {model:.2f} ps in the model and {session:.2f} ps in the session")

    # Clock insertion, rise and fall
    for clock in CLOCK_PINS:
        report = (args.out / f"model_{corner}.{clock}").read_text()
        latencies = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", report, flags=re.M)
        pin = pins.get(clock)
        if len(latencies) != 2 or pin is None:
            problem(f"func {corner}: no insertion of {clock} in the model or the session")
            continue
        for edge, (early, late) in zip(("cell_rise", "cell_fall"), latencies):
            for kind, session in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
                found = [timing for timing in arcs(pin, kind)
                         if timing["attrs"].get("timing_sense") == "positive_unate"]
                if not found or table(found[0], edge) is None:
                    problem(f"func {corner}: {clock} has no {kind} {edge}")
                    continue
                compare(f"{clock} {kind} {edge}", table_value(table(found[0], edge), 0.0), float(session))

    # Setup and hold at the inputs, clock to output at the outputs
    for row in rows:
        if row[0] == "INPUT":
            name, clock, edge, side, session = row[1:]
            kind = "setup_rising" if side == "max" else "hold_rising"
            found = arcs(pins.get(name, {"groups": []}), kind, clock)
            if session == "none" or not found:
                problem(f"func {corner}: {kind} of {name} against {clock} is in {'the model' if found else 'no model'}"
                        f" and {'no session' if session == 'none' else 'the session'}")
                continue
            compare(f"{kind} {edge} of {name}", table_value(table(found[0], f"{edge}_constraint"), 0.0), float(session))
        if row[0] in ("OUTPUT", "RESET"):
            name, start, edge, session = row[1:5]
            pin = pins.get(name, {"groups": [], "attrs": {}})
            found = arcs(pin, "rising_edge" if row[0] == "OUTPUT" else "combinational", start)
            if session == "none" or not found:
                problem(f"func {corner}: the arc from {start} to {name} is missing")
                continue
            load = float(pin["attrs"]["capacitance"])
            compare(f"{start} to {name} {edge}", table_value(table(found[0], f"cell_{edge}"), load), float(session))
    verdict = "pass" if len(problems) == before else "fail"
    print(f"  Liberty func {corner}: {verdict}, {compared} figures against a timing session, largest "
          f"difference {worst:.3f} ps")


def group_key(node):
    return (node["name"], tuple(node["args"]), node["attrs"].get("related_pin"),
            node["attrs"].get("timing_type"), node["attrs"].get("timing_sense"))


def check_early_model(args, mode, corner, rows):
    before = len(problems)
    name = f"{mode} {corner} early"
    model_header(args.views / f"nukus_uls_{mode}_{corner}_early.lib")
    late = parse_liberty(args.views / f"nukus_uls_{mode}_{corner}.lib")
    early = parse_liberty(args.views / f"nukus_uls_{mode}_{corner}_early.lib")
    counts = {"tables": 0, "moved": 0}
    largest = 0.0

    def compare_groups(first, second, path, delay_arc):
        nonlocal largest
        if first["attrs"].keys() != second["attrs"].keys():
            problem(f"{name}: {path} has the attributes {sorted(second['attrs'])}, not {sorted(first['attrs'])}")
        delay_table = delay_arc and first["name"] in ("cell_rise", "cell_fall")
        for key, value in first["attrs"].items():
            other = second["attrs"].get(key)
            if key == "values" and delay_table and other is not None:
                counts["tables"] += 1
                late_values, early_values = numbers(value[0]), numbers(other[0])
                if len(late_values) != len(early_values):
                    problem(f"{name}: {path} has {len(early_values)} values, not {len(late_values)}")
                    continue
                raised = [(a, b) for a, b in zip(late_values, early_values) if b > a + 1e-6]
                if raised:
                    problem(f"{name}: {path} is above the late model ({raised[0][1]} against {raised[0][0]} ps)")
                lowered = max(a - b for a, b in zip(late_values, early_values))
                counts["moved"] += lowered > 1e-6
                largest = max(largest, lowered)
            elif other != value:
                problem(f"{name}: {path} {key} is {other}, not {value} as in the late model")
        children = defaultdict(list)
        for child in second["groups"]:
            children[group_key(child)].append(child)
        for child in first["groups"]:
            key = group_key(child)
            label = f"{path}/{child['name']}({','.join(child['args'])})"
            if child["name"] == "timing":
                label += f"[{child['attrs'].get('related_pin', '')} {child['attrs'].get('timing_type')}]"
            if not children[key]:
                problem(f"{name}: {label} is missing")
                continue
            compare_groups(child, children[key].pop(0), label,
                           delay_arc or child["attrs"].get("timing_type") in DELAY_ARCS)
        for key, extra in children.items():
            for child in extra:
                problem(f"{name}: {path}/{child['name']}({','.join(child['args'])}) is not in the late model")

    if early["args"] != [f"{late['args'][0]}_early"]:
        problem(f"{name}: the library is {early['args']}, not {late['args'][0]}_early")
    compare_groups(late, early, "library", False)

    # Earliest arrivals of the timing session at the outputs' own loads
    compared = 0
    worst = 0.0
    pins = pins_of(early)
    for row in rows or []:
        if row[0] not in ("OUTPUT", "RESET"):
            continue
        port, start, edge, session = row[1], row[2], row[3], row[5]
        pin = pins.get(port, {"groups": [], "attrs": {}})
        found = arcs(pin, "rising_edge" if row[0] == "OUTPUT" else "combinational", start)
        if session == "none" or not found:
            problem(f"{name}: the earliest arc from {start} to {port} is missing")
            continue
        value = table_value(table(found[0], f"cell_{edge}"), float(pin["attrs"]["capacitance"]))
        compared += 1
        worst = max(worst, abs(value - float(session)))
        if abs(value - float(session)) > TOLERANCE_PS:
            problem(f"{name}: {start} to {port} {edge} is {value:.2f} ps in the model and "
                    f"{float(session):.2f} ps at the earliest in the session")
    verdict = "pass" if len(problems) == before else "fail"
    against = (f", {compared} earliest arrivals against a timing session, largest difference {worst:.3f} ps"
               if rows is not None else "")
    print(f"  Liberty {name}: {verdict}, {counts['tables']} delay tables at or below the late model "
          f"({counts['moved']} lowered, by up to {largest:.2f} ps), every other entry compared with it{against}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of make views")
    parser.add_argument("--odb", type=Path, required=True, help="final database the views come from")
    parser.add_argument("--out", type=Path, default=Path("build/checks/views"))
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time, one thread each")
    parser.add_argument("--parts", default="lef,sdc,liberty")
    args = parser.parse_args()
    args.flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parts = args.parts.split(",")
    if not args.odb.is_file():
        fail(f"no database {args.odb}")
    for name in ["nukus_uls.lef", "nukus_uls.v", "nukus_uls.spef"] + [
            f"nukus_uls_{mode}_{corner}{kind}" for mode in MODES for corner in CORNERS
            for kind in (".sdc", ".lib", "_early.lib")]:
        if not (args.views / name).is_file():
            fail(f"no view {args.views / name}")
    args.out.mkdir(parents=True, exist_ok=True)

    sessions = {}
    if "lef" in parts:
        sessions["lef"] = ("lef", "openroad", None)
    if "sdc" in parts:
        for mode in MODES:
            for corner in CORNERS:
                ports = {"ULS_CHECK_PORTS": " ".join(SLACK_PORTS[mode])}
                sessions[f"project_{mode}_{corner}"] = (f"project {mode} {corner}", "openroad", ports)
                sessions[f"delivered_{mode}_{corner}"] = (f"delivered {mode} {corner}", "sta", ports)
    if "liberty" in parts:
        for corner in CORNERS:
            sessions[f"model_{corner}"] = (f"model func {corner}", "openroad", {
                "ULS_CHECK_INPUTS": " ".join(f"{name} {clock}" for name, clock in MODEL_INPUTS),
                "ULS_CHECK_OUTPUTS": " ".join(f"{name} {clock}" for name, clock in MODEL_OUTPUTS),
                "ULS_CHECK_RESET_ARCS": " ".join(f"{name} {reset}" for name, reset in MODEL_RESET_ARCS)})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_session, args, name, *spec) for name, spec in sessions.items()}
        results = {name: future.result() for name, future in futures.items()}
    for name, (rows, error) in results.items():
        if error:
            fail(error)
    rows = {name: result[0] for name, result in results.items()}

    if "lef" in parts:
        check_lef(args, rows["lef"])
    if "sdc" in parts:
        for mode in MODES:
            for corner in CORNERS:
                check_sdc(args, mode, corner, rows[f"project_{mode}_{corner}"], rows[f"delivered_{mode}_{corner}"])
    if "liberty" in parts:
        for corner in CORNERS:
            check_shift_model(args, corner)
            check_func_model(args, corner, rows[f"model_{corner}"])
            check_early_model(args, "func", corner, rows[f"model_{corner}"])
            check_early_model(args, "shift", corner, None)

    if problems:
        fail(f"{len(problems)} mismatches in {args.views}, the first: {problems[0]}")
    print(f"CHECK_VIEWS PASS: {', '.join(parts)} of {args.views} agree with {args.odb}")


if __name__ == "__main__":
    main()
