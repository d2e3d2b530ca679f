#!/usr/bin/env python3
# Compactor reference model

import argparse
import json
import struct
import sys

COMPONENTS = 20
SLOTS = 128
WAYS = 4
SETS = 32
BEAT_BITS = 256
BEAT_BYTES = 32
HEADER_BEATS = 4
BURST_BEATS = 16
BOUNDARY_BYTES = 512
ADDRESS_MASK = (1 << 40) - 1

ID_VALUE = 0x50424301

# Register addresses
REG_ID = 0x00
REG_COMMIT = 0x01
REG_BASE_LO = 0x02
REG_BASE_HI = 0x03
REG_LIMIT_LO = 0x04
REG_LIMIT_HI = 0x05
REG_BLOCK_LIMITS = 0x06
REG_NORMAL_WIDTH = 0x07
REG_STATUS = 0x08
REG_WIDTH = 0x10

# Flit kinds
WRITE_REQUEST = 0
READ_REQUEST = 1
WRITE_RESPONSE = 2
READ_RESPONSE = 3

OKAY = 0


# FP32 fields

def bits_of_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_of_bits(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


def exponent_field(word):
    return (word >> 23) & 0xFF


def significand(word):
    if exponent_field(word) == 0:
        return 0
    return (word & 0x7FFFFF) | 0x800000


def is_negative(word):
    return (word >> 31) & 1 == 1


def replace_special(word):
    word &= 0xFFFFFFFF
    exponent = exponent_field(word)
    fraction = word & 0x7FFFFF
    if exponent == 0xFF and fraction != 0:
        return 0x00000000
    if word == 0x7F800000:
        return 0x7F7FFFFF
    if word == 0xFF800000:
        return 0xFF7FFFFF
    if exponent == 0:
        return 0x00000000
    return word


def order_key(word):
    # Replaced words hold no NaN, no -0.0 and no subnormal
    value = significand(word) << exponent_field(word)
    return -value if is_negative(word) else value


# Ranges and step

def fixed_point(word, top_exponent):
    """X(v) = floor(v * 2^(151 - E)) of a replaced word."""
    if exponent_field(word) == 0:
        return 0
    mantissa = significand(word)
    shift = exponent_field(word) + 1 - top_exponent
    signed = -mantissa if is_negative(word) else mantissa
    if shift >= 0:
        return signed << shift
    return signed >> (-shift)


def float_from_scaled(integer, power):
    """FP32 word of integer * 2^power, zero with the sign if below 2^-126."""
    if integer == 0:
        return 0
    sign = 1 if integer < 0 else 0
    magnitude = -integer if integer < 0 else integer
    length = magnitude.bit_length()
    biased = power + length - 1 + 127
    if biased < 1:
        return sign << 31
    if length <= 24:
        mantissa = magnitude << (24 - length)
    else:
        mantissa = magnitude >> (length - 24)
        if mantissa << (length - 24) != magnitude:
            raise ValueError("base is not exact")
    if biased > 254:
        raise ValueError("base out of range")
    return (sign << 31) | (biased << 23) | (mantissa & 0x7FFFFF)


def step_parameters(low_word, high_word, width):
    """Step of one component from its replaced minimum and maximum."""
    if width == 0:
        return {"E": 0, "B": 0, "R": 0, "k": 0, "width": 0,
                "base": 0, "step": 0}
    top = max(exponent_field(low_word), exponent_field(high_word))
    base_fixed = fixed_point(low_word, top)
    span = fixed_point(high_word, top) - base_fixed
    if span < 0 or span >= 1 << 26:
        raise ValueError("range out of order")
    shift = span.bit_length() - width
    return {"E": top, "B": base_fixed, "R": span, "k": shift, "width": width,
            "base": float_from_scaled(base_fixed, top - 151),
            "step": top - 151 + shift}


def quantize_component(word, parameters):
    """Stored field q of one replaced component word."""
    width = parameters["width"]
    if width == 0:
        return 0
    offset = fixed_point(word, parameters["E"]) - parameters["B"]
    shift = parameters["k"]
    if shift >= 0:
        value = offset >> shift
    else:
        value = offset << (-shift)
    return min(max(value, 0), (1 << width) - 1)


def dequantize(parameters, q):
    """Decoder view, base + q * 2^step, as a Python float."""
    return float_of_bits(parameters["base"]) + q * 2.0 ** parameters["step"]


# Octahedral normal

def octahedral(x_word, y_word, z_word, normal_width):
    """Two Wn-bit two's complement coordinates of a replaced normal."""
    words = (x_word, y_word, z_word)
    top = max(exponent_field(word) for word in words)
    magnitudes = []
    for word in words:
        if exponent_field(word) == 0:
            magnitudes.append(0)
        else:
            magnitudes.append(significand(word) >> (top - exponent_field(word)))
    total = sum(magnitudes)
    if total == 0:
        return 0, 0
    projected_x = (magnitudes[0] << 15) // total
    projected_y = (magnitudes[1] << 15) // total
    if is_negative(z_word):
        unfolded_x = (1 << 15) - projected_y
        unfolded_y = (1 << 15) - projected_x
    else:
        unfolded_x = projected_x
        unfolded_y = projected_y
    mask = (1 << normal_width) - 1
    limit = (1 << (normal_width - 1)) - 1
    result = []
    for unfolded, word in ((unfolded_x, x_word), (unfolded_y, y_word)):
        magnitude = min(unfolded >> (16 - normal_width), limit)
        value = -magnitude if is_negative(word) else magnitude
        result.append(value & mask)
    return result[0], result[1]


# Configuration

def clamp(value, low, high):
    return min(max(value, low), high)


class Registers:
    """Ring working registers, the committed copy and the sequence."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.base_lo = 0
        self.base_hi = 0
        self.limit_lo = 0xFFFFFFE0
        self.limit_hi = 0xFF
        self.block_limits = 0x01000080
        self.normal_width = 16
        self.widths = [16] * COMPONENTS
        self.sequence = 0
        self.committed = self.snapshot(False)

    def snapshot(self, restart):
        return BlockConfig(
            base=((self.base_hi << 32) | self.base_lo) & ADDRESS_MASK,
            limit=((self.limit_hi << 32) | self.limit_lo) & ADDRESS_MASK,
            block_limits=self.block_limits,
            normal_width=self.normal_width,
            widths=list(self.widths),
            sequence=self.sequence,
            restart=restart)

    def read(self, address, status):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_BASE_LO:
            return self.base_lo
        if address == REG_BASE_HI:
            return self.base_hi
        if address == REG_LIMIT_LO:
            return self.limit_lo
        if address == REG_LIMIT_HI:
            return self.limit_hi
        if address == REG_BLOCK_LIMITS:
            return self.block_limits
        if address == REG_NORMAL_WIDTH:
            return self.normal_width
        if address == REG_STATUS:
            return status
        if REG_WIDTH <= address < REG_WIDTH + COMPONENTS:
            return self.widths[address - REG_WIDTH]
        return 0

    def write(self, address, data):
        """Store a write; return the copy that a commit sends, else None."""
        data &= 0xFFFFFFFF
        if address == REG_COMMIT:
            if data & 1:
                self.sequence = (self.sequence + 1) & 0xFF
                self.committed = self.snapshot(bool(data & 2))
                return self.committed
            return None
        if address == REG_BASE_LO:
            self.base_lo = data & 0xFFFFFFE0
        elif address == REG_BASE_HI:
            self.base_hi = data & 0xFF
        elif address == REG_LIMIT_LO:
            self.limit_lo = data & 0xFFFFFFE0
        elif address == REG_LIMIT_HI:
            self.limit_hi = data & 0xFF
        elif address == REG_BLOCK_LIMITS:
            self.block_limits = data & 0x01FF00FF
        elif address == REG_NORMAL_WIDTH:
            self.normal_width = data & 0x1F
        elif REG_WIDTH <= address < REG_WIDTH + COMPONENTS:
            self.widths[address - REG_WIDTH] = data & 0x1F
        return None


class BlockConfig:
    def __init__(self, base, limit, block_limits, normal_width, widths,
                 sequence, restart):
        self.base = base
        self.limit = limit
        self.block_limits = block_limits
        self.normal_width_field = normal_width
        self.width_fields = widths
        self.sequence = sequence
        self.restart = restart

    @property
    def vertex_limit(self):
        return clamp(self.block_limits & 0xFF, 3, 128)

    @property
    def triangle_limit(self):
        return clamp((self.block_limits >> 16) & 0x1FF, 1, 256)

    @property
    def widths(self):
        return [clamp(width, 0, 16) for width in self.width_fields]

    @property
    def normal_width(self):
        return clamp(self.normal_width_field, 4, 16)

    def record_length(self):
        return sum(self.widths) + 2 * self.normal_width


# Blocks

def vertex_beats(words):
    beats = []
    for beat in range(3):
        value = 0
        for lane in range(8):
            value |= (words[8 * beat + lane] & 0xFFFFFFFF) << (32 * lane)
        beats.append(value)
    return beats


def vertex_words(beats):
    words = []
    for beat in beats:
        for lane in range(8):
            words.append((beat >> (32 * lane)) & 0xFFFFFFFF)
    return words


class Block:
    def __init__(self, config, number):
        self.config = config
        self.number = number
        self.vertex_limit = config.vertex_limit
        self.triangle_limit = config.triangle_limit
        self.widths = config.widths
        self.normal_width = config.normal_width
        self.records = []
        self.triangles = []
        self.pending = []
        self.low = [None] * COMPONENTS
        self.high = [None] * COMPONENTS
        self.end_of_draw = False
        self.dropped = False
        self.last_vertex = None
        self.first_vertex = None
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.slots = [[0] * WAYS for _ in range(SETS)]
        self.victim = [0] * SETS
        self.evictions = 0
        self.hits = 0

    @property
    def vertex_count(self):
        return len(self.records)

    @property
    def triangle_count(self):
        return len(self.triangles)

    def lookup(self, index):
        group = index & (SETS - 1)
        for way in range(WAYS):
            if self.valid[group][way] and self.tags[group][way] == index:
                return self.slots[group][way]
        return None

    def insert(self, index, slot):
        group = index & (SETS - 1)
        for way in range(WAYS):
            if not self.valid[group][way]:
                break
        else:
            way = self.victim[group]
            self.victim[group] = (way + 1) % WAYS
            self.evictions += 1
        self.valid[group][way] = True
        self.tags[group][way] = index
        self.slots[group][way] = slot

    def add_vertex(self, words, last, number):
        """Take one vertex; return True when the block closes after it."""
        replaced = [words[0]] + [replace_special(word) for word in words[1:]]
        if self.first_vertex is None:
            self.first_vertex = number
        self.last_vertex = number
        index = words[0]
        slot = self.lookup(index)
        if slot is None:
            slot = len(self.records)
            self.records.append(replaced)
            self.insert(index, slot)
        else:
            self.hits += 1
        for component in range(COMPONENTS):
            word = replaced[1 + component]
            if self.low[component] is None or order_key(word) < order_key(self.low[component]):
                self.low[component] = word
            if self.high[component] is None or order_key(word) > order_key(self.high[component]):
                self.high[component] = word
        self.pending.append(slot)
        if len(self.pending) == 3:
            self.triangles.append(tuple(self.pending))
            self.pending = []
            if last:
                self.end_of_draw = True
            return (self.vertex_count > self.vertex_limit - 3
                    or self.triangle_count >= self.triangle_limit
                    or last)
        if last:
            self.end_of_draw = True
            self.dropped = True
            self.pending = []
            return True
        return False

    def parameters(self):
        return [step_parameters(self.low[c], self.high[c], self.widths[c])
                for c in range(COMPONENTS)]

    def record_length(self):
        return sum(self.widths) + 2 * self.normal_width

    def record_beats(self):
        return -(-self.vertex_count * self.record_length() // BEAT_BITS)

    def index_beats(self):
        return -(-self.triangle_count // 12)

    def length(self):
        return HEADER_BEATS + self.record_beats() + self.index_beats()


def header_word(block, parameters):
    header = 0
    for component, item in enumerate(parameters):
        header |= item["base"] << (32 * component)
        header |= (item["step"] & 0x1FF) << (640 + 9 * component)
        header |= block.widths[component] << (820 + 5 * component)
    header |= (block.vertex_count & 0xFF) << 920
    header |= block.triangle_count << 928
    header |= block.normal_width << 937
    header |= int(block.end_of_draw) << 942
    header |= int(block.dropped) << 943
    header |= block.record_length() << 944
    header |= block.length() << 953
    return header


def record_word(record, block, parameters):
    value = 0
    position = 0
    for component in range(COMPONENTS):
        width = block.widths[component]
        if width:
            value |= quantize_component(record[1 + component], parameters[component]) << position
            position += width
    normal_x, normal_y = octahedral(record[21], record[22], record[23], block.normal_width)
    value |= normal_x << position
    position += block.normal_width
    value |= normal_y << position
    return value


def split_beats(value, count):
    mask = (1 << BEAT_BITS) - 1
    return [(value >> (BEAT_BITS * beat)) & mask for beat in range(count)]


def pack_block(block):
    """Beats of a closed block: header, records, index list."""
    parameters = block.parameters()
    beats = split_beats(header_word(block, parameters), HEADER_BEATS)
    length = block.record_length()
    records = 0
    for slot, record in enumerate(block.records):
        records |= record_word(record, block, parameters) << (slot * length)
    beats += split_beats(records, block.record_beats())
    indices = 0
    for number, triangle in enumerate(block.triangles):
        position = 256 * (number // 12) + 21 * (number % 12)
        for corner, slot in enumerate(triangle):
            indices |= slot << (position + 7 * corner)
    beats += split_beats(indices, block.index_beats())
    return beats


def split_bursts(address, beats):
    """(address, beats) of each INCR burst of a block."""
    bursts = []
    while beats:
        room = (BOUNDARY_BYTES - address % BOUNDARY_BYTES) // BEAT_BYTES
        count = min(beats, room, BURST_BEATS)
        bursts.append((address, count))
        address += count * BEAT_BYTES
        beats -= count
    return bursts


def descriptor_word(address, block, write_error, overflow):
    word = (address >> 5) & ((1 << 35) - 1)
    word |= block.length() << 35
    word |= (block.vertex_count & 0xFF) << 43
    word |= block.triangle_count << 51
    word |= int(block.end_of_draw) << 60
    word |= int(block.dropped) << 61
    word |= int(write_error) << 62
    word |= int(overflow) << 63
    return word


def decode_header(beats):
    header = 0
    for number, beat in enumerate(beats[:HEADER_BEATS]):
        header |= beat << (BEAT_BITS * number)
    fields = {"base": [], "step": [], "width": []}
    for component in range(COMPONENTS):
        fields["base"].append((header >> (32 * component)) & 0xFFFFFFFF)
        step = (header >> (640 + 9 * component)) & 0x1FF
        fields["step"].append(step - 512 if step & 0x100 else step)
        fields["width"].append((header >> (820 + 5 * component)) & 0x1F)
    fields["vertex_count"] = (header >> 920) & 0xFF
    fields["triangle_count"] = (header >> 928) & 0x1FF
    fields["normal_width"] = (header >> 937) & 0x1F
    fields["end_of_draw"] = (header >> 942) & 1
    fields["dropped"] = (header >> 943) & 1
    fields["record_length"] = (header >> 944) & 0x1FF
    fields["length"] = (header >> 953) & 0xFF
    fields["zero"] = header >> 961
    return fields


def decode_descriptor(word):
    return {"address": (word & ((1 << 35) - 1)) << 5,
            "length": (word >> 35) & 0xFF,
            "vertex_count": (word >> 43) & 0xFF,
            "triangle_count": (word >> 51) & 0x1FF,
            "end_of_draw": (word >> 60) & 1,
            "dropped": (word >> 61) & 1,
            "write_error": (word >> 62) & 1,
            "overflow": (word >> 63) & 1}


# Ring flits

def flit(kind, hops, address, data):
    return ((kind & 3) << 46) | ((hops & 0x3F) << 40) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)


def flit_fields(value):
    return ((value >> 46) & 3, (value >> 40) & 0x3F, (value >> 32) & 0xFF, value & 0xFFFFFFFF)


# Whole compactor

class Compactor:
    """Event-ordered model of the ports.

    A commit reaches the core at once, and a block closes and is written in
    the order of the calls. The testbench orders its stimulus so that this
    holds at every point where the order can be seen.
    """

    def __init__(self, responses=None):
        self.registers = Registers()
        self.responses = responses if responses is not None else {}
        self.bursts = []
        self.beats = []
        self.descriptors = []
        self.blocks = []
        self.vertex_number = 0
        self.core_reset()

    # Resets

    def core_reset(self):
        self.copy = None
        self.block = None
        self.queue = []
        self.address = None
        self.restart_base = None
        self.held = False
        self.descriptor_count = 0
        self.write_error = False
        self.receive(self.registers.committed)

    def ring_reset(self):
        self.registers.reset()
        # The copy that the core holds now predates the ring's sequence
        self.copy_current = False

    # Ring

    def status(self):
        word = self.descriptor_count & 0xFFFF
        word |= int(self.held) << 16
        word |= int(self.write_error) << 17
        word |= int(self.copy is not None) << 18
        word |= int(self.idle()) << 19
        if self.copy is not None and self.copy_current:
            word |= self.copy.sequence << 20
        return word

    def idle(self):
        return self.block is None and not self.queue

    def ring(self, value):
        """Outgoing flit for one incoming request or response."""
        kind, hops, address, data = flit_fields(value)
        if kind >= WRITE_RESPONSE:
            return value
        if hops:
            return flit(kind, hops - 1, address, data)
        if kind == READ_REQUEST:
            return flit(READ_RESPONSE, 0, address, self.registers.read(address, self.status()))
        copy = self.registers.write(address, data)
        if copy is not None:
            self.receive(copy)
        return flit(WRITE_RESPONSE, 0, address, data)

    def receive(self, copy):
        first = self.copy is None
        self.copy = copy
        self.copy_current = True
        if first:
            self.address = copy.base
        if copy.restart:
            self.restart_base = copy.base
        self.drain()

    # Vertex stream

    def vertex(self, words, last):
        if self.copy is None:
            raise RuntimeError("vertex before a configuration copy")
        if self.block is None:
            self.block = Block(self.copy, len(self.blocks))
            self.blocks.append(self.block)
        number = self.vertex_number
        self.vertex_number += 1
        if self.block.add_vertex(words, last, number):
            self.queue.append(self.block)
            self.block = None
            self.drain()
        return number

    # Writer

    def drain(self):
        while self.queue:
            block = self.queue[0]
            address = self.restart_base if self.restart_base is not None else self.address
            length = block.length()
            if address + BEAT_BYTES * (length - 1) > self.copy.limit:
                self.held = True
                block.overflow = True
                return
            self.held = False
            self.restart_base = None
            self.queue.pop(0)
            self.write(block, address)
            # Not wrapped: a block placed at 2^40 lies above every limit
            self.address = address + BEAT_BYTES * length

    def write(self, block, address):
        beats = pack_block(block)
        error = False
        block.first_burst = len(self.bursts)
        block.first_beat = len(self.beats)
        block.address = address
        offset = 0
        for burst_address, count in split_bursts(address, len(beats)):
            response = self.responses.get(len(self.bursts), OKAY)
            if response != OKAY:
                error = True
            self.bursts.append({"address": burst_address, "length": count - 1,
                                "response": response, "block": block.number,
                                "beat": len(self.beats) + offset})
            offset += count
        self.beats.extend(beats)
        block.end_burst = len(self.bursts)
        block.write_error = error
        overflow = getattr(block, "overflow", False)
        block.overflow = overflow
        if error:
            self.write_error = True
        word = descriptor_word(address, block, error, overflow)
        self.descriptors.append({"word": word, "block": block.number})
        block.descriptor = word
        self.descriptor_count += 1


# Command line

def parse_words(text):
    return [int(item, 0) for item in text.replace(",", " ").split()]


def command_step(arguments):
    low, high = (replace_special(word) for word in parse_words(arguments.words))
    if order_key(low) > order_key(high):
        low, high = high, low
    result = step_parameters(low, high, arguments.width)
    values = parse_words(arguments.values) if arguments.values else []
    print("E %d B %d R %d k %d base 0x%08X step 2^%d" % (
        result["E"], result["B"], result["R"], result["k"], result["base"], result["step"]))
    for word in values:
        q = quantize_component(replace_special(word), result)
        print("value 0x%08X (%r) q %d decoded %r" % (
            word, float_of_bits(word), q, dequantize(result, q)))


def command_normal(arguments):
    x, y, z = (replace_special(word) for word in parse_words(arguments.words))
    normal_x, normal_y = octahedral(x, y, z, arguments.width)
    print("x 0x%X y 0x%X" % (normal_x, normal_y))


def command_block(arguments):
    with open(arguments.file) as handle:
        data = json.load(handle)
    compactor = Compactor()
    for address, value in data.get("registers", []):
        compactor.ring(flit(WRITE_REQUEST, 0, address, value))
    if data.get("registers"):
        compactor.ring(flit(WRITE_REQUEST, 0, REG_COMMIT, 3))
    for item in data["vertices"]:
        compactor.vertex(item["words"], item.get("last", False))
    for burst in compactor.bursts:
        print("burst 0x%010X len %d" % (burst["address"], burst["length"]))
    for number, beat in enumerate(compactor.beats):
        print("beat %4d %064X" % (number, beat))
    for item in compactor.descriptors:
        print("descriptor %016X %s" % (item["word"], decode_descriptor(item["word"])))


def command_header(arguments):
    beats = [int(item, 16) for item in arguments.beats]
    print(json.dumps(decode_header(beats), indent=1))


def main():
    parser = argparse.ArgumentParser(description="Komarno-PBC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("step", help="step of a component range")
    step.add_argument("words", help="minimum and maximum FP32 words")
    step.add_argument("width", type=int)
    step.add_argument("--values", help="FP32 words to quantize")
    step.set_defaults(run=command_step)

    normal = commands.add_parser("normal", help="octahedral coordinates")
    normal.add_argument("words", help="x, y and z FP32 words")
    normal.add_argument("width", type=int)
    normal.set_defaults(run=command_normal)

    block = commands.add_parser("block", help="bursts, beats and descriptors of a draw")
    block.add_argument("file", help="JSON with registers and vertices")
    block.set_defaults(run=command_block)

    header = commands.add_parser("header", help="decode four header beats")
    header.add_argument("beats", nargs=4, help="beats 0 to 3 in hex")
    header.set_defaults(run=command_header)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
