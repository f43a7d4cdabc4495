"""PPDU parameters of an HE or EHT TB PPDU in 80 MHz, single stream, from the trigger.

Bit-exact with rtl/uls_ppdu_params.sv. Field names follow uls_pkg::trig_info_t and uls_pkg::ppdu_t.
"""

# reason codes for supported = 0
REASON_NONE = 0
REASON_BCC = 1
REASON_DCM = 2
REASON_STBC = 3
REASON_BANDWIDTH = 4
REASON_STREAMS = 5
REASON_MCS_RESERVED = 6
REASON_RU = 7
REASON_MCS_EHT_DUP = 8
REASON_GI_LTF = 9
REASON_LTF_COUNT = 10
REASON_LENGTH = 11

# ru_size codes and their data tones, full and quarter symbol (IEEE Std 802.11ax-2021, 27.3.12.13)
RU_FIRST_INDEX = (0, 37, 53, 61, 65, 67)
DATA_TONES = (24, 48, 102, 234, 468, 980)
DATA_TONES_SHORT = (6, 12, 24, 60, 120, 240)

# MCS -> (bits per subcarrier, rate code), HE-MCS 0-11 and EHT-MCS 0-13
MCS_TABLE = (
    (1, 0), (2, 0), (2, 2), (4, 0), (4, 2), (6, 1), (6, 2), (6, 3),
    (8, 2), (8, 3), (10, 2), (10, 3), (12, 2), (12, 3),
)
RATE_FRACTION = ((1, 2), (2, 3), (3, 4), (5, 6))

# HE-LTF or EHT-LTF symbol and data symbol lengths in units of 0.8 us, by GI And LTF Type
LTF_TICKS = (6, 10, 20)
SYMBOL_TICKS = (18, 18, 20)
LTF_COUNT = (1, 2, 4, 6, 8)


def ru_size_of(index):
    size = 0
    for code, first in enumerate(RU_FIRST_INDEX):
        if index >= first:
            size = code
    return size


def compute(trig, scrambler_seed, tx_gain):
    """Returns (supported, reason, ppdu dict)."""
    ppdu = {name: 0 for name in PPDU_FIELDS}
    eht = trig["eht"]
    mcs = trig["mcs"]
    ru_index = trig["ru_alloc"] >> 1

    # what we don't build
    reason = REASON_NONE
    if not trig["fec_ldpc"]:
        reason = REASON_BCC
    elif trig["dcm"]:
        reason = REASON_DCM
    elif trig["ul_stbc"]:
        reason = REASON_STBC
    elif trig["ul_bw"] != 2:
        reason = REASON_BANDWIDTH
    elif trig["ss_alloc"] != 0:
        reason = REASON_STREAMS
    elif (not eht and mcs > 11):
        reason = REASON_MCS_RESERVED
    elif eht and mcs > 13:
        reason = REASON_MCS_EHT_DUP
    elif (trig["ru_alloc"] & 1) or ru_index > 67 or (eht and trig["ps160"]):
        reason = REASON_RU
    elif eht and ru_index == 18:
        reason = REASON_RU
    elif trig["gi_ltf_type"] == 3:
        reason = REASON_GI_LTF
    elif trig["num_ltf"] > 4 or trig["doppler"]:
        reason = REASON_LTF_COUNT

    gi_ltf = trig["gi_ltf_type"] if trig["gi_ltf_type"] < 3 else 0
    ru_size = ru_size_of(min(ru_index, 67))
    n_bpscs, rate = MCS_TABLE[min(mcs, 13)]
    num, den = RATE_FRACTION[rate]
    n_ltf = LTF_COUNT[min(trig["num_ltf"], 4)]

    # N_SYM and PE from UL Length (IEEE Std 802.11ax-2021, 27.3.12 and 27.4.3)
    available = ((trig["ul_length"] + 5) // 3) * 5
    preamble = 25 + n_ltf * LTF_TICKS[gi_ltf]
    symbol = SYMBOL_TICKS[gi_ltf]
    span = available - preamble
    n_sym = span // symbol if span > 0 else 0
    pe_disambiguity = trig["pe_disambiguity"]
    if reason == REASON_NONE and n_sym < 1 + pe_disambiguity + trig["ldpc_extra"]:
        reason = REASON_LENGTH
    n_sym = max(n_sym - pe_disambiguity, 0)
    pe_symbols = (span - n_sym * symbol) // 5 if span > 0 else 0

    # initial and final segments of the last symbol
    n_sd = DATA_TONES[ru_size]
    n_cbps = n_sd * n_bpscs
    n_dbps = n_cbps * num // den
    n_cbps_short = DATA_TONES_SHORT[ru_size] * n_bpscs
    n_dbps_short = n_cbps_short * num // den
    a_factor = trig["pre_fec_pad"] if trig["pre_fec_pad"] else 4
    extra = trig["ldpc_extra"]
    if extra and a_factor == 1:
        a_init, n_sym_init = 4, n_sym - 1
    elif extra:
        a_init, n_sym_init = a_factor - 1, n_sym
    else:
        a_init, n_sym_init = a_factor, n_sym
    n_sym_init = max(n_sym_init, 1)
    last_dbps = n_dbps if a_init == 4 else a_init * n_dbps_short
    last_cbps_init = n_cbps if a_init == 4 else a_init * n_cbps_short
    last_cbps = n_cbps if a_factor == 4 else a_factor * n_cbps_short
    n_pld = (n_sym_init - 1) * n_dbps + last_dbps
    avbits_init = (n_sym_init - 1) * n_cbps + last_cbps_init
    n_avbits = (n_sym - 1) * n_cbps + last_cbps if n_sym > 0 else 0

    # codewords and length (IEEE Std 802.11-2020, 19.3.11.7.5, Table 19-16)
    if avbits_init <= 648:
        n_cw = 1
        ldpc_len = 1 if avbits_init * den >= n_pld * den + 912 * (den - num) else 0
    elif avbits_init <= 1296:
        n_cw = 1
        ldpc_len = 2 if avbits_init * den >= n_pld * den + 1464 * (den - num) else 1
    elif avbits_init <= 1944:
        n_cw = 1
        ldpc_len = 2
    elif avbits_init <= 2592:
        n_cw = 2
        ldpc_len = 2 if avbits_init * den >= n_pld * den + 2916 * (den - num) else 1
    else:
        info_1944 = 1944 * num // den
        n_cw = (n_pld + info_1944 - 1) // info_1944
        ldpc_len = 2
    length = (648, 1296, 1944)[ldpc_len]
    info_len = length * num // den

    n_shrt = max(0, n_cw * info_len - n_pld)
    n_punc = max(0, n_cw * length - n_avbits - n_shrt)
    n_rep = max(0, n_avbits - n_cw * (length - info_len) - n_pld)
    puncture_over = n_punc // n_cw + (1 if n_punc % n_cw else 0) > length - info_len
    if reason == REASON_NONE and (n_pld < 24 or puncture_over):
        reason = REASON_LENGTH

    ppdu.update(
        eht=eht, ru_index=min(ru_index, 127), ru_size=ru_size, n_bpscs=n_bpscs, rate=rate,
        gi=2 if gi_ltf == 2 else 1, ltf_type=gi_ltf, n_ltf=n_ltf, n_sym=n_sym,
        ldpc_len=ldpc_len, n_cw=n_cw,
        shrt_base=n_shrt // n_cw, shrt_extra=n_shrt % n_cw,
        punc_base=n_punc // n_cw, punc_extra=n_punc % n_cw,
        rep_base=n_rep // n_cw, rep_extra=n_rep % n_cw,
        n_pld=n_pld, n_avbits=n_avbits, psdu_bytes=max(n_pld - 16, 0) // 8,
        scrambler_seed=seed_of(scrambler_seed, eht), pe_symbols=min(pe_symbols, 7),
        power_scale=tx_gain,
    )
    ppdu["n_cbps"] = n_cbps
    return reason == REASON_NONE, reason, ppdu


def seed_of(seed, eht):
    """Initial scrambler state. A zero HE state would lock the 7-bit scrambler, so all ones is used."""
    if eht:
        return seed & 0x7FF
    return (seed & 0x7F) or 0x7F


# ppdu_t fields, most significant first, with their widths
PPDU_FIELDS = {
    "eht": 1, "ru_index": 7, "ru_size": 3, "n_bpscs": 4, "rate": 2, "gi": 2, "ltf_type": 2,
    "n_ltf": 4, "n_sym": 16, "ldpc_len": 2, "n_cw": 12, "shrt_base": 11, "shrt_extra": 12,
    "punc_base": 11, "punc_extra": 12, "rep_base": 16, "rep_extra": 12, "n_pld": 32,
    "n_avbits": 32, "psdu_bytes": 23, "scrambler_seed": 11, "pe_symbols": 3, "power_scale": 16,
}

TRIG_FIELDS = {
    "eht": 1, "trigger_type": 4, "ul_length": 12, "more_tf": 1, "cs_required": 1, "ul_bw": 2,
    "gi_ltf_type": 2, "mu_mimo_ltf_mode": 1, "num_ltf": 3, "ul_stbc": 1, "ldpc_extra": 1,
    "ap_tx_power": 6, "pre_fec_pad": 2, "pe_disambiguity": 1, "ul_spatial_reuse": 16,
    "doppler": 1, "ul_siga2_reserved": 9, "ru_alloc": 8, "ps160": 1, "fec_ldpc": 1, "mcs": 4,
    "dcm": 1, "ss_alloc": 6, "target_rssi": 7, "eof_time": 32, "cfo": 16, "rssi": 8,
}


def pack(fields, values):
    word = 0
    for name, width in fields.items():
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    return word


def unpack(fields, word):
    values = {}
    for name, width in reversed(list(fields.items())):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values
