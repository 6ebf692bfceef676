# ------------------------------------------------------------------------------
# decode.py  Decoder of the per-lane chunk streams
# ------------------------------------------------------------------------------

from engine import (
    LANES, SLOTS, COLUMNS, DICT_ENTRIES, CONTEXT_WORDS, WORD_BITS, LAST_STATE,
    SET_FIELD, SET_MAP, SET_SEED, DICT_WRITE, CTX_WRITE,
    ModelError, bits, context_location, field_hash,
)
from tables import LPS_TABLE, LPS_NEXT, mps_next


def configuration_stream(beats):
    # Data beats keep only their flags, so the decoder never sees record bytes.
    events = []
    for tuser, tlast, tdata in beats:
        if tuser:
            events.append(("config", tdata))
        else:
            events.append(("data", tlast))
    return events


# ------------------------------------------------------------------------------
# Arithmetic decoder
# ------------------------------------------------------------------------------

class BinDecoder:

    def __init__(self, words):
        self.code = 0
        for word in words:
            self.code = self.code << WORD_BITS | word
        self.total_bits = len(words) * WORD_BITS
        self.position = 0
        self.range = 510
        self.bits = 0
        self.offset = self.take(9)

    def take(self, count):
        value = 0
        for _ in range(count):
            bit = 0
            if self.position < self.total_bits:
                bit = (self.code >> (self.total_bits - 1 - self.position)) & 1
            self.position += 1
            value = value << 1 | bit
        return value

    def context_bin(self, state, mps):
        lps_range = LPS_TABLE[state][(self.range >> 6) & 3]
        mps_range = self.range - lps_range
        if self.offset < mps_range:
            bin_value = mps
            self.range = mps_range
            state = mps_next(state)
        else:
            bin_value = mps ^ 1
            self.offset -= mps_range
            self.range = lps_range
            if state == 0:
                mps ^= 1
            state = LPS_NEXT[state]

        while self.range < 256:
            self.range <<= 1
            self.offset = self.offset << 1 | self.take(1)
            self.bits += 1
        return bin_value, state, mps

    def bypass_group(self, count):
        self.offset = self.offset << count | self.take(count)
        value = self.offset // self.range
        if value >= 1 << count:
            raise ModelError("bypass value out of range")
        self.offset -= value * self.range
        self.bits += count
        return value

    def finish(self):
        expected = -(-(self.bits + 1) // WORD_BITS)
        if expected * WORD_BITS != self.total_bits:
            raise ModelError("chunk holds %d code words, the coder ends after %d" % (self.total_bits // WORD_BITS, expected))


# ------------------------------------------------------------------------------
# Lane decoder
# ------------------------------------------------------------------------------

class LaneDecoder:

    def __init__(self, words, bypass_bins=8):
        self.words = list(words)
        self.next_word = 0
        self.bypass_bins = bypass_bins
        self.dictionary = [[None] * DICT_ENTRIES for _ in range(SLOTS)]
        self.context = [[None] * CONTEXT_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        self.seed = [0] * SLOTS
        self.prev_hit = [0] * SLOTS

    def context_bin(self, decoder, slot, prev_hit, node):
        sram, word, byte = context_location(slot, prev_hit, node)
        data = self.context[sram][word]
        if data is None:
            raise ModelError("decoder reads an unloaded context word")
        value = (data >> (8 * byte)) & 0xFF
        state = value & 0x3F
        if state > LAST_STATE:
            raise ModelError("context state 63 loaded")
        bin_value, state, mps = decoder.context_bin(state, (value >> 6) & 1)
        data &= ~(0xFF << (8 * byte))
        self.context[sram][word] = data | (mps << 6 | state) << (8 * byte)
        return bin_value

    def next_chunk(self):
        start = self.next_word
        while True:
            if self.next_word >= len(self.words):
                raise ModelError("lane stream ends inside a chunk")
            last, data = self.words[self.next_word]
            self.next_word += 1
            if last:
                return [word for _, word in self.words[start:self.next_word - 1]], data

    def decode_chunk(self, layout):
        code_words, count = self.next_chunk()
        if not code_words:
            raise ModelError("chunk without a code word")
        if count and not layout:
            raise ModelError("chunk of a lane that owns no enabled field")
        decoder = BinDecoder(code_words)
        values = []
        for position in range(count):
            column, slot, width = layout[position % len(layout)]
            values.append((position // len(layout), column, self.decode_field(decoder, slot, width)))
        decoder.finish()
        return values

    def decode_field(self, decoder, slot, width):
        prev_hit = self.prev_hit[slot]
        hit = self.context_bin(decoder, slot, prev_hit, 0)
        if hit:
            node = 1
            for _ in range(8):
                node = 2 * node + self.context_bin(decoder, slot, prev_hit, node)
            address = node - 256
            value = self.dictionary[slot][address]
            if value is None:
                raise ModelError("decoded hit on an unloaded dictionary entry")
            if value >> (8 * width) or field_hash(self.seed[slot], value, width) != address:
                raise ModelError("decoded hit does not hash to its address")
        else:
            value = 0
            for _ in range(WORD_BITS // self.bypass_bins):
                value = value << self.bypass_bins | decoder.bypass_group(self.bypass_bins)
            if value >> (8 * width):
                raise ModelError("decoded miss wider than its field")
        self.prev_hit[slot] = hit
        return value


# ------------------------------------------------------------------------------
# Engine decoder
# ------------------------------------------------------------------------------

def decode_segment(events, lane_words, bypass_bins=8):
    lanes = [LaneDecoder(lane_words[lane], bypass_bins) for lane in range(LANES)]
    enable = [0] * COLUMNS
    width = [1] * COLUMNS
    map_lane = [column // SLOTS for column in range(COLUMNS)]
    map_slot = [column % SLOTS for column in range(COLUMNS)]
    discarding = True
    packets = []

    for kind, payload in events:
        if kind == "config":
            discarding = False
            opcode = bits(payload, 7, 0)
            lane = bits(payload, 17, 16)
            slot = bits(payload, 25, 24)
            if opcode == SET_FIELD:
                index = bits(payload, 11, 8)
                enable[index] = bits(payload, 16, 16)
                width[index] = bits(payload, 34, 32) + 1
            elif opcode == SET_MAP:
                column = bits(payload, 11, 8)
                map_lane[column] = lane
                map_slot[column] = slot
            elif opcode == SET_SEED:
                lanes[lane].seed[slot] = bits(payload, 71, 64)
            elif opcode == DICT_WRITE:
                lanes[lane].dictionary[slot][bits(payload, 39, 32)] = bits(payload, 127, 64)
            elif opcode == CTX_WRITE:
                lanes[lane].context[bits(payload, 32, 32)][bits(payload, 46, 40)] = bits(payload, 127, 64)
            continue

        if discarding or not payload:
            continue

        records = {}
        for lane in range(LANES):
            layout = [(column, map_slot[column], width[column])
                      for column in range(COLUMNS) if enable[column] and map_lane[column] == lane]
            for record, column, value in lanes[lane].decode_chunk(layout):
                records.setdefault(record, {})[column] = value
        packets.append([records[index] for index in sorted(records)])

    for lane in lanes:
        if lane.next_word != len(lane.words):
            raise ModelError("lane stream holds words after its last chunk")
    return packets


def decode_lane_tokens(tokens, words, bypass_bins=8):
    # Lane cases carry their own token stream, so field slots and widths come from it.
    from engine import KIND_FIELD, KIND_DICT, KIND_CONTEXT, KIND_SEED, KIND_FLUSH
    lane = LaneDecoder(words, bypass_bins)
    decoded = []
    pending = []
    decoder = None
    for kind, slot, field_width, address, data in tokens:
        if kind == KIND_DICT:
            lane.dictionary[slot][address] = data
        elif kind == KIND_CONTEXT:
            lane.context[address >> 7][address & 0x7F] = data
        elif kind == KIND_SEED:
            lane.seed[slot] = data & 0xFF
        elif kind == KIND_FIELD:
            if decoder is None:
                code_words, count = lane.next_chunk()
                decoder = BinDecoder(code_words)
                pending = [count, 0]
            decoded.append(lane.decode_field(decoder, slot, field_width + 1))
            pending[1] += 1
        elif kind == KIND_FLUSH:
            if decoder is None:
                code_words, count = lane.next_chunk()
                decoder = BinDecoder(code_words)
                pending = [count, 0]
            if pending[0] != pending[1]:
                raise ModelError("count word %d, chunk holds %d fields" % tuple(pending))
            decoder.finish()
            decoder = None
    return decoded
