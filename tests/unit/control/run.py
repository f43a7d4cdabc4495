#!/usr/bin/env python3
"""Sequencer and signal encoder unit test: builds the Verilator testbench, plays each
scenario and compares what leaves the unit with the model.

Run from the repository root: python3 tests/unit/control/run.py
"""

import os
import re
import subprocess
import sys

sys.path.insert(0, "model")

from uls_model import program, sequencer, sig  # noqa: E402

BUILD = "build/control"

SOURCES = [
    "rtl/uls_pkg.sv",
    "sim/fakeram7_128x64.sv",
    "rtl/uls_sram_128x64.sv",
    "tests/unit/control/uls_ppdu_params.sv",
    "rtl/uls_sig_encoder.sv",
    "rtl/uls_sequencer_status.sv",
    "rtl/uls_sequencer.sv",
    "tests/unit/control/tb_sequencer.sv",
]

# trig_info_t, most significant field first
TRIG_FIELDS = [
    ("eht", 1), ("trigger_type", 4), ("ul_length", 12), ("more_tf", 1), ("cs_required", 1),
    ("ul_bw", 2), ("gi_ltf_type", 2), ("mu_mimo_ltf_mode", 1), ("num_ltf", 3), ("ul_stbc", 1),
    ("ldpc_extra", 1), ("ap_tx_power", 6), ("pre_fec_pad", 2), ("pe_disambiguity", 1),
    ("ul_spatial_reuse", 16), ("doppler", 1), ("ul_siga2_reserved", 9), ("ru_alloc", 8),
    ("ps160", 1), ("fec_ldpc", 1), ("mcs", 4), ("dcm", 1), ("ss_alloc", 6), ("target_rssi", 7),
    ("eof_time", 32), ("cfo", 16), ("rssi", 8),
]

OP_END, OP_CONFIG, OP_WRITE, OP_READ, OP_TRIGGER, OP_REJECT, OP_WAIT, OP_PULSE, OP_LAST, \
    OP_RESET, OP_SIGS = range(11)

PULSE_DONE, PULSE_LATE, PULSE_UNDERRUN, PULSE_ABORTED, PULSE_FLUSH, PULSE_FIRST = range(6)

SIG_FIELDS = (program.FIELD_LSIG, program.FIELD_RLSIG, program.FIELD_HESIGA, program.FIELD_USIG)

# configuration outputs of uls_regs after a cfg reset, as the testbench sets them
CFG_RESET = 8
REGS_AFTER_RESET = {"enable": 0, "sifs": 1280, "latency": 0, "he_base": 0, "eht_base": 64,
                    "color": 0, "seed": 0x7FF, "gain": 16384}

# first bit of the BSS colour in HE-SIG-A and in U-SIG
COLOR_BIT = {program.FIELD_HESIGA: 1, program.FIELD_USIG: 7}


def pack_trig(trig):
    assert sum(width for _, width in TRIG_FIELDS) == 148
    word = 0
    for name, width in TRIG_FIELDS:
        word = (word << width) | (trig.get(name, 0) & ((1 << width) - 1))
    return word


def stub_params(trig):
    """The rules of the test stand-in for uls_ppdu_params."""
    return {
        "supported": not trig.get("dcm", 0),
        "reason": 3,
        "gi": trig.get("gi_ltf_type", 0),
        "ltf_type": trig.get("gi_ltf_type", 0),
        "n_ltf": trig.get("num_ltf", 0) + 1,
        "n_sym": trig.get("ul_length", 0) & 0xF,
        "pe_symbols": (trig.get("ul_length", 0) >> 4) & 0x7,
        "psdu_bytes": (trig.get("ul_length", 0) * 5) & 0x7FFFFF,
    }


class Scenario:
    def __init__(self, name):
        self.name = name
        self.commands = []
        self.table = [0] * 128
        self.regs = {"enable": 1, "sifs": 1280, "latency": 0, "he_base": 0, "eht_base": 16,
                     "color": 0, "seed": 1, "gain": 16384}
        self.responses = []
        self.ppdus = []
        self.statuses = []
        self.releases = []
        self.requests = []
        self.powers = []
        self.descs = []
        self.drains = 0
        self.aborts = 0
        self.events = {}

    def command(self, op, a=0, b=0):
        self.commands.append((op, a, b))

    def event(self, name):
        self.events[name] = self.events.get(name, 0) + 1

    def config(self, index, name, value):
        self.command(OP_CONFIG, index, value)
        if name:
            self.regs[name] = value

    def write(self, address, word):
        self.command(OP_WRITE, address, word)
        self.table[address] = word

    def read(self, address):
        self.command(OP_READ, address)
        self.descs.append(self.table[address])

    def load_default(self):
        for address, word in enumerate(program.default_table()):
            if word:
                self.write(address, word)

    def verdict(self, status, event):
        if status is not None:
            self.statuses.append(status)
        if event is not None:
            self.event(event)

    def reject(self, code, flush=False):
        """A reject verdict, with mac_flush in the same cycle if flush."""
        self.command(OP_REJECT, code, int(flush))
        self.verdict(*sequencer.verdict(reject_code=code, flush=flush)[:2])

    def trigger(self, trig, cut=False, busy=False, flush=False, reset_after=False):
        """Send a trigger; cut marks a response that another event ends early, and reset_after
        puts a cfg reset on the edge that ends the verdict cycle."""
        self.command(OP_TRIGGER, pack_trig(trig), int(flush) | 2 * int(reset_after))
        status, event, answered = sequencer.verdict(busy=busy, enabled=self.regs["enable"],
                                                    flush=flush)
        self.verdict(status, event)
        regs = dict(self.regs)
        if reset_after:
            self.regs.update(REGS_AFTER_RESET)
        if not answered:
            return
        params = stub_params(trig)
        if not params["supported"]:
            self.statuses.append(sequencer.status_unsupported(params["reason"]))
            self.event("unsupported")
            return
        base = regs["eht_base"] if trig.get("eht") else regs["he_base"]
        jobs, error = sequencer.jobs(self.table, base, params)
        sig_jobs = [job for job in jobs if job["field"] in SIG_FIELDS]
        sigs = [sig.symbol(job["field"], job["index"], trig, regs["color"])
                for job in sig_jobs]
        self.responses.append(([sequencer.pack_job(job) for job in jobs], sigs, not cut,
                               [job["field"] for job in sig_jobs], regs["color"]))
        self.ppdus.append((regs["seed"], regs["gain"]))
        self.releases.append((sequencer.release_count(trig.get("eof_time", 0), regs["sifs"],
                                                      regs["latency"]), trig.get("cfo", 0)))
        self.requests.append(params["psdu_bytes"])
        self.powers.append(sequencer.tx_power(trig.get("ap_tx_power", 0),
                                              trig.get("target_rssi", 0), trig.get("rssi", 0)))
        if error:
            self.end("program")

    def end(self, outcome):
        """Expected status, events, abort and drain of a response outcome."""
        status, abort, drain, event = sequencer.OUTCOMES[outcome]
        self.statuses.append(status)
        self.event(event)
        self.drains += int(drain)
        self.aborts += int(abort)

    def cfg_reset(self):
        self.command(OP_CONFIG, CFG_RESET)
        self.regs.update(REGS_AFTER_RESET)

    def hold_after_sigs(self, count):
        """Hold sig_ready once the response has handed over count SIG symbols, and wait until
        the next one is offered. The encoder takes no further request meanwhile."""
        self.command(OP_SIGS, 0, count)

    def resume(self):
        self.command(OP_SIGS, 0, 0)

    def pulse(self, which):
        self.command(OP_PULSE, which)

    def wait(self, cycles):
        self.command(OP_WAIT, 0, cycles)

    def last(self):
        self.command(OP_LAST)

    def finish_response(self):
        self.wait(60)
        self.pulse(PULSE_FIRST)
        self.last()
        self.wait(10)
        self.pulse(PULSE_DONE)
        self.end("sent")
        self.wait(40)

    def write_file(self, path):
        with open(path, "w") as handle:
            for op, a, b in self.commands + [(OP_END, 0, 0)]:
                handle.write("%d %x %x\n" % (op, a, b))


HE_TRIGGER = {
    "ul_length": 0x123, "ul_bw": 2, "gi_ltf_type": 1, "num_ltf": 1, "ap_tx_power": 40,
    "ul_spatial_reuse": 0xBEEF, "ul_siga2_reserved": 0x1FF, "target_rssi": 60,
    "eof_time": 0x1000, "cfo": 0x1234, "rssi": 0xC4,
}

EHT_TRIGGER = {
    "eht": 1, "ul_length": 0x0A5, "ul_bw": 2, "gi_ltf_type": 2, "num_ltf": 0,
    "ap_tx_power": 60, "ul_spatial_reuse": 0x5A3C, "target_rssi": 127,
    "eof_time": 0xFFFFFC18, "cfo": 0xFEDC, "rssi": 0x10,
}


def scenario_variants():
    """DR-2: an HE then an EHT trigger, each with its own program; release across the wrap."""
    s = Scenario("variants")
    s.config(5, "color", 0x2A)
    s.config(6, None, 300)
    s.config(7, None, 1)
    s.load_default()
    s.trigger(HE_TRIGGER)
    s.finish_response()
    s.config(2, "latency", 100)
    s.trigger(EHT_TRIGGER)
    s.finish_response()
    s.config(7, None, 2)
    s.trigger(dict(HE_TRIGGER, ul_length=0x000, gi_ltf_type=0, num_ltf=7, rssi=0x80,
                   ap_tx_power=63, target_rssi=126, ul_bw=1))
    s.finish_response()
    s.trigger(dict(EHT_TRIGGER, ul_length=0x04F, gi_ltf_type=3, rssi=0x7F, ap_tx_power=0,
                   target_rssi=0))
    s.finish_response()
    return s


def scenario_outcomes():
    """Every outcome: reject, disabled, unsupported, busy, late, underrun, abort, flush, and
    flushes that meet a verdict."""
    s = Scenario("outcomes")
    s.load_default()
    s.reject(0xC)
    s.wait(30)
    s.config(0, "enable", 0)
    s.trigger(HE_TRIGGER)
    s.wait(30)
    s.config(0, "enable", 1)
    s.trigger(dict(HE_TRIGGER, dcm=1))
    s.wait(80)

    # second trigger and a reject during a response, then late
    s.config(7, None, 2)
    s.trigger(dict(HE_TRIGGER, ul_length=0x00F), cut=True)
    s.wait(50)
    s.trigger(EHT_TRIGGER, busy=True)
    s.reject(0x3)
    s.wait(20)
    s.pulse(PULSE_LATE)
    s.end("late")
    s.wait(60)

    # underrun after the last job
    s.config(7, None, 0)
    s.trigger(EHT_TRIGGER)
    s.last()
    s.pulse(PULSE_UNDERRUN)
    s.end("underrun")
    s.wait(40)

    # clk_tx reset abort during the program
    s.config(7, None, 2)
    s.trigger(HE_TRIGGER, cut=True)
    s.wait(70)
    s.pulse(PULSE_ABORTED)
    s.end("aborted")
    s.wait(40)

    # MAC flush during the program and during the parameter wait
    s.trigger(HE_TRIGGER, cut=True)
    s.wait(70)
    s.pulse(PULSE_FLUSH)
    s.end("flush")
    s.wait(40)
    s.command(OP_TRIGGER, pack_trig(HE_TRIGGER))
    s.event("trigger")
    s.wait(5)
    s.pulse(PULSE_FLUSH)
    s.end("flush_params")
    s.wait(80)

    # a flush in the cycle of a verdict drops the verdict, in IDLE and during a response
    s.trigger(HE_TRIGGER, flush=True)
    s.wait(40)
    s.trigger(HE_TRIGGER, cut=True)
    s.wait(70)
    s.reject(0x5, flush=True)
    s.end("flush")
    s.wait(40)
    s.trigger(HE_TRIGGER, cut=True)
    s.wait(70)
    s.trigger(EHT_TRIGGER, busy=True, flush=True)
    s.end("flush")
    s.wait(40)

    # an invalid descriptor ends the program
    s.config(7, None, 0)
    s.write(2, 0xF)
    s.trigger(HE_TRIGGER)
    s.wait(120)
    s.write(2, program.default_table()[2])

    # answered normally afterwards
    s.trigger(HE_TRIGGER)
    s.finish_response()
    return s


def scenario_window():
    """Descriptor window accesses that collide with the program fetches, and a core reset."""
    s = Scenario("window")
    s.load_default()
    s.config(7, None, 0)
    s.trigger(dict(HE_TRIGGER, ul_length=0x00C))
    s.wait(40)
    for address in range(8):
        s.read(address)
    s.write(100, 0x0123456789ABCDEF)
    s.read(100)
    for address in range(16, 24):
        s.read(address)
    s.finish_response()

    # core reset in mid-response, a window access right after, then a trigger
    s.trigger(HE_TRIGGER, cut=True)
    s.wait(60)
    s.command(OP_RESET, 0, 3)
    s.read(100)
    s.wait(20)
    s.trigger(EHT_TRIGGER)
    s.finish_response()
    return s


def scenario_late_config():
    """A register write or a cfg reset in mid-response acts on later triggers only: the colour
    between the two HE-SIG-A and U-SIG symbols, the other inputs while the parameters run."""
    s = Scenario("late_config")
    s.load_default()
    old, new = 0x2A, 0x15
    for trig, field in ((HE_TRIGGER, program.FIELD_HESIGA), (EHT_TRIGGER, program.FIELD_USIG)):
        for after in (new, REGS_AFTER_RESET["color"]):
            assert sig.symbol(field, 1, trig, old) != sig.symbol(field, 1, trig, after)
    for trig in (HE_TRIGGER, EHT_TRIGGER):
        s.config(5, "color", old)
        s.trigger(trig)
        s.hold_after_sigs(2)
        s.config(5, "color", new)
        s.resume()
        s.finish_response()

        s.config(5, "color", old)
        s.trigger(trig)
        s.hold_after_sigs(2)
        s.cfg_reset()
        s.resume()
        s.finish_response()
        s.config(0, "enable", 1)
        s.config(4, "eht_base", 16)

    # release values, program base and enable while the parameters run
    s.trigger(HE_TRIGGER)
    s.wait(5)
    s.config(1, "sifs", 1000)
    s.config(2, "latency", 77)
    s.config(3, "he_base", 16)
    s.config(0, "enable", 0)
    s.finish_response()
    s.trigger(HE_TRIGGER)
    s.wait(30)
    s.config(0, "enable", 1)
    s.trigger(HE_TRIGGER)
    s.finish_response()
    s.config(3, "he_base", 0)
    s.trigger(EHT_TRIGGER)
    s.wait(5)
    s.cfg_reset()
    s.finish_response()
    return s


def scenario_accept_reset():
    """A cfg reset on the edge that ends the cycle in which a trigger is accepted. The response
    keeps the configuration in force at acceptance: release count, colour, program base,
    scrambler seed and TX gain."""
    s = Scenario("accept_reset")
    s.load_default()
    for trig in (HE_TRIGGER, EHT_TRIGGER):
        s.config(1, "sifs", 1100)
        s.config(2, "latency", 150)
        s.config(5, "color", 0x2A)
        s.config(9, "seed", 0x155)
        s.config(10, "gain", 12000)
        s.trigger(trig, reset_after=True)
        s.finish_response()
        s.config(0, "enable", 1)
        s.config(4, "eht_base", 16)
    return s


SCENARIOS = [scenario_variants, scenario_outcomes, scenario_window, scenario_late_config,
             scenario_accept_reset]

SIG_SOURCES = [
    "rtl/uls_pkg.sv",
    "rtl/uls_sig_encoder.sv",
    "tests/unit/control/tb_sig_encoder.sv",
]

# the field shown in the cycles around each request, with a symbol unlike the requested one
OTHER_FIELD = {
    program.FIELD_LSIG: program.FIELD_HESIGA,
    program.FIELD_RLSIG: program.FIELD_USIG,
    program.FIELD_HESIGA: program.FIELD_USIG,
    program.FIELD_USIG: program.FIELD_LSIG,
}


def sig_requests():
    """Every SIG symbol of two triggers and two colours, with another field shown around it."""
    lines = []
    for given, color in ((HE_TRIGGER, 0x2A), (EHT_TRIGGER, 0x15)):
        trig = {name: given.get(name, 0) for name, _ in TRIG_FIELDS}
        for field in SIG_FIELDS:
            for index in ((0,) if field in (program.FIELD_LSIG, program.FIELD_RLSIG) else (0, 1)):
                other = OTHER_FIELD[field]
                expected = sig.symbol(field, index, trig, color)
                assert sig.symbol(other, index, trig, color) != expected
                lines.append("%x %x %x %x %x %x" % (pack_trig(trig), color, field, index, other,
                                                    expected))
    return lines


def run_sig_requests():
    lines = sig_requests()
    path = BUILD + "/sig_requests.txt"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_sig_encoder",
               "--Mdir", BUILD + "/obj_sig", "-o", "tb_sig_encoder"] + SIG_SOURCES
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([BUILD + "/obj_sig/tb_sig_encoder", "+requests=" + path],
                         capture_output=True, text=True)
    with open(BUILD + "/sig_requests.log", "w") as handle:
        handle.write(run.stdout)
    passed = run.returncode == 0 and "BENCH PASS" in run.stdout.splitlines()
    if passed:
        print("PASS sig_requests (%d requests)" % len(lines))
    else:
        print("FAIL sig_requests")
        for line in run.stdout.splitlines():
            if line.startswith("ERROR") or "BENCH FAIL" in line:
                print("  " + line)
    return passed


def build():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_sequencer",
               "--Mdir", BUILD + "/obj", "-o", "tb_sequencer"] + SOURCES
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def parse(output):
    """Split the log at START lines into responses and collect the other lines."""
    result = {"responses": [], "ppdus": [], "statuses": [], "releases": [], "requests": [], "powers": [],
              "descs": [], "drains": 0, "aborts": 0, "events": {}, "turn": [], "turnref": [],
              "errors": []}
    current = None
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "START":
            current = ([], [])
            result["responses"].append(current)
            result["ppdus"].append((int(words[1], 16), int(words[2], 16)))
        elif key == "JOB":
            if current is None:
                result["errors"].append("job before any start")
            else:
                current[0].append(int(words[1], 16))
        elif key == "SIG":
            if current is None:
                result["errors"].append("sig before any start")
            else:
                current[1].append(int(words[1], 16))
        elif key == "STATUS":
            result["statuses"].append(int(words[1], 16))
        elif key == "RELEASE":
            result["releases"].append((int(words[1], 16), int(words[2], 16)))
        elif key == "REQ":
            result["requests"].append(int(words[1], 16))
            if words[2] != "0":
                result["errors"].append("request while busy")
        elif key == "POWER":
            result["powers"].append(int(words[1], 16))
        elif key == "DESC":
            result["descs"].append(int(words[1], 16))
        elif key == "DRAIN":
            result["drains"] += 1
        elif key == "ABORT":
            result["aborts"] += 1
        elif key == "EVT":
            result["events"][words[1]] = result["events"].get(words[1], 0) + 1
        elif key == "TURN":
            result["turn"].append(int(words[1]))
        elif key == "TURNREF":
            result["turnref"].append(int(words[1]))
        elif key in ("ERROR", "%Error") or "BENCH FAIL" in line:
            result["errors"].append(line)
    if "BENCH DONE" not in output:
        result["errors"].append("bench did not finish")
    return result


def decode_field(words):
    """Info bits of a two-symbol HE-SIG-A or U-SIG, or None when the coded bits are not one
    BCC codeword. The BCC is inverted from its first output and checked against both."""
    coded = []
    for word in words:
        received = [(word >> n) & 1 for n in range(52)]
        coded += [received[4 * (k % 13) + k // 13] for k in range(52)]
    bits = []
    for n in range(52):
        earlier = [bits[n - delay] if n >= delay else 0 for delay in (2, 3, 5, 6)]
        bits.append(coded[2 * n] ^ earlier[0] ^ earlier[1] ^ earlier[2] ^ earlier[3])
    return bits if sig.bcc_encode(bits) == coded else None


def field_faults(number, fields, words, color):
    """Each two-symbol field must decode with a good CRC over bits 0 to 41 and carry the
    colour in force when the response started."""
    faults = []
    for field, name in ((program.FIELD_HESIGA, "HE-SIG-A"), (program.FIELD_USIG, "U-SIG")):
        pair = [word for code, word in zip(fields, words) if code == field]
        if not pair:
            continue
        bits = decode_field(pair) if len(pair) == 2 else None
        if bits is None:
            faults.append("response %d %s is not one BCC codeword" % (number, name))
            continue
        first = COLOR_BIT[field]
        seen_color = sum(bit << n for n, bit in enumerate(bits[first:first + 6]))
        if sig.sig_crc(bits[0:42])[0:4] != bits[42:46] or any(bits[46:52]):
            faults.append("response %d %s fails its CRC or tail" % (number, name))
        elif seen_color != color:
            faults.append("response %d %s carries colour 0x%02x, 0x%02x expected" % (
                number, name, seen_color, color))
    return faults


def compare(scenario, seen):
    faults = list(seen["errors"])
    if len(seen["responses"]) != len(scenario.responses):
        faults.append("responses: %d seen, %d expected" % (len(seen["responses"]),
                                                            len(scenario.responses)))
    for number, (expected, observed) in enumerate(zip(scenario.responses, seen["responses"])):
        jobs, sigs, exact, fields, color = expected
        seen_jobs, seen_sigs = observed
        if exact:
            if seen_jobs != jobs:
                faults.append("response %d jobs differ" % number)
            if seen_sigs != sigs:
                faults.append("response %d SIG symbols differ" % number)
                if seen_jobs == jobs:
                    faults += field_faults(number, fields, seen_sigs, color)
        else:
            if seen_jobs != jobs[:len(seen_jobs)] or len(seen_jobs) == len(jobs):
                faults.append("response %d jobs are not a cut prefix" % number)
            if seen_sigs != sigs[:len(seen_sigs)]:
                faults.append("response %d SIG symbols are not a prefix" % number)
    for key in ("ppdus", "statuses", "releases", "requests", "powers", "descs", "drains", "aborts",
                "events"):
        if getattr(scenario, key) != seen[key]:
            faults.append("%s: seen %s, expected %s" % (key, seen[key], getattr(scenario, key)))
    if seen["turn"] != seen["turnref"] or not seen["turn"]:
        faults.append("turnaround: seen %s, reference %s" % (seen["turn"], seen["turnref"]))
    return faults


def main():
    sig.self_check()
    build()
    failed = False
    for make in SCENARIOS:
        scenario = make()
        path = "%s/%s.cmd" % (BUILD, scenario.name)
        scenario.write_file(path)
        run = subprocess.run([BUILD + "/obj/tb_sequencer", "+commands=" + path],
                             capture_output=True, text=True)
        with open("%s/%s.log" % (BUILD, scenario.name), "w") as handle:
            handle.write(run.stdout)
        faults = compare(scenario, parse(run.stdout))
        jobs = sum(len(response[0]) for response in scenario.responses)
        if faults:
            failed = True
            print("FAIL %s" % scenario.name)
            for fault in faults:
                print("  " + fault)
        else:
            print("PASS %s (%d responses, %d jobs, %d statuses)" % (
                scenario.name, len(scenario.responses), jobs, len(scenario.statuses)))
    if not run_sig_requests():
        failed = True
    print("control unit test %s" % ("FAILED" if failed else "PASSED"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
