#!/usr/bin/env python3
"""Proof that a netlist loads the same next states into chosen registers as the RTL."""

import argparse
import concurrent.futures
import gzip
import json
import numpy as np
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

TOP = "nukus_uls"

# Registers that must turn up among the multipliers' registers
EXPECTED_REGISTERS = [
    *(f"u_ifft.u_engine.u_butterfly.{name}[{part}]" for name in ("rr_q", "ii_q", "ri_q", "ir_q")
      for part in range(3)),
    *(f"u_mapper.part[{part}]" for part in range(4)),
    "u_mapper.d4_prod_i",
    "u_mapper.d4_prod_q",
    *(f"u_output.u_rotator.{name}" for name in (
        "cos_i_high", "cos_i_low", "cos_q_high", "cos_q_low",
        "sin_i_high", "sin_i_low", "sin_q_high", "sin_q_low")),
    "u_output.u_nco.sin_high_4",
    "u_output.u_nco.sin_low_4",
    "u_output.u_nco.cos_high_4",
    "u_output.u_nco.cos_low_4",
]

FLOP_NAME = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
CONFLICT_LIMIT = 100000
SIMULATION_PATTERNS = 4096
EXHAUSTIVE_LIMIT = 26


# Result label, PROVE_UNDECIDED when the registers come from a points file
LABEL = "PROVE_PRODUCTS"


def fail(message):
    print(f"{LABEL} FAIL: {message}")
    sys.exit(1)


# Sign-off's points file

POINT_LINE = re.compile(r"^undecided registers ([A-Za-z_][\w.$]*(?:\[\d+\])*)$")
LOCKUP_LINE = re.compile(r"^only in the final netlist: (scan_lockup_\d+)$")


def read_points(path):
    """Register bits left undecided by sign-off, and the lockup latches it lists."""
    bits = []
    lockups = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        line = line.strip()
        if not line:
            continue
        point = POINT_LINE.match(line)
        lockup = LOCKUP_LINE.match(line)
        if point:
            bits.append(point.group(1))
        elif lockup:
            lockups.append(lockup.group(1))
        else:
            fail(f"{path}:{number}: line not understood: {line[:120]}")
    if not bits and not lockups:
        fail(f"{path} lists no compare points")
    for name, count in Counter(bits + lockups).items():
        if count > 1:
            fail(f"{path} lists {name} {count} times")
    return bits, lockups


# Liberty cells

def liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def read_liberty_cells(paths):
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", text):
            body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1).replace(" ", "") if function else None)
            flop = None
            ff_match = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*{", body)
            if ff_match:
                ff_body = body[ff_match.end() - 1:block_end(body, ff_match.end() - 1) + 1]
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", ff_body)
                flop = {
                    "state": ff_match.group(1),
                    "inverse_state": ff_match.group(2),
                    "next_state": next_state.group(1).replace(" ", "") if next_state else None,
                    "asynchronous": bool(re.search(r"\b(clear|preset)\s*:", ff_body)),
                }
            latch = bool(re.search(r"\blatch\s*\(", body))
            cells[match.group(1)] = {"pins": pins, "flop": flop, "latch": latch, "library": path.name}
    return cells


# Pin of a scan flop's test enable that the layout's proof holds at 0 (--scan-enable-low)
SCAN_ENABLE_PIN = None

LIBERTY_TOKEN = re.compile(r"\s*(?:(\w+)|([!*+()]))")


def liberty_value(expression, values):
    """Value of a Liberty function of !, * and + over the given pin values."""
    tokens = []
    position = 0
    while position < len(expression):
        match = LIBERTY_TOKEN.match(expression, position)
        if match is None:
            raise ValueError(f"unsupported Liberty function {expression!r}")
        tokens.append(match.group(1) or match.group(2))
        position = match.end()
    tokens.append(None)
    index = 0

    def primary():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if tokens[index] != ")":
                raise ValueError(f"unbalanced Liberty function {expression!r}")
            index += 1
            return value
        if token is None or token in "*+)":
            raise ValueError(f"unsupported Liberty function {expression!r}")
        return values[token]

    def conjunction():
        nonlocal index
        value = primary()
        while tokens[index] == "*":
            index += 1
            value = primary() and value
        return value

    def disjunction():
        nonlocal index
        value = conjunction()
        while tokens[index] == "+":
            index += 1
            value = conjunction() or value
        return value

    value = disjunction()
    if tokens[index] is not None:
        raise ValueError(f"unsupported Liberty function {expression!r}")
    return value


def scan_data_pin(name, cell):
    """Data pin and inversion of a scan flop's next state with the test enable at 0."""
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    used = [pin for pin in inputs if re.search(rf"\b{pin}\b", cell["flop"]["next_state"])]
    if SCAN_ENABLE_PIN not in used:
        return None
    others = [pin for pin in used if pin != SCAN_ENABLE_PIN]
    found = []
    for candidate in others:
        for inverted in (False, True):
            if all(liberty_value(cell["flop"]["next_state"],
                                 {SCAN_ENABLE_PIN: False, **dict(zip(others, bits))})
                   == (bits[others.index(candidate)] != inverted)
                   for bits in (tuple(number >> shift & 1 == 1 for shift in range(len(others)))
                                for number in range(1 << len(others)))):
                found.append((candidate, inverted))
    if len(found) != 1:
        fail(f"flop {name}: its next state with {SCAN_ENABLE_PIN} at 0 is not one data pin")
    return found[0]


def flop_polarity(name, cell):
    """Pin names and inversion of a flop: output = registered D xor inversion."""
    flop = cell["flop"]
    if flop is None or flop["asynchronous"]:
        return None
    data_pins = [pin for pin, (direction, _) in cell["pins"].items()
                 if direction == "input" and flop["next_state"] in (pin, f"!{pin}")]
    inverted = flop["next_state"].startswith("!")
    if not data_pins and SCAN_ENABLE_PIN:
        scan = scan_data_pin(name, cell)
        if scan:
            data_pins, inverted = [scan[0]], scan[1]
    outputs = [(pin, function) for pin, (direction, function) in cell["pins"].items()
               if direction == "output" and function in (flop["state"], flop["inverse_state"])]
    if len(data_pins) != 1 or len(outputs) != 1:
        fail(f"flop {name} has a next state or output that this check does not model")
    if outputs[0][1] == flop["inverse_state"]:
        inverted = not inverted
    return data_pins[0], outputs[0][0], inverted


# Yosys runs

def run_yosys(script_path, log_path, timeout):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(script_path)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys timed out after {timeout} s on {script_path.name}")
    if result.returncode != 0:
        fail(f"yosys stopped on {script_path.name} (see {log_path}): {result.stderr.strip()[-400:]}")


def rtl_script(arguments, work, named):
    libraries = " ".join(str(path) for path in arguments.liberty)
    sources = " ".join(str(path) for path in arguments.rtl)
    macros = " ".join(f"--blackboxed-module {path.name.removesuffix('.lib')}"
                      for path in arguments.liberty if path.name.startswith("fakeram"))
    if named:
        targets = (f"select -set named -read {named}\n"
                   "select -set targets @named %ci1:+[Q] t:$*dff* t:$*dlatch* %u %i")
    else:
        targets = "select -set targets t:$mul %coe* %co1 t:$*dff* t:$*dlatch* %u %i"
    return f"""read_liberty -lib {libraries}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {TOP} {sources} {macros}
setattr -unset init
hierarchy -check -top {TOP}
proc
memory_collect
memory_map
flatten
opt_expr -keepdc
opt_clean
tee -q -o {work}/rtl_all_registers.txt select -list t:$*dff* %co1:+[Q] w:* %i %a
{targets}
tee -q -o {work}/rtl_registers.txt select -list @targets
setattr -set product_register 1 @targets
select -set outputs @targets %co1:+[Q] w:* %i
select -set cone @targets %ci1:+[D] %cie*
select -set keep @targets @cone @outputs %u %u %a %ci1
select -set drop {TOP}/* @keep %d
delete @drop
techmap
write_json {work}/rtl.json
"""


def netlist_script(arguments, work, netlist):
    sequential = [path for path in arguments.liberty if "_SEQ_" in path.name or path.name.startswith("fakeram")]
    combinational = [path for path in arguments.liberty if path not in sequential]
    return f"""read_liberty -lib {' '.join(str(path) for path in sequential)}
read_liberty -ignore_miss_func {' '.join(str(path) for path in combinational)}
read_verilog {netlist}
hierarchy -check -top {TOP}
flatten
select -set targets -read {work}/netlist_targets.sel
select -set cone @targets %ci1:+[D] %cie*
select -set keep @targets @cone %u %ci1
select -set drop {TOP}/* @keep %d
delete @drop
techmap
write_json {work}/netlist.json
"""


# Netlist instances

def netlist_instances(netlist, masters):
    instances = {}
    pattern = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(netlist.read_text()):
        master, name = match.group(1), match.group(2)
        if master in masters:
            instances[name.removeprefix("\\")] = master
    return instances


# And-inverter graphs

class Graph:
    def __init__(self):
        self.inputs = []
        self.ands = []
        self.table = {}
        self.count = 1

    def input(self):
        variable = self.count
        self.count += 1
        self.inputs.append(variable)
        return 2 * variable

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == (right ^ 1):
            return 0
        if left == 1 or left == right:
            return right
        key = (left, right)
        if key not in self.table:
            variable = self.count
            self.count += 1
            self.ands.append((variable, left, right))
            self.table[key] = 2 * variable
        return self.table[key]

    def disjunction(self, left, right):
        return self.conjunction(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjunction(self.conjunction(left, right ^ 1), self.conjunction(left ^ 1, right))

    def select(self, control, when_low, when_high):
        return self.disjunction(self.conjunction(control ^ 1, when_low), self.conjunction(control, when_high))

    def write_aiger(self, path, outputs, input_names, output_names):
        """Binary AIGER of the cones of outputs, inputs renumbered first."""
        fanins = {variable: (left, right) for variable, left, right in self.ands}
        needed = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            variable = stack.pop()
            if variable in needed or variable == 0:
                continue
            needed.add(variable)
            if variable in fanins:
                stack.extend((fanins[variable][0] >> 1, fanins[variable][1] >> 1))
        renumber = {0: 0}
        for index, variable in enumerate(self.inputs, start=1):
            renumber[variable] = index
        kept = [entry for entry in self.ands if entry[0] in needed]
        for index, (variable, _, _) in enumerate(kept, start=len(self.inputs) + 1):
            renumber[variable] = index

        def literal(value):
            return 2 * renumber[value >> 1] + (value & 1)

        inputs = len(self.inputs)
        body = bytearray()
        for variable, left, right in kept:
            lhs = 2 * renumber[variable]
            first, second = sorted((literal(left), literal(right)), reverse=True)
            for delta in (lhs - first, first - second):
                while delta >= 0x80:
                    body.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                body.append(delta)
        header = f"aig {inputs + len(kept)} {inputs} 0 {len(outputs)} {len(kept)}\n"
        lines = "".join(f"{literal(value)}\n" for value in outputs)
        symbols = "".join(f"i{index} {name}\n" for index, name in enumerate(input_names))
        symbols += "".join(f"o{index} {name}\n" for index, name in enumerate(output_names))
        path.write_bytes(header.encode() + lines.encode() + bytes(body) + symbols.encode())


GATES = {
    "$_BUF_": lambda g, p: p["A"],
    "$_NOT_": lambda g, p: p["A"] ^ 1,
    "$_AND_": lambda g, p: g.conjunction(p["A"], p["B"]),
    "$_NAND_": lambda g, p: g.conjunction(p["A"], p["B"]) ^ 1,
    "$_OR_": lambda g, p: g.disjunction(p["A"], p["B"]),
    "$_NOR_": lambda g, p: g.disjunction(p["A"], p["B"]) ^ 1,
    "$_XOR_": lambda g, p: g.exclusive(p["A"], p["B"]),
    "$_XNOR_": lambda g, p: g.exclusive(p["A"], p["B"]) ^ 1,
    "$_ANDNOT_": lambda g, p: g.conjunction(p["A"], p["B"] ^ 1),
    "$_ORNOT_": lambda g, p: g.disjunction(p["A"], p["B"] ^ 1),
    "$_MUX_": lambda g, p: g.select(p["S"], p["A"], p["B"]),
    "$_NMUX_": lambda g, p: g.select(p["S"], p["A"], p["B"]) ^ 1,
    "$_AOI3_": lambda g, p: g.disjunction(g.conjunction(p["A"], p["B"]), p["C"]) ^ 1,
    "$_OAI3_": lambda g, p: g.conjunction(g.disjunction(p["A"], p["B"]), p["C"]) ^ 1,
    "$_AOI4_": lambda g, p: g.disjunction(g.conjunction(p["A"], p["B"]), g.conjunction(p["C"], p["D"])) ^ 1,
    "$_OAI4_": lambda g, p: g.conjunction(g.disjunction(p["A"], p["B"]), g.disjunction(p["C"], p["D"])) ^ 1,
}


class Side:
    """One design's cones, read from Yosys's JSON, with its cut points named."""

    def __init__(self, path, graph, cut_points, label):
        module = json.loads(path.read_text())["modules"][TOP]
        self.graph = graph
        self.cut_points = cut_points
        self.label = label
        self.drivers = {}
        self.cells = module["cells"]
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output" or (cell["type"] in GATES and port == "Y"):
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, index)
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        self.names = {}
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not name.startswith("$"):
                    number = offset + (width - 1 - index if net.get("upto") else index)
                    plain = name.removeprefix("\\")
                    self.names.setdefault(bit, []).append(plain if width == 1 and offset == 0 else f"{plain}[{number}]")
        self.values = {}
        self.leaves = {}
        self.undefined = 0

    def leaf(self, bit):
        """Literal of a cut point, from the caller's naming of the bit's driver."""
        key = self.cut_points(self, bit)
        if key is None:
            fail(f"{self.label}: bit {bit} ({', '.join(self.names.get(bit, ['unnamed']))}) has no cut-point name")
        name, inverted = key
        self.leaves[name] = bit
        return shared_input(self.graph, name) ^ inverted

    def constant(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        # An undefined RTL bit is a free input of its own, so a pass also shows that the
        # register does not depend on it.
        self.undefined += 1
        return shared_input(self.graph, f"undefined {self.label} {self.undefined}")

    def literal(self, bit):
        if not isinstance(bit, int):
            return self.constant(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or self.cells[driver[0]]["type"] not in GATES:
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            cell = self.cells[driver[0]]
            pending = [value for port, value in ((p, c[0]) for p, c in cell["connections"].items())
                       if port != "Y" and isinstance(value, int) and value not in self.values]
            if pending:
                stack.extend(pending)
                continue
            pins = {}
            for port, bits in cell["connections"].items():
                if port != "Y":
                    value = bits[0]
                    pins[port] = self.values[value] if isinstance(value, int) else self.constant(value)
            self.values[current] = GATES[cell["type"]](self.graph, pins)
            stack.pop()
        return self.values[bit]


SHARED_INPUTS = {}


def shared_input(graph, name):
    if name not in SHARED_INPUTS:
        SHARED_INPUTS[name] = graph.input()
    return SHARED_INPUTS[name]


# Proof of one register

def prove(rtl_path, netlist_path, bit_names, timeout):
    command = f"&r {rtl_path}; &cec -C {CONFLICT_LIMIT} {netlist_path}"
    try:
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", f"no answer within {timeout} s"
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    verdict = next((line for line in lines if line.startswith("Networks are")), None)
    if result.returncode != 0 or verdict is None:
        return "ERROR", (result.stdout + result.stderr).strip()[-300:]
    if verdict.startswith("Networks are equivalent."):
        return "PROVED", verdict
    if verdict.startswith("Networks are NOT EQUIVALENT."):
        number = re.search(r"zero-based number (\d+)|Output (\d+) ", result.stdout)
        bit = bit_names[int(number.group(1) or number.group(2))] if number else "an unnamed output"
        return "DIFFERS", f"{verdict} First difference at {bit}."
    return "UNDECIDED", verdict


def simulate(graph, outputs, patterns, seed):
    """Bit-parallel random simulation: one integer of patterns bits per node."""
    generator = random.Random(seed)
    mask = (1 << patterns) - 1
    values = {0: 0}
    for variable in graph.inputs:
        values[variable] = generator.getrandbits(patterns)
    for variable, left, right in graph.ands:
        first = values[left >> 1] ^ (mask if left & 1 else 0)
        second = values[right >> 1] ^ (mask if right & 1 else 0)
        values[variable] = first & second
    return [values[literal >> 1] ^ (mask if literal & 1 else 0) for literal in outputs]


def exhaustive(graph, rtl_outputs, gate_outputs, bit_names, limit):
    """Every assignment of the cones' own inputs, 2^20 patterns at a time."""
    fanins = {variable: (left, right) for variable, left, right in graph.ands}
    needed = set()
    support = set()
    stack = [literal >> 1 for literal in rtl_outputs + gate_outputs]
    while stack:
        variable = stack.pop()
        if variable in needed or variable == 0:
            continue
        needed.add(variable)
        if variable in fanins:
            stack.extend((fanins[variable][0] >> 1, fanins[variable][1] >> 1))
        else:
            support.add(variable)
    support = sorted(support)
    if len(support) > limit:
        return len(support), None, None
    order = [entry for entry in graph.ands if entry[0] in needed]
    last_use = {}
    for index, (_, left, right) in enumerate(order):
        last_use[left >> 1] = index
        last_use[right >> 1] = index
    for literal in rtl_outputs + gate_outputs:
        last_use[literal >> 1] = len(order)

    # Six inputs vary within a word, the next ones across the words of a chunk and the rest
    # from chunk to chunk. Fewer than six inputs simply repeat patterns.
    width = max(len(support), 6)
    chunk_width = min(width, 20)
    words = 1 << (chunk_width - 6)
    ones = np.uint64(0xFFFFFFFFFFFFFFFF)
    word_index = np.arange(words, dtype=np.uint64)
    word_masks = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
                  0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
    for chunk in range(1 << (width - chunk_width)):
        values = {0: np.zeros(words, dtype=np.uint64)}
        for position, variable in enumerate(support):
            if position < 6:
                values[variable] = np.full(words, word_masks[position], dtype=np.uint64)
            elif position < chunk_width:
                values[variable] = np.where((word_index >> np.uint64(position - 6)) & np.uint64(1), ones, np.uint64(0))
            else:
                values[variable] = np.full(words, ones if (chunk >> (position - chunk_width)) & 1 else 0, dtype=np.uint64)

        def value(literal):
            return ~values[literal >> 1] if literal & 1 else values[literal >> 1]

        for index, (variable, left, right) in enumerate(order):
            values[variable] = value(left) & value(right)
            for fanin in (left >> 1, right >> 1):
                if last_use.get(fanin) == index and fanin != 0:
                    del values[fanin]
        for bit, (rtl_literal, gate_literal) in enumerate(zip(rtl_outputs, gate_outputs)):
            difference = value(rtl_literal) ^ value(gate_literal)
            if difference.any():
                word = int(np.flatnonzero(difference)[0])
                offset = (int(difference[word]) & -int(difference[word])).bit_length() - 1
                return len(support), (chunk << chunk_width) | (word << 6) | offset, bit_names[bit]
    return len(support), None, None


# Mutant netlist

def mutate(netlist, target, cells, work):
    """Copy of the netlist with the gate that drives one product bit's D pin swapped."""
    text = netlist.read_text()
    escaped = re.escape("\\" + target)
    flop = re.search(rf"^\s*\S+\s+{escaped}\s*\((.*?)\);", text, flags=re.M | re.S)
    if flop is None:
        fail(f"mutant: no flop {target} in the netlist")
    data = re.search(r"\.D\((\S+?)\)", flop.group(1)).group(1)
    driver = None
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        master = match.group(1)
        if master in cells and cells[master]["flop"] is None:
            outputs = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "output"]
            if any(re.search(rf"\.{pin}\({re.escape(data)}\)", match.group(3)) for pin in outputs):
                driver = match
                break
    if driver is None:
        fail(f"mutant: no gate drives {data}")
    master = driver.group(1)
    pins = cells[master]["pins"]
    suffix = master.rsplit("_", 1)[-1]
    swap = None
    for name in sorted(cells):
        other = cells[name]
        if (name != master and name.endswith(f"_{suffix}") and other["flop"] is None
                and {pin: entry[0] for pin, entry in other["pins"].items()} == {pin: entry[0] for pin, entry in pins.items()}
                and other["pins"] != pins and "xp" not in name):
            swap = name
            break
    if swap is None:
        fail(f"mutant: no cell with the pins of {master}")
    start, end = driver.span(1)
    mutant = work / "mutant.v"
    mutant.write_text(text[:start] + swap + text[end:])
    print(f"mutant: {driver.group(2)} ({master}, drives {target} D) changed to {swap}")
    return mutant


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--rtl", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--mutate", metavar="FLOP", help="first change the gate that drives this flop's D pin")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--allow-absent", metavar="BIT", nargs="*",
                        help="list these register bits (every bit if none is named) as absent "
                             "instead of failing when they have no flop in the netlist")
    parser.add_argument("--scan-enable-low", metavar="PIN",
                        help="model scan flops with this test-enable pin at 0 (the layout's netlist)")
    parser.add_argument("--points", type=Path, metavar="FILE",
                        help="prove the registers that sign-off's points file lists as undecided "
                             "instead of the product registers")
    arguments = parser.parse_args()
    global SCAN_ENABLE_PIN, LABEL
    SCAN_ENABLE_PIN = arguments.scan_enable_low
    if arguments.points:
        LABEL = "PROVE_UNDECIDED"
    start = time.time()

    def absent_allowed(name):
        if arguments.allow_absent is None:
            return False
        return not arguments.allow_absent or name in arguments.allow_absent

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [arguments.netlist, *arguments.liberty, *arguments.rtl, *filter(None, [arguments.points])]:
        if not path.is_file():
            fail(f"missing file {path}")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # Registers named by the points file
    # A bit is looked up both as a wire of its own and as a bit of the word it indexes, since
    # either can name the register in the RTL.
    wanted = None
    named = None
    if arguments.points:
        requested, lockups = read_points(arguments.points)
        wanted = set(requested)
        named = work / "rtl_named.sel"
        wires = sorted({wire for bit in requested for wire in (bit, re.sub(r"\[\d+\]$", "", bit))})
        named.write_text("".join(f"{TOP}/{wire}\n" for wire in wires))

    # RTL cones
    script = work / "rtl.ys"
    script.write_text(rtl_script(arguments, work, named))
    run_yosys(script, work / "rtl.log", arguments.timeout)

    # Liberty and netlist flops
    cells = read_liberty_cells(arguments.liberty)
    flops = {name: cell for name, cell in cells.items() if cell["flop"]}
    netlist = arguments.netlist
    if arguments.mutate:
        netlist = mutate(netlist, arguments.mutate, cells, work)
    instances = netlist_instances(netlist, set(flops))
    by_register = {}
    for name in instances:
        match = FLOP_NAME.match(name)
        if match:
            by_register.setdefault(match.group(1), []).append(name)
    for register, names in by_register.items():
        if len(names) > 1:
            fail(f"netlist has {len(names)} flops for {register}: {', '.join(names)}")

    # Lockup latches
    # Scan stitching adds them and the RTL has none, so they are accepted only as latch
    # instances of the netlist.
    if wanted is not None:
        latches = {name for name, cell in cells.items() if cell["latch"]}
        latch_instances = netlist_instances(netlist, latches)
        strangers = [name for name in lockups if name not in latch_instances]
        if strangers:
            fail(f"listed lockup latches that are no latch of the netlist ({len(strangers)}): {', '.join(strangers[:5])}")

    # Registers to prove and their netlist partners
    graph = Graph()

    def rtl_cut_point(side, bit):
        driver = side.drivers.get(bit)
        if driver and side.cells[driver[0]]["type"] == "$_DFF_P_":
            candidates = [name for name in side.names.get(bit, []) if name in by_register]
            if len(candidates) != 1:
                fail(f"RTL register bit {side.names.get(bit)} pairs with {len(candidates)} netlist flops")
            return f"flop {candidates[0]}", 0
        if driver:
            cell = side.cells[driver[0]]
            if cell["type"].startswith("$"):
                fail(f"RTL: cone reaches a {cell['type']} cell ({driver[0]})")
            return f"macro {driver[0].removeprefix(chr(92))}.{driver[1]}[{driver[2]}]", 0
        if bit in side.ports:
            return f"port {side.ports[bit]}", 0
        return None

    rtl = Side(work / "rtl.json", graph, rtl_cut_point, "RTL")
    kind = "product register" if wanted is None else "register"
    targets = []
    absent = []
    found = set()
    for name, cell in rtl.cells.items():
        if cell["type"] == "$_DFF_P_" and "product_register" in cell["attributes"]:
            bit = cell["connections"]["Q"][0]
            names = rtl.names.get(bit, [])
            if wanted is not None:
                names = [entry for entry in names if entry in wanted]
                if not names:
                    continue
                found.update(names)
            candidates = [entry for entry in names if entry in by_register]
            if not candidates and absent_allowed((names or [name])[0]):
                absent.append((names or [name])[0])
                continue
            if len(candidates) != 1:
                fail(f"{kind} bit {names or [name]} pairs with {len(candidates)} netlist flops")
            targets.append((candidates[0], cell["connections"]["D"][0]))
    other = [name for name, cell in rtl.cells.items()
             if "product_register" in cell["attributes"] and cell["type"] != "$_DFF_P_"]
    if other:
        fail(f"{kind}s of a kind this check does not model: {', '.join(other[:5])}")
    if wanted is None:
        registers = sorted({re.sub(r"\[\d+\]$", "", name) for name in [*(name for name, _ in targets), *absent]})
        missing = [name for name in EXPECTED_REGISTERS if name not in registers]
        if missing:
            fail(f"expected product registers not found in the RTL: {', '.join(missing)}")
    else:
        unknown = sorted(wanted - found)
        if unknown:
            fail(f"listed bits that are no register bit of the RTL ({len(unknown)}): {', '.join(unknown[:5])}")
    selection = work / "netlist_targets.sel"
    selection.write_text("".join(f"{TOP}/{by_register[name][0]}\n" for name, _ in targets))

    # Netlist cones
    script = work / "netlist.ys"
    script.write_text(netlist_script(arguments, work, netlist))
    run_yosys(script, work / "netlist.log", arguments.timeout)

    def netlist_cut_point(side, bit):
        driver = side.drivers.get(bit)
        if driver:
            name, port, index = driver
            master = side.cells[name]["type"]
            if master in flops:
                polarity = flop_polarity(master, flops[master])
                if polarity is None:
                    fail(f"netlist: cone reaches flop {name} ({master}) with a set or reset")
                data_pin, output_pin, inverted = polarity
                match = FLOP_NAME.match(name)
                if port != output_pin or not match:
                    fail(f"netlist: cone reaches {name}.{port}, which this check cannot pair")
                return f"flop {match.group(1)}", int(inverted)
            if master.startswith("$"):
                fail(f"netlist: cone reaches a {master} cell ({name})")
            return f"macro {name}.{port}[{index}]", 0
        if bit in side.ports:
            return f"port {side.ports[bit]}", 0
        return None

    gate = Side(work / "netlist.json", graph, netlist_cut_point, "netlist")
    gate_flops = {name: cell for name, cell in gate.cells.items() if cell["type"] in flops}
    outputs = {}
    for register_bit, rtl_data in targets:
        flop_name = by_register[register_bit][0]
        cell = gate_flops.get(flop_name)
        if cell is None:
            fail(f"netlist flop {flop_name} for {register_bit} is missing after the cone selection")
        polarity = flop_polarity(cell["type"], flops[cell["type"]])
        if polarity is None:
            fail(f"netlist flop {flop_name} ({cell['type']}) has a set or reset")
        data_pin = polarity[0]
        register = re.sub(r"\[\d+\]$", "", register_bit)
        outputs.setdefault(register, []).append(
            (register_bit, rtl.literal(rtl_data), gate.literal(cell["connections"][data_pin][0])))

    # Cut points
    # A cut point that only one side's cone uses must still be a register of the other design.
    listing = (work / "rtl_all_registers.txt").read_text().splitlines()
    rtl_registers = {line.split("/", 1)[1].strip() for line in listing if "/" in line}
    unpaired = []
    for name in sorted(set(rtl.leaves) - set(gate.leaves)):
        if not (name.startswith("flop ") and name.removeprefix("flop ") in by_register):
            unpaired.append(f"RTL {name}")
    for name in sorted(set(gate.leaves) - set(rtl.leaves)):
        register = re.sub(r"\[\d+\]$", "", name.removeprefix("flop "))
        if not (name.startswith("flop ") and (register in rtl_registers or name.removeprefix("flop ") in rtl_registers)):
            unpaired.append(f"netlist {name}")
    if unpaired:
        fail(f"{len(unpaired)} cut points without a partner: {', '.join(unpaired[:8])}")

    # Random simulation, then the proofs
    differences = {}
    entries = [(register, *entry) for register, bits in outputs.items() for entry in bits]
    simulated = simulate(graph, [literal for entry in entries for literal in entry[2:]], SIMULATION_PATTERNS, 1)
    for index, (register, name, _, _) in enumerate(entries):
        if simulated[2 * index] != simulated[2 * index + 1]:
            differences.setdefault(register, name)
    input_names = sorted(SHARED_INPUTS, key=SHARED_INPUTS.get)

    def check(register):
        bits = outputs[register]
        names = [name for name, _, _ in bits]
        rtl_literals = [entry[1] for entry in bits]
        gate_literals = [entry[2] for entry in bits]
        width, pattern, bit = exhaustive(graph, rtl_literals, gate_literals, names, EXHAUSTIVE_LIMIT)
        if width <= EXHAUSTIVE_LIMIT:
            if pattern is None:
                status, detail = "PROVED", f"exhaustive over 2^{width} input patterns"
            else:
                status, detail = "DIFFERS", f"exhaustive: {bit} differs at pattern {pattern:#x} of 2^{width}"
        else:
            stem = re.sub(r"[^A-Za-z0-9_]+", "_", register).strip("_")
            rtl_path = work / f"{stem}.rtl.aig"
            netlist_path = work / f"{stem}.netlist.aig"
            graph.write_aiger(rtl_path, rtl_literals, input_names, names)
            graph.write_aiger(netlist_path, gate_literals, input_names, names)
            status, detail = prove(rtl_path, netlist_path, names, arguments.timeout)
            detail = f"&cec over {width} inputs: {detail}"

        # The random patterns are a second opinion on the proof, not a proof. A pattern on
        # which the cones differ is a witness, though, so it decides what ABC left open.
        if register in differences:
            if status == "PROVED":
                status = "ERROR"
            elif status in ("UNDECIDED", "TIMEOUT"):
                status = "DIFFERS"
            detail += f" (random patterns differ at {differences[register]})"
        return status, detail

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for register, result in zip(sorted(outputs), pool.map(check, sorted(outputs))):
            results[register] = result
    widths = {register: len(bits) for register, bits in outputs.items()}

    print(f"{'register':48} {'bits':>4}  result")
    for register in sorted(results):
        status, detail = results[register]
        print(f"{register:48} {widths[register]:>4}  {status}  {detail}")
    bits = sum(widths.values())
    proved = [register for register, (status, _) in results.items() if status == "PROVED"]
    elapsed = time.time() - start
    if len(proved) != len(results):
        failed = len(results) - len(proved)
        fail(f"{failed} of {len(results)} registers not proved equal ({elapsed:.0f} s)")
    absent_note = ""
    if absent:
        by_absent = {}
        for name in absent:
            by_absent.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
        for register in sorted(by_absent):
            print(f"ABSENT {register}: {len(by_absent[register])} bits have no flop in the netlist "
                  f"({', '.join(sorted(by_absent[register])[:4])}{', ...' if len(by_absent[register]) > 4 else ''})")
        absent_note = f", {len(absent)} {kind} bits absent from the netlist and not proved"
    if wanted is None:
        print(f"PROVE_PRODUCTS PASS: {len(results)} registers, {bits} bits, "
              f"{len(SHARED_INPUTS)} cut points{absent_note}, {elapsed:.0f} s")
    else:
        undefined = sum(name.startswith("undefined ") for name in SHARED_INPUTS)
        print(f"PROVE_UNDECIDED PASS: {len(results)} registers, {bits} of {len(wanted)} undecided bits, "
              f"{len(SHARED_INPUTS) - undefined} cut points and {undefined} undefined RTL bits{absent_note}, "
              f"{len(lockups)} lockup latches only in the netlist accepted, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
