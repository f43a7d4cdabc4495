#!/usr/bin/env python3
"""Search every legal trigger for an LDPC codeword whose repetition runs past its data bits."""

import argparse
import sys
import time
import traceback
from itertools import product
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from uls_model import params  # noqa: E402
from uls_model.ldpc import LENGTHS  # noqa: E402
from uls_model.ldpc_codes import RATES  # noqa: E402

# ppdu_t fields that the encoder's output reader takes
READER_FIELDS = ("ldpc_len", "rate", "n_cw", "shrt_base", "shrt_extra", "punc_base", "punc_extra",
                 "rep_base", "rep_extra")

# fields with a single accepted value
SINGLE_VALUES = {"fec_ldpc": 1, "dcm": 0, "ul_stbc": 0, "ul_bw": 2, "ss_alloc": 0, "doppler": 0}

# probe trigger: RU996, MCS 0, longest UL Length
# PS160 stays 0 because the parser clears it for HE and the unit rejects it for EHT.
PROBE = {"ru_alloc": 67 << 1, "mcs": 0, "gi_ltf_type": 0, "num_ltf": 0, "ul_length": 4095,
         "pre_fec_pad": 0, "ldpc_extra": 0, "pe_disambiguity": 0, "ps160": 0}

# scrambler seed and TX gain reach only the scrambler state and the power scale
SEED = 0x55
GAIN = 0


def trigger(eht, **changes):
    # fields that compute() never reads (trigger type, spatial reuse, AP power, RSSI) stay 0
    trig = {name: 0 for name in params.TRIG_FIELDS}
    trig.update(SINGLE_VALUES)
    trig.update(PROBE)
    trig["eht"] = eht
    trig.update(changes)
    return trig


def accepted(trig):
    return params.compute(trig, SEED, GAIN)[0]


def legal_values(eht):
    """Values of each enumerated field that the parameter unit accepts, the rest held at PROBE."""
    if not accepted(trigger(eht)):
        raise RuntimeError(f"probe trigger rejected (eht={eht})")

    # single-valued fields
    for name, value in SINGLE_VALUES.items():
        width = params.TRIG_FIELDS[name]
        for other in range(1 << width):
            if other != value and accepted(trigger(eht, **{name: other})):
                raise RuntimeError(f"{name}={other} accepted, so it is not single-valued")
    if eht and accepted(trigger(eht, ps160=1)):
        raise RuntimeError("EHT trigger with PS160 set accepted")

    # RU allocations by size
    sizes = {}
    for alloc in range(1 << params.TRIG_FIELDS["ru_alloc"]):
        trig = trigger(eht, ru_alloc=alloc)
        supported, _, ppdu = params.compute(trig, SEED, GAIN)
        if supported:
            sizes.setdefault(ppdu["ru_size"], []).append(alloc)

    legal = {"ru": sizes}
    for name in ("mcs", "gi_ltf_type", "num_ltf"):
        width = params.TRIG_FIELDS[name]
        legal[name] = [value for value in range(1 << width)
                       if accepted(trigger(eht, **{name: value}))]
    return legal


def symbol_classes(eht, gi_ltf_type, num_ltf, pe):
    """UL Lengths grouped by the N_SYM they give: {n_sym: (first UL Length, count)}."""
    classes = {}
    for length in range(1 << params.TRIG_FIELDS["ul_length"]):
        trig = trigger(eht, gi_ltf_type=gi_ltf_type, num_ltf=num_ltf, pe_disambiguity=pe,
                       ul_length=length)
        n_sym = params.compute(trig, SEED, GAIN)[2]["n_sym"]
        first, count = classes.get(n_sym, (length, 0))
        classes[n_sym] = (first, count + 1)
    return classes


def reader_view(ppdu):
    """The reader's fields as ppdu_t carries them, and the names of any that do not fit."""
    view = {}
    clipped = []
    for name in READER_FIELDS:
        mask = (1 << params.PPDU_FIELDS[name]) - 1
        view[name] = ppdu[name] & mask
        if view[name] != ppdu[name]:
            clipped.append(name)
    return view, clipped


def worst_codeword(view):
    """Codeword with the largest repeat count minus data bits, as (excess, index, repeat, data).

    The output reader flips repeat_in_parity when the repetition has read every data bit of the
    codeword, and only reads parity again when bits are still owed after that (excess > 0).
    """
    num, den = RATES[view["rate"]]
    info_len = LENGTHS[min(view["ldpc_len"], 2)] * num // den
    shorten_extra = view["shrt_extra"]
    repeat_extra = view["rep_extra"]

    # The extra bits go to the first codewords, so only three kinds of codeword exist.
    kinds = {0, min(shorten_extra, repeat_extra), max(shorten_extra, repeat_extra)}
    worst = None
    for index in sorted(kind for kind in kinds if kind < view["n_cw"]):
        data = (info_len - view["shrt_base"] - (index < shorten_extra)) & 0x7FF
        repeat = (view["rep_base"] + (index < repeat_extra)) & 0xFFFF
        if worst is None or repeat - data > worst[0]:
            worst = (repeat - data, index, repeat, data)
    return worst


def describe(fields):
    return " ".join(f"{name}={value}" for name, value in fields.items())


def search():
    totals = {"sets": 0, "supported": 0, "repeating": 0, "represented": 0}
    wraps = []
    boundary = []
    clipped_sets = []
    closest = None
    largest_repeat = None

    for eht in (0, 1):
        started = time.time()
        legal = legal_values(eht)
        name = "EHT" if eht else "HE"
        ru_text = ", ".join(f"RU{(26, 52, 106, 242, 484, 996)[size]} x{len(allocs)}"
                            for size, allocs in sorted(legal["ru"].items()))
        print(f"{name}: MCS {legal['mcs']}, GI/LTF types {legal['gi_ltf_type']}, "
              f"LTF codes {legal['num_ltf']}, allocations {ru_text}")

        # UL Length reaches the LDPC figures only through N_SYM, so one length stands for each N_SYM
        lengths = {key: symbol_classes(eht, *key)
                   for key in product(legal["gi_ltf_type"], legal["num_ltf"], (0, 1))}
        symbol_counts = sorted({n for classes in lengths.values() for n in classes})
        print(f"{name}: N_SYM {symbol_counts[0]} to {symbol_counts[-1]} over "
              f"{sum(len(classes) for classes in lengths.values())} UL Length classes")

        # RU position reaches the LDPC figures only through RU size, so one allocation per size
        pads = range(1 << params.TRIG_FIELDS["pre_fec_pad"])
        for size, mcs, pad, extra, key in product(sorted(legal["ru"]), legal["mcs"], pads, (0, 1),
                                                   lengths):
            allocs = legal["ru"][size]
            gi_ltf_type, num_ltf, pe = key
            for n_sym, (length, count) in lengths[key].items():
                fields = {"eht": eht, "ru_alloc": allocs[0], "mcs": mcs, "gi_ltf_type": gi_ltf_type,
                          "num_ltf": num_ltf, "pe_disambiguity": pe, "pre_fec_pad": pad,
                          "ldpc_extra": extra, "ul_length": length}
                supported, _, ppdu = params.compute(trigger(**fields), SEED, GAIN)
                totals["sets"] += 1
                if not supported:
                    continue

                totals["supported"] += 1
                totals["represented"] += count * len(allocs)
                view, clipped = reader_view(ppdu)
                if clipped:
                    clipped_sets.append((fields, clipped))
                if ppdu["rep_base"] == 0 and ppdu["rep_extra"] == 0:
                    continue

                totals["repeating"] += 1
                worst = worst_codeword(view)
                entry = (fields, ppdu, worst)
                if closest is None or worst[0] > closest[2][0]:
                    closest = entry
                if largest_repeat is None or worst[2] > largest_repeat[2][2]:
                    largest_repeat = entry
                if worst[0] > 0:
                    wraps.append(entry)
                elif worst[0] == 0:
                    boundary.append(entry)
        print(f"{name}: done in {time.time() - started:.0f} s")
    return totals, wraps, boundary, clipped_sets, closest, largest_repeat


def figures(ppdu, worst):
    excess, index, repeat, data = worst
    length = LENGTHS[min(ppdu["ldpc_len"], 2)]
    return (f"N_SYM={ppdu.get('n_sym', '-')} N_CW={ppdu['n_cw']} length={length} "
            f"N_shrt={ppdu['shrt_base'] * ppdu['n_cw'] + ppdu['shrt_extra']} "
            f"N_punc={ppdu['punc_base'] * ppdu['n_cw'] + ppdu['punc_extra']} "
            f"N_rep={ppdu['rep_base'] * ppdu['n_cw'] + ppdu['rep_extra']} "
            f"codeword {index}: repeat {repeat}, data {data}, excess {excess}")


def parse_inject(text):
    ppdu = {name: 0 for name in READER_FIELDS}
    ppdu["n_cw"] = 1
    for item in text.split(","):
        name, _, value = item.partition("=")
        if name not in READER_FIELDS:
            raise ValueError(f"--inject takes {', '.join(READER_FIELDS)}, not {name!r}")
        ppdu[name] = int(value, 0)
    return ppdu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", action="append", default=[], metavar="FIELD=VALUE,...",
                        help="also check a synthetic ppdu_t reader set, e.g. "
                             "ldpc_len=0,rate=0,n_cw=1,shrt_base=300,rep_base=40")
    args = parser.parse_args()

    injected = [(text, parse_inject(text)) for text in args.inject]
    started = time.time()
    totals, wraps, boundary, clipped_sets, closest, largest_repeat = search()

    # injected sets
    for text, ppdu in injected:
        view, clipped = reader_view(ppdu)
        fields = {"injected": text}
        if clipped:
            clipped_sets.append((fields, clipped))
        worst = worst_codeword(view)
        if worst[0] > 0:
            wraps.append((fields, ppdu, worst))

    print(f"parameter sets examined: {totals['sets']:,}")
    print(f"accepted by the parameter unit: {totals['supported']:,}")
    print(f"accepted with repetition: {totals['repeating']:,}")
    print(f"trigger field combinations represented: {totals['represented']:,}")
    if args.inject:
        print(f"injected sets: {len(args.inject)}")
    if largest_repeat is not None:
        print(f"largest repeat count: {describe(largest_repeat[0])}")
        print(f"  {figures(largest_repeat[1], largest_repeat[2])}")
    if closest is not None:
        print(f"closest to a wrap: {describe(closest[0])}")
        print(f"  {figures(closest[1], closest[2])}")
    print(f"sets whose repetition ends exactly on the last data bit: {len(boundary)}")
    for fields, ppdu, worst in boundary[:20]:
        print(f"  {describe(fields)}")
        print(f"    {figures(ppdu, worst)}")
    for fields, clipped in clipped_sets[:20]:
        print(f"DOES NOT FIT ppdu_t ({', '.join(clipped)}): {describe(fields)}")
    for fields, ppdu, worst in wraps:
        print(f"WRAPS: {describe(fields)}")
        print(f"  {figures(ppdu, worst)}")
    print(f"sets that wrap into the parity bits: {len(wraps)}")
    print(f"run time: {time.time() - started:.0f} s")

    if totals["supported"] == 0:
        print("REPETITION SEARCH FAIL: no accepted trigger was examined")
        return 1
    if wraps or clipped_sets:
        print("REPETITION SEARCH FAIL")
        return 1
    print("REPETITION SEARCH PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("REPETITION SEARCH FAIL: exception")
        sys.exit(2)
