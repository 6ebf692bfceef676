#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# selftest.py  Short self-test of the reference model
# ------------------------------------------------------------------------------

import random
import sys

from engine import (
    KIND_FIELD, KIND_DICT, KIND_CONTEXT, KIND_SEED, KIND_FLUSH,
    Coder, Lane, crc8, field_hash, pack_code,
)
from decode import decode_lane_tokens
from gen_cases import context_word
from tables import LPS_TABLE, LPS_NEXT

failures = []


def check(name, condition):
    print("%-44s %s" % (name, "pass" if condition else "FAIL"))
    if not condition:
        failures.append(name)


# Tables
check("LPS table spot values", LPS_TABLE[0] == (128, 176, 208, 240) and LPS_TABLE[62] == (6, 7, 8, 9))
check("LPS transitions spot values", LPS_NEXT[0] == 0 and LPS_NEXT[12] == 9 and LPS_NEXT[62] == 38)

# Hash
check("CRC-8 check value of 123456789 is 0xF4", crc8(0, b"123456789") == 0xF4)
check("CRC-8 of one byte 0x31 is 0x97", field_hash(0, 0x31, 1) == 0x97)
check("CRC-8 of 0x0102030405060708 seed 0x5A", field_hash(0x5A, 0x0102030405060708, 8) == 0x0D)

# Worked example and empty chunk
coder = Coder()
state, mps = coder.context_bin(1, 0, 0)
code, code_bits = coder.terminate()
check("worked example codes 11 and flips the MPS", (code, code_bits, state, mps) == (3, 2, 0, 1))

coder = Coder()
code, code_bits = coder.terminate()
check("empty chunk codes one zero bit", (code, code_bits) == (0, 1) and pack_code(code, code_bits) == [0])

# Random lane traffic decodes for every bypass width
generator = random.Random(7)
tokens = [(KIND_SEED, slot, 0, 0, generator.getrandbits(8)) for slot in range(4)]
tokens += [(KIND_DICT, slot, 0, address, generator.getrandbits(64)) for slot in range(4) for address in range(256)]
tokens += [(KIND_CONTEXT, 0, 0, address, context_word(generator)) for address in range(256)]
seeds = [token[4] for token in tokens[:4]]
for chunk in range(4):
    for _ in range(40):
        slot = generator.randrange(4)
        width = generator.randrange(1, 9)
        if generator.random() < 0.5:
            value = generator.getrandbits(8 * width)
        else:
            value = generator.getrandbits(8 * width)
            address = field_hash(seeds[slot], value, width)
            tokens.append((KIND_DICT, slot, 0, address, value))
        tokens.append((KIND_FIELD, slot, width - 1, 0, value))
    tokens.append((KIND_FLUSH, 0, 0, 0, 0))

outputs = []
for bypass_bins in (4, 8, 16):
    lane = Lane(bypass_bins)
    for token in tokens:
        lane.token(*token)
    outputs.append(lane.words)
    expected = [token[4] for token in tokens if token[0] == KIND_FIELD]
    check("decode of random traffic, BYPASS_BINS %d" % bypass_bins,
          decode_lane_tokens(tokens, lane.words, bypass_bins) == expected)
check("code independent of BYPASS_BINS", outputs[0] == outputs[1] == outputs[2])
check("count words close every chunk", [data for last, data in outputs[1] if last] == [40, 40, 40, 40])

if failures:
    print("selftest: %d FAILED" % len(failures))
    sys.exit(1)
print("selftest: all passed")
