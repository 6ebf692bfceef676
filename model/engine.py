# ------------------------------------------------------------------------------
# engine.py  Bit-exact reference model of the compression engine
# ------------------------------------------------------------------------------

from tables import LPS_TABLE, LPS_NEXT, LAST_STATE, mps_next

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

LANES          = 4
SLOTS          = 4
COLUMNS        = 16
BEAT_BYTES     = 16
MAX_LENGTH     = 128
DICT_ENTRIES   = 256
CONTEXT_WORDS  = 128
RANGE_START    = 510
WORD_BITS      = 64
WORD_MASK      = (1 << WORD_BITS) - 1

KIND_FIELD     = 0
KIND_DICT      = 1
KIND_CONTEXT   = 2
KIND_SEED      = 3
KIND_FLUSH     = 4

SET_LENGTH     = 0x01
SET_FIELD      = 0x02
SET_MAP        = 0x03
SET_SEED       = 0x04
DICT_WRITE     = 0x05
CTX_WRITE      = 0x06


class ModelError(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# ------------------------------------------------------------------------------
# Hash
# ------------------------------------------------------------------------------

def crc8_byte(register, byte):
    register ^= byte
    for _ in range(8):
        if register & 0x80:
            register = ((register << 1) ^ 0x07) & 0xFF
        else:
            register = (register << 1) & 0xFF
    return register


def crc8(seed, data):
    register = seed
    for byte in data:
        register = crc8_byte(register, byte)
    return register


def field_hash(seed, value, width):
    return crc8(seed, value.to_bytes(8, "little")[:width])


# ------------------------------------------------------------------------------
# Configuration beats
# ------------------------------------------------------------------------------

def beat_set_length(length):
    return SET_LENGTH | (length - 1) << 8


def beat_set_field(index, enable, offset, width):
    return SET_FIELD | index << 8 | int(enable) << 16 | offset << 24 | (width - 1) << 32


def beat_set_map(column, lane, slot):
    return SET_MAP | column << 8 | lane << 16 | slot << 24


def beat_set_seed(lane, slot, seed):
    return SET_SEED | lane << 16 | slot << 24 | seed << 64


def beat_dict_write(lane, slot, address, entry):
    return DICT_WRITE | lane << 16 | slot << 24 | address << 32 | entry << 64


def beat_ctx_write(lane, sram, word, data):
    return CTX_WRITE | lane << 16 | sram << 32 | word << 40 | data << 64


# ------------------------------------------------------------------------------
# Context addressing
# ------------------------------------------------------------------------------

def context_location(slot, prev_hit, node):
    sram = slot >> 1
    word = (slot & 1) << 6 | prev_hit << 5 | node >> 3
    return sram, word, node & 7


# ------------------------------------------------------------------------------
# Arithmetic coder
# ------------------------------------------------------------------------------

class Coder:

    def __init__(self):
        self.restart()

    def restart(self):
        self.range = RANGE_START
        self.low = 0
        self.bits = 0

    def context_bin(self, bin_value, state, mps):
        lps_range = LPS_TABLE[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if bin_value == mps:
            state = mps_next(state)
        else:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                mps ^= 1
            state = LPS_NEXT[state]

        while self.range < 256:
            self.range <<= 1
            self.low <<= 1
            self.bits += 1
        return state, mps

    def bypass_group(self, value, count):
        self.low = (self.low << count) + value * self.range
        self.bits += count

    def terminate(self):
        final = -(-self.low // 256) * 256
        if not self.low <= final < self.low + self.range:
            raise ModelError("termination value outside the interval")
        if self.low + self.range > 1 << (self.bits + 9):
            raise ModelError("coder invariant broken")
        code_bits = self.bits + 1
        code = final >> 8
        self.restart()
        return code, code_bits


def pack_code(code, code_bits):
    word_count = -(-code_bits // WORD_BITS)
    padded = code << (word_count * WORD_BITS - code_bits)
    words = []
    for index in range(word_count - 1, -1, -1):
        words.append((padded >> (index * WORD_BITS)) & WORD_MASK)
    return words


# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

class Lane:

    def __init__(self, bypass_bins=8, probe=False):
        if bypass_bins not in (4, 8, 16):
            raise ModelError("BYPASS_BINS must be 4, 8 or 16")
        self.bypass_bins = bypass_bins
        self.probe = probe
        self.forget_memories()
        self.reset()

    def forget_memories(self):
        self.dictionary = [[None] * DICT_ENTRIES for _ in range(SLOTS)]
        self.context = [[None] * CONTEXT_WORDS for _ in range(2)]
        self.context_reads = set()

    def reset(self):
        self.seed = [0] * SLOTS
        self.prev_hit = [0] * SLOTS
        self.coder = Coder()
        self.chunk_fields = 0
        self.words = []
        self.coder_cycles = 0
        self.hits = 0
        self.misses = 0

    # Context byte access

    def read_context(self, slot, prev_hit, node):
        sram, word, byte = context_location(slot, prev_hit, node)
        self.context_reads.add((sram, word))
        data = self.context[sram][word]
        if data is None:
            if self.probe:
                return 0, 0
            raise ModelError("context word %d of SRAM %d read before it was loaded" % (word, sram))
        value = (data >> (8 * byte)) & 0xFF
        state = value & 0x3F
        if state > LAST_STATE:
            raise ModelError("context state 63 loaded")
        return state, (value >> 6) & 1

    def write_context(self, slot, prev_hit, node, state, mps):
        sram, word, byte = context_location(slot, prev_hit, node)
        data = self.context[sram][word] or 0
        data &= ~(0xFF << (8 * byte))
        data |= (mps << 6 | state) << (8 * byte)
        self.context[sram][word] = data

    def code_context_bin(self, slot, prev_hit, node, bin_value):
        state, mps = self.read_context(slot, prev_hit, node)
        state, mps = self.coder.context_bin(bin_value, state, mps)
        self.write_context(slot, prev_hit, node, state, mps)
        self.coder_cycles += 1

    # Tokens

    def token(self, kind, slot=0, width=0, address=0, data=0):
        if kind == KIND_FIELD:
            self.field(slot, width + 1, data)
        elif kind == KIND_DICT:
            self.dictionary[slot][address] = data
        elif kind == KIND_CONTEXT:
            self.context[address >> 7][address & 0x7F] = data
            self.coder_cycles += 1
        elif kind == KIND_SEED:
            self.seed[slot] = data & 0xFF
        elif kind == KIND_FLUSH:
            self.flush()
        else:
            raise ModelError("token kind %d is never sent" % kind)

    def field(self, slot, width, value):
        address = field_hash(self.seed[slot], value, width)
        entry = self.dictionary[slot][address]
        if entry is None:
            if not self.probe:
                raise ModelError("dictionary entry %d of slot %d read before it was loaded" % (address, slot))
        hit = int(entry == value)
        prev_hit = self.prev_hit[slot]

        self.code_context_bin(slot, prev_hit, 0, hit)
        if hit:
            node = 1
            for position in range(7, -1, -1):
                bin_value = (address >> position) & 1
                self.code_context_bin(slot, prev_hit, node, bin_value)
                node = 2 * node + bin_value
            self.hits += 1
        else:
            step = self.bypass_bins
            for position in range(WORD_BITS - step, -1, -step):
                self.coder.bypass_group((value >> position) & ((1 << step) - 1), step)
                self.coder_cycles += 1
            self.misses += 1

        self.prev_hit[slot] = hit
        self.chunk_fields += 1

    def flush(self):
        code, code_bits = self.coder.terminate()
        for word in pack_code(code, code_bits):
            self.words.append((0, word))
        self.words.append((1, self.chunk_fields))
        self.chunk_fields = 0


# ------------------------------------------------------------------------------
# Engine: parser, steering and four lanes
# ------------------------------------------------------------------------------

class Engine:

    def __init__(self, bypass_bins=8, probe=False):
        self.lanes = [Lane(bypass_bins, probe) for _ in range(LANES)]
        self.reset()

    def reset(self, forget_memories=False):
        self.length = MAX_LENGTH
        self.enable = [0] * COLUMNS
        self.offset = [0] * COLUMNS
        self.width = [1] * COLUMNS
        self.map_lane = [column // SLOTS for column in range(COLUMNS)]
        self.map_slot = [column % SLOTS for column in range(COLUMNS)]
        self.cfg_error = 0
        self.discarding = True
        self.record = bytearray()
        self.record_beats = 0
        self.packet_open = False
        self.packets = []
        self.current_packet = []
        self.tokens = [[] for _ in range(LANES)]
        self.field_tokens = 0
        for lane in self.lanes:
            if forget_memories:
                lane.forget_memories()
            lane.reset()

    def send(self, lane, kind, slot=0, width=0, address=0, data=0):
        self.tokens[lane].append((kind, slot, width, address, data))
        self.lanes[lane].token(kind, slot, width, address, data)

    # South beats

    def beat(self, tuser, tlast, tdata):
        if tuser:
            self.configure(tdata)
        elif not self.discarding:
            self.data_beat(tlast, tdata)

    def configure(self, tdata):
        if self.packet_open:
            raise ModelError("configuration beat inside an open data packet")
        self.discarding = False
        opcode = bits(tdata, 7, 0)
        lane = bits(tdata, 17, 16)
        slot = bits(tdata, 25, 24)
        if opcode == SET_LENGTH:
            self.length = bits(tdata, 14, 8) + 1
        elif opcode == SET_FIELD:
            index = bits(tdata, 11, 8)
            self.enable[index] = bits(tdata, 16, 16)
            self.offset[index] = bits(tdata, 30, 24)
            self.width[index] = bits(tdata, 34, 32) + 1
        elif opcode == SET_MAP:
            column = bits(tdata, 11, 8)
            self.map_lane[column] = lane
            self.map_slot[column] = slot
        elif opcode == SET_SEED:
            self.send(lane, KIND_SEED, slot=slot, data=bits(tdata, 71, 64))
        elif opcode == DICT_WRITE:
            self.send(lane, KIND_DICT, slot=slot, address=bits(tdata, 39, 32), data=bits(tdata, 127, 64))
        elif opcode == CTX_WRITE:
            address = bits(tdata, 32, 32) << 7 | bits(tdata, 46, 40)
            self.send(lane, KIND_CONTEXT, address=address, data=bits(tdata, 127, 64))
        else:
            self.cfg_error = 1

    def data_beat(self, tlast, tdata):
        self.packet_open = True
        self.record += tdata.to_bytes(BEAT_BYTES, "little")
        self.record_beats += 1
        record_complete = self.record_beats * BEAT_BYTES >= self.length
        if record_complete or tlast:
            self.cut_record(min(len(self.record), self.length))
            self.record = bytearray()
            self.record_beats = 0
        if tlast:
            for lane in range(LANES):
                self.send(lane, KIND_FLUSH)
            self.packets.append(self.current_packet)
            self.current_packet = []
            self.packet_open = False

    def cut_record(self, received):
        fields = {}
        for index in range(COLUMNS):
            if not self.enable[index]:
                continue
            start = self.offset[index]
            width = self.width[index]
            if start + width > received:
                continue
            value = int.from_bytes(self.record[start:start + width], "little")
            fields[index] = value
            self.send(self.map_lane[index], KIND_FIELD, slot=self.map_slot[index], width=width - 1, data=value)
            self.field_tokens += 1
        self.current_packet.append(fields)

    def lane_words(self):
        return [lane.words for lane in self.lanes]


def run_beats(beats, bypass_bins=8, probe=False, engine=None):
    if engine is None:
        engine = Engine(bypass_bins, probe)
    for tuser, tlast, tdata in beats:
        engine.beat(tuser, tlast, tdata)
    return engine


def run_tokens(tokens, bypass_bins=8, probe=False):
    lane = Lane(bypass_bins, probe)
    for kind, slot, width, address, data in tokens:
        lane.token(kind, slot, width, address, data)
    return lane
