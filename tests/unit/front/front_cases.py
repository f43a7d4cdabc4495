#!/usr/bin/env python3
"""Writes the MAC packets and expected parser verdicts of the front unit test."""

import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from uls_model import parser  # noqa: E402

KIND_TRIGGER = 0
KIND_PSDU = 1
KIND_DRAIN = 2
KIND_SPARE = 3

AID = 0x2A5

# PSDUs that only the bench's directed cases send, in bytes
SPARE_PSDU_BYTES = (7, 60, 20, 33)


def random_user(rng, aid):
    return {"aid": aid, "ru_alloc": rng.getrandbits(8), "fec_ldpc": rng.getrandbits(1),
            "mcs": rng.getrandbits(4), "dcm": rng.getrandbits(1), "ss_alloc": rng.getrandbits(6),
            "target_rssi": rng.getrandbits(7), "ps160": rng.getrandbits(1)}


def random_fields(rng, eht):
    fields = {name: rng.getrandbits(width) for name, _, width in parser.COMMON_FIELDS}
    fields["trigger_type"] = 0
    fields["ul_siga2_reserved"] = 0x1FF
    fields.update(random_user(rng, AID))
    fields["eht"] = int(eht)
    return fields


def other_users(rng, count):
    return [random_user(rng, rng.choice([1, 5, 300, 2006, AID ^ 1])) for _ in range(count)]


def with_fcs(body, clear_bit=None):
    body = bytearray(body)
    if clear_bit is not None:
        body[16 + clear_bit // 8] &= ~(1 << (clear_bit % 8)) & 0xFF
    fcs = zlib.crc32(bytes(body)) & 0xFFFFFFFF
    return bytes(body) + fcs.to_bytes(4, "little")


def trigger_cases(rng):
    """Trigger MPDUs: ordinary ones at every User Info phase first, then each reject."""
    cases = []
    for position in range(6):
        for eht in (False, True):
            fields = random_fields(rng, eht)
            cases.append(parser.build_trigger(fields, before=other_users(rng, position),
                                              others=other_users(rng, rng.randrange(3)),
                                              padding=rng.choice([0, 2, 3, 7])))
    fields = random_fields(rng, True)
    he_fields = random_fields(rng, False)
    cases.append(parser.build_trigger(fields, special=False))
    cases.append(parser.build_trigger(fields, special=False, p160=1))
    cases.append(parser.build_trigger(fields, bad_fcs=True))
    cases.append(parser.build_trigger(dict(fields, trigger_type=1)))
    cases.append(parser.build_trigger(dict(fields, aid=None), others=other_users(rng, 4)))
    cases.append(parser.build_trigger(fields, frame_control=0x0094))
    # our field after the padding is not ours
    body = parser.build_trigger(dict(he_fields, aid=None), padding=0)[:-4]
    cases.append(with_fcs(body + b"\xff\xff" + parser.user_info(he_fields)))
    # an EHT trigger that announces a Special User Info field but starts with ours
    body = parser.build_trigger(fields, special=False)[:-4]
    cases.append(with_fcs(body, clear_bit=55))
    # short frames and our field cut by the FCS
    header = parser.build_trigger(he_fields, padding=0)[:-4]
    for cut in (0, 5, 20, 24, 25, 29):
        cases.append(with_fcs(header[:cut]))
    cases.append(header[:-1] + bytes(4))
    cases.append(b"")
    return cases


def main():
    argp = argparse.ArgumentParser(description=__doc__)
    argp.add_argument("--out", default="build/front/vectors")
    argp.add_argument("--seed", type=int, default=1)
    args = argp.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    words = []
    kinds = []
    expected = []
    for index, mpdu in enumerate(trigger_cases(rng)):
        vector = parser.rx_vector(rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(8))
        packet = vector.to_bytes(8, "little") + mpdu
        verdict = parser.parse_packet(packet, AID)
        info = 0 if verdict["reject"] else parser.pack_trig_info(verdict["trig"])
        kinds.append(KIND_TRIGGER)
        expected.append((verdict["reject_code"] << 148) | info)
        words += parser.packet_words(packet)
        # every third trigger is followed by a PSDU, forwarded or drained
        if index % 3 == 1:
            psdu = bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 90)))
            kinds.append(KIND_PSDU if index % 2 else KIND_DRAIN)
            words += parser.packet_words(psdu)
    for length in SPARE_PSDU_BYTES:
        kinds.append(KIND_SPARE)
        words += parser.packet_words(bytes(rng.getrandbits(8) for _ in range(length)))

    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        for data, keep, last in words:
            handle.write("%019x\n" % ((int(last) << 72) | (keep << 64) | data))
    with open(os.path.join(args.out, "kinds.hex"), "w") as handle:
        handle.writelines("%x\n" % kind for kind in kinds)
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        handle.writelines("%038x\n" % value for value in expected)
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("%x\n%x\n%x\n%x\n" % (len(words), len(kinds), len(expected), AID))
    accepted = sum(1 for value in expected if not value >> 148)
    print("front cases: %d words, %d packets, %d triggers, %d accepted"
          % (len(words), len(kinds), len(expected), accepted))


if __name__ == "__main__":
    main()
