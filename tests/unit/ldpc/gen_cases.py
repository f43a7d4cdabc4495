#!/usr/bin/env python3
"""Writes the cases of the LDPC unit testbench: parameter and encoder cases with the model's expected
results, and codeword cases with results worked out here from the standard."""

import math
import pathlib
import random
import sys
from fractions import Fraction
from itertools import product

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from uls_model import ldpc, params  # noqa: E402

BASE = dict(
    eht=0, trigger_type=0, ul_length=0, more_tf=0, cs_required=0, ul_bw=2, gi_ltf_type=1,
    mu_mimo_ltf_mode=0, num_ltf=1, ul_stbc=0, ldpc_extra=0, ap_tx_power=20, pre_fec_pad=0,
    pe_disambiguity=0, ul_spatial_reuse=0, doppler=0, ul_siga2_reserved=0, ru_alloc=0, ps160=0,
    fec_ldpc=1, mcs=0, dcm=0, ss_alloc=0, target_rssi=60, eof_time=0, cfo=0, rssi=0,
)


def trigger(**changes):
    value = dict(BASE)
    value.update(changes)
    return value


def ul_length(ticks):
    """UL Length whose L-SIG time after the legacy preamble is `ticks` 0.8 us units, rounded up to 4 us."""
    return ((ticks + 4) // 5) * 3 - 5


# encoder cases: shortening, puncturing, repetition and every block length; the last is the workload
ENCODER_TRIGGERS = [
    trigger(ru_alloc=0 << 1, mcs=0, ul_length=ul_length(25 + 10 + 18 * 6), pre_fec_pad=1),
    trigger(ru_alloc=37 << 1, mcs=3, ul_length=ul_length(25 + 10 + 36), pre_fec_pad=2),
    trigger(ru_alloc=53 << 1, mcs=7, ul_length=ul_length(25 + 20 + 18), pre_fec_pad=3),
    trigger(ru_alloc=61 << 1, mcs=5, ul_length=ul_length(25 + 10 + 54), pre_fec_pad=0),
    trigger(eht=1, ru_alloc=65 << 1, mcs=9, ul_length=ul_length(25 + 40 + 60), gi_ltf_type=2,
            pre_fec_pad=1, ldpc_extra=1),
    trigger(ru_alloc=10 << 1, mcs=1, ul_length=ul_length(25 + 6 + 18 * 5), gi_ltf_type=0,
            pre_fec_pad=3),
    trigger(ru_alloc=38 << 1, mcs=2, ul_length=ul_length(25 + 10 + 18 * 3), pre_fec_pad=2, ldpc_extra=1),
    trigger(eht=1, ru_alloc=67 << 1, mcs=13, ul_length=ul_length(25 + 20 + 18 * 4), pre_fec_pad=0),
]


def wanted_cases(rng):
    """Random short triggers that add the 1,296-bit code, split shortening and puncturing, and repetition."""
    wants = [
        lambda p: p["ldpc_len"] == 1,
        lambda p: p["rep_base"] + p["rep_extra"] > 0 and p["n_cw"] > 1,
        lambda p: p["rep_base"] > 0 and p["ldpc_len"] == 2,
        lambda p: p["punc_extra"] > 0 and p["shrt_extra"] > 0,
        lambda p: p["rep_extra"] > 0,
    ]
    found = []
    while wants:
        trig = random_triggers(rng, 1)[0]
        trig["ul_length"] = rng.randrange(40, 400, 3)
        ok, _, ppdu = params.compute(trig, 1, 1)
        if not ok or ppdu["n_avbits"] > 40000:
            continue
        for want in wants:
            if want(ppdu):
                found.append(trig)
                wants.remove(want)
                break
    return found

# parameter cases: the encoder triggers, unsupported ones, and random supported ones
PARAM_TRIGGERS = list(ENCODER_TRIGGERS) + [
    trigger(fec_ldpc=0), trigger(dcm=1), trigger(ul_stbc=1), trigger(ul_bw=1),
    trigger(ss_alloc=0b001000), trigger(mcs=12), trigger(eht=1, mcs=14), trigger(ru_alloc=68 << 1),
    trigger(ru_alloc=1), trigger(eht=1, ps160=1), trigger(gi_ltf_type=3), trigger(num_ltf=5),
    trigger(doppler=1), trigger(ul_length=1), trigger(ul_length=ul_length(25 + 10 + 18), ldpc_extra=1,
                                                       pe_disambiguity=1),
]


def random_triggers(rng, count):
    out = []
    for _ in range(count):
        eht = rng.randint(0, 1)
        out.append(trigger(
            eht=eht, ru_alloc=rng.randint(0, 67) << 1, mcs=rng.randint(0, 13 if eht else 11),
            gi_ltf_type=rng.randint(0, 2), num_ltf=rng.randint(0, 4), ul_length=rng.randrange(1, 4095, 3),
            pre_fec_pad=rng.randint(0, 3), ldpc_extra=rng.randint(0, 1),
            pe_disambiguity=rng.randint(0, 1)))
    return out


# codeword cases, with expected values taken from the standard here rather than from the model

# data tones of each RU size by its first RU Allocation index, full and quarter symbol
RU_TONES = {0: (24, 6), 37: (48, 12), 53: (102, 24), 61: (234, 60), 65: (468, 120), 67: (980, 240)}

# bits per subcarrier and code rate by HE-MCS or EHT-MCS
MCS_CODING = (
    (1, Fraction(1, 2)), (2, Fraction(1, 2)), (2, Fraction(3, 4)), (4, Fraction(1, 2)),
    (4, Fraction(3, 4)), (6, Fraction(2, 3)), (6, Fraction(3, 4)), (6, Fraction(5, 6)),
    (8, Fraction(3, 4)), (8, Fraction(5, 6)), (10, Fraction(3, 4)), (10, Fraction(5, 6)),
    (12, Fraction(3, 4)), (12, Fraction(5, 6)),
)

# LTF and data symbol durations in ns by GI And LTF Type, and LTF count by its field
LTF_NS = (4800, 8000, 16000)
SYMBOL_NS = (14400, 14400, 16000)
LTF_COUNT = (1, 2, 4, 6, 8)


def padding(trig):
    """N_SYM, N_pld, N_avbits,init and N_avbits of a TB PPDU with LDPC (IEEE Std 802.11ax-2021, 27.3.12)."""
    index = trig["ru_alloc"] >> 1
    tones, tones_short = RU_TONES[max(first for first in RU_TONES if first <= index)]
    n_bpscs, rate = MCS_CODING[trig["mcs"]]

    # 20 us of legacy preamble, then 20 us of RL-SIG, HE-SIG-A or U-SIG, and STF
    txtime = (trig["ul_length"] + 5) // 3 * 4000 + 20000
    preamble = 40000 + LTF_COUNT[trig["num_ltf"]] * LTF_NS[trig["gi_ltf_type"]]
    n_sym = (txtime - preamble) // SYMBOL_NS[trig["gi_ltf_type"]] - trig["pe_disambiguity"]

    a = trig["pre_fec_pad"] or 4
    if not trig["ldpc_extra"]:
        a_init, n_sym_init = a, n_sym
    elif a == 1:
        a_init, n_sym_init = 4, n_sym - 1
    else:
        a_init, n_sym_init = a - 1, n_sym

    n_cbps = tones * n_bpscs
    n_cbps_short = tones_short * n_bpscs
    n_dbps = math.floor(n_cbps * rate)
    n_dbps_short = math.floor(n_cbps_short * rate)
    n_pld = (n_sym_init - 1) * n_dbps + (n_dbps if a_init == 4 else a_init * n_dbps_short)
    avbits_init = (n_sym_init - 1) * n_cbps + (n_cbps if a_init == 4 else a_init * n_cbps_short)
    n_avbits = (n_sym - 1) * n_cbps + (n_cbps if a == 4 else a * n_cbps_short)
    enough = n_sym >= 1 + trig["ldpc_extra"] and txtime > preamble
    return enough, n_sym, n_pld, avbits_init, n_avbits


def table_19_16(n_pld, avbits, rate):
    """N_CW and L_LDPC of IEEE Std 802.11-2020, Table 19-16, applied to N_avbits,init."""
    if avbits <= 648:
        return 1, 1296 if avbits >= n_pld + 912 * (1 - rate) else 648
    if avbits <= 1296:
        return 1, 1944 if avbits >= n_pld + 1464 * (1 - rate) else 1296
    if avbits <= 1944:
        return 1, 1944
    if avbits <= 2592:
        return 2, 1944 if avbits >= n_pld + 2916 * (1 - rate) else 1296
    return math.ceil(n_pld / (1944 * rate)), 1944


def table_row(avbits):
    return sum(avbits > limit for limit in (648, 1296, 1944, 2592))


CODEWORD_FIELDS = ("n_sym", "n_pld", "avbits_init", "n_avbits", "psdu_bytes", "n_cw", "length", "n_shrt",
                   "n_punc", "n_rep")


def codeword_case(trig, n_pld=None):
    """Expected results of one trigger, optionally with N_pld replaced (IEEE Std 802.11-2020, 19.3.11.7.5)."""
    enough, n_sym, natural_pld, avbits_init, n_avbits = padding(trig)
    n_pld = natural_pld if n_pld is None else n_pld
    rate = MCS_CODING[trig["mcs"]][1]
    n_cw, length = table_19_16(n_pld, avbits_init, rate)
    info = int(length * rate)
    n_shrt = max(0, n_cw * info - n_pld)
    n_punc = max(0, n_cw * length - n_avbits - n_shrt)
    n_rep = max(0, n_avbits - n_cw * (length - info) - n_pld)
    supported = enough and n_pld >= 24 and math.ceil(n_punc / n_cw) <= length - info
    return supported, dict(n_sym=n_sym, n_pld=n_pld, avbits_init=avbits_init, n_avbits=n_avbits,
                           psdu_bytes=(n_pld - 16) // 8, n_cw=n_cw, length=length, n_shrt=n_shrt,
                           n_punc=n_punc, n_rep=n_rep)


# HE Basic trigger, UL Length 52, RU242 at HE-MCS 11, a = 1 with the extra segment, and its figures:
# two 1,296-bit codewords, because 2,340 < 1,950 + 2,916 x 1/6
TWO_CODEWORDS = trigger(ul_length=52, gi_ltf_type=2, num_ltf=0, ru_alloc=61 << 1, mcs=11,
                        pre_fec_pad=1, ldpc_extra=1)
TWO_CODEWORDS_FIGURES = dict(n_sym=2, n_pld=1950, avbits_init=2340, n_avbits=2940, psdu_bytes=241,
                             n_cw=2, length=1296, n_shrt=210, n_punc=0, n_rep=558)

# more triggers in the two-codeword row, each with two 1,296-bit codewords
TWO_CODEWORD_TRIGGERS = [
    trigger(eht=1, ul_length=34, gi_ltf_type=2, num_ltf=0, ru_alloc=67 << 1, mcs=11, pre_fec_pad=1),
    trigger(eht=1, ul_length=46, gi_ltf_type=2, num_ltf=0, ru_alloc=53 << 1, mcs=12, pre_fec_pad=3),
    trigger(ul_length=34, gi_ltf_type=2, num_ltf=0, ru_alloc=65 << 1, mcs=6, pre_fec_pad=3),
]


def codeword_sweep():
    """The smallest and largest N_avbits,init that a trigger reaches in each row of the table at each
    rate, then both sides of each margin at the largest."""
    ends = {}
    for eht, first, gi_ltf, pad, extra in product((0, 1), RU_TONES, range(3), range(4), (0, 1)):
        for mcs, ul_length in product(range(14 if eht else 12), range(1, 121, 3)):
            trig = trigger(eht=eht, ru_alloc=first << 1, mcs=mcs, gi_ltf_type=gi_ltf, num_ltf=0,
                           pre_fec_pad=pad, ldpc_extra=extra, ul_length=ul_length)
            supported, expect = codeword_case(trig)
            if not supported:
                continue
            key = (MCS_CODING[mcs][1], table_row(expect["avbits_init"]))
            low, high = ends.get(key, ((None, 1 << 30), (None, -1)))
            if expect["avbits_init"] < low[1]:
                low = (trig, expect["avbits_init"])
            if expect["avbits_init"] > high[1]:
                high = (trig, expect["avbits_init"])
            ends[key] = (low, high)
    assert len(ends) == 20, sorted(ends)

    # The margin never holds for a TB PPDU, whose N_pld fills N_avbits,init at the code rate, so
    # the testbench forces a smaller N_pld into the unit to reach the other side.
    cases = []
    for (rate, row), (low, high) in sorted(ends.items()):
        cases += [(low[0], None), (high[0], None)]
        if row in (0, 1, 3):
            margin = (912, 1464, None, 2916)[row] * (1 - rate)
            cases += [(high[0], int(high[1] - margin)), (high[0], int(high[1] - margin) + 1)]
    return cases


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/ldpc/cases")
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    seed, gain = 0x5A3, 16384

    # parameter cases
    triggers = PARAM_TRIGGERS + random_triggers(rng, 40)
    trig_lines, expect_lines = [], []
    for trig in triggers:
        ok, reason, ppdu = params.compute(trig, seed, gain)
        trig_lines.append(f"{params.pack(params.TRIG_FIELDS, trig):037x}")
        expect_lines.append(f"{int(ok):x}{reason:x}{params.pack(params.PPDU_FIELDS, ppdu):062x}")
    (out / "trig.hex").write_text("\n".join(trig_lines) + "\n")
    (out / "params_expect.hex").write_text("\n".join(expect_lines) + "\n")

    # encoder cases, the workload last
    manifest = []
    encoder_triggers = ENCODER_TRIGGERS[:-1] + wanted_cases(rng) + ENCODER_TRIGGERS[-1:]
    for index, trig in enumerate(encoder_triggers):
        ok, reason, ppdu = params.compute(trig, seed + index, gain)
        assert ok, (index, reason)
        psdu = [rng.randrange(256) for _ in range(ppdu["psdu_bytes"])]
        bits = ldpc.coded_bits(ppdu, psdu)
        width = ppdu["n_bpscs"]
        transfers = [sum(bits[k + b] << b for b in range(width)) for k in range(0, len(bits), width)]
        words = [sum(psdu[k + b] << (8 * b) for b in range(min(8, len(psdu) - k)))
                 for k in range(0, len(psdu), 8)]
        (out / f"enc{index}_psdu.hex").write_text("".join(f"{w:016x}\n" for w in words) or "0\n")
        (out / f"enc{index}_cb.hex").write_text("".join(f"{t:03x}\n" for t in transfers))
        manifest.append(f"{params.pack(params.PPDU_FIELDS, ppdu):062x}")
        manifest.append(f"{len(words):062x}")
        manifest.append(f"{len(transfers):062x}")
        print(f"encoder case {index}: L={(648, 1296, 1944)[ppdu['ldpc_len']]} R={ppdu['rate']} "
              f"N_CW={ppdu['n_cw']} N_SYM={ppdu['n_sym']} shrt={ppdu['shrt_base']}+{ppdu['shrt_extra']} "
              f"punc={ppdu['punc_base']}+{ppdu['punc_extra']} rep={ppdu['rep_base']}+{ppdu['rep_extra']} "
              f"bytes={ppdu['psdu_bytes']}")
    (out / "encoder.hex").write_text("\n".join(manifest) + "\n")

    # codeword cases: trigger, forced N_pld or 0, then the expected values in CODEWORD_FIELDS order
    supported, expect = codeword_case(TWO_CODEWORDS)
    assert supported and expect == TWO_CODEWORDS_FIGURES, expect
    cases = [(TWO_CODEWORDS, None)] + [(trig, None) for trig in TWO_CODEWORD_TRIGGERS] + codeword_sweep()
    assert len(cases) <= 128, len(cases)
    codeword_lines = []
    for index, (trig, n_pld) in enumerate(cases):
        supported, expect = codeword_case(trig, n_pld)
        assert supported, (index, expect)
        if index <= len(TWO_CODEWORD_TRIGGERS):
            assert (expect["n_cw"], expect["length"]) == (2, 1296), (index, expect)
        codeword_lines.append(f"{params.pack(params.TRIG_FIELDS, trig):037x}")
        codeword_lines += [f"{value:x}" for value in [n_pld or 0] + [expect[name] for name in CODEWORD_FIELDS]]
        rate = MCS_CODING[trig["mcs"]][1]
        print(f"codeword case {index}: row {table_row(expect['avbits_init']) + 1} R={rate} "
              f"N_avbits,init={expect['avbits_init']} N_pld={expect['n_pld']}{' forced' if n_pld else ''} "
              f"N_CW={expect['n_cw']} L={expect['length']}")
    (out / "codeword.hex").write_text("\n".join(codeword_lines) + "\n")

    (out / "counts.hex").write_text(f"{len(triggers):x}\n{len(encoder_triggers):x}\n{len(cases):x}\n")
    print(f"{len(triggers)} parameter cases, {len(encoder_triggers)} encoder cases, {len(cases)} codeword cases "
          f"in {out}")


if __name__ == "__main__":
    main()
