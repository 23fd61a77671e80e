import importlib.util
import os
from collections import deque

LINES = 8
PARTITIONS = 8
SLOTS = 4
PARITIES = 2
GROUP_COEFFICIENTS = 92
FEEDBACK_COEFFICIENTS = 28
STORAGE_POSITIONS = 95
COEF_WORDS = 19
COEF_MACROS = 6
MACROS = 8
MACRO_DEPTH = 256
MACRO_WIDTH = (128, 128, 128, 128, 128, 128, 64, 64)
TABLE_ENTRIES = 32
ROUND_LIMIT = 3
STEP_LIMIT = 3
CORRELATION_LIMIT = 7
DROP_LIMIT = 65535
SYMBOL_TONES = 4096
LAST_TONE = 4095

# timing seen at the ports
COLUMNS = 4
FORWARD_STAGES = (0, 0, 1, 2)
INITIATION_INTERVAL = 36
PARTITION_LATENCY = 37
PARTITION_LATENCY_LIMIT = 39
BLOCK_LATENCY_LIMIT = 46
BURST_LATENCY = 44
SYMBOL_START_LATENCY = 45
CONVEYOR_ITEM_CYCLES = 1
OUTCOME_DELAY_MIN = 2
PEAK_JUDGE_DELAY = 6

KIND_TONE = 0
KIND_RESERVED = 1
KIND_REPLAY = 2
KIND_STEP = 3
KIND_MEMORY_WRITE = 4
KIND_MEMORY_READ = 5
KIND_STATUS_READ = 6
KIND_SYMBOL_START = 7

OP_MEMORY_WRITE = 1
OP_MEMORY_READ = 2
OP_MBIST = 3
OP_CORE_STATUS = 4

BIST_IDLE = 0
BIST_WRITE = 1
BIST_COMPARE = 2
BIST_CLEAR = 3

ADDRESS_CTRL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_CMD = 0x008
ADDRESS_WDATA = 0x010
ADDRESS_RDATA = 0x020
ADDRESS_MBIST = 0x030
ADDRESS_TABLE = 0x100


def mask(width):
    return (1 << width) - 1


def signed(value, width):
    value &= mask(width)
    if value >> (width - 1):
        return value - (1 << width)
    return value


def sign(value):
    return (value > 0) - (value < 0)


def saturate(value, limit):
    return max(-limit, min(limit, value))


def check_signed(name, value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if not isinstance(value, int) or value < low or value > high:
        raise ValueError("%s = %r does not fit %d-bit two's complement" % (name, value, width))


def check_range(name, value, low, high):
    if not isinstance(value, int) or value < low or value > high:
        raise ValueError("%s = %r is outside %d to %d" % (name, value, low, high))


def check_complex_list(name, values, count, width):
    if len(values) != count:
        raise ValueError("%s has %d entries, %d expected" % (name, len(values), count))
    for position, (real, imaginary) in enumerate(values):
        check_signed("%s[%d].re" % (name, position), real, width)
        check_signed("%s[%d].im" % (name, position), imaginary, width)


# coefficient numbering

def feedback_index(k, j):
    if not 0 <= j < k < LINES:
        raise ValueError("B[%d][%d] does not exist" % (k, j))
    return k * (k - 1) // 2 + j


def feedforward_index(i, k):
    check_range("i", i, 0, LINES - 1)
    check_range("k", k, 0, LINES - 1)
    return FEEDBACK_COEFFICIENTS + LINES * i + k


def canonical_order():
    return tuple(range(GROUP_COEFFICIENTS)) + (None,) * (STORAGE_POSITIONS - GROUP_COEFFICIENTS)


def checked_order(order):
    order = tuple(order)
    if len(order) == GROUP_COEFFICIENTS:
        order += (None,) * (STORAGE_POSITIONS - GROUP_COEFFICIENTS)
    if len(order) != STORAGE_POSITIONS:
        raise ValueError("ORDER has %d positions, 92 or 95 expected" % len(order))
    if sorted(order[:GROUP_COEFFICIENTS]) != list(range(GROUP_COEFFICIENTS)):
        raise ValueError("ORDER[0:92] is not a permutation of 0 to 91")
    if any(entry is not None for entry in order[GROUP_COEFFICIENTS:]):
        raise ValueError("ORDER positions 92 to 94 must be empty")
    return order


_storage_order = None


def storage_order():
    global _storage_order
    if _storage_order is None:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "thp_coef_order.py")
        if not os.path.exists(path):
            raise FileNotFoundError("coefficient storage order %s does not exist" % path)
        spec = importlib.util.spec_from_file_location("thp_coef_order", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        _storage_order = checked_order(module.ORDER)
    return _storage_order


def set_storage_order(order):
    global _storage_order
    _storage_order = None if order is None else checked_order(order)


# column timing

def column(part):
    check_range("part", part, 0, PARTITIONS - 1)
    return part % COLUMNS


def forward_stages(part):
    return FORWARD_STAGES[column(part)]


def return_stages(part):
    return column(part)


def credit_loop(part):
    """Cycles from a start credit in the partition to a tone sent on it reaching the input register."""
    return 4 + return_stages(part) + forward_stages(part)


def credit_cycle(part):
    return INITIATION_INTERVAL - credit_loop(part)


def isolated_latency(part):
    """Block latency of a tone whose result meets no other in the conveyor: the input and spine registers, the
    spine stages, the partition, its send into the conveyor and the conveyor to the output register."""
    return 2 + forward_stages(part) + PARTITION_LATENCY + 1 + COLUMNS - column(part)


# arithmetic

def round_shift(value):
    return (value + 512) >> 10


def fold(value, exponent):
    half = 1 << (exponent - 1)
    return ((value + half) % (1 << exponent)) - half


def sat14(value):
    return max(-8192, min(8191, value))


def load_fields(load_word, line):
    byte = (load_word >> (8 * line)) & 0xFF
    exponent = byte & 0xF
    offset = (signed(byte >> 4, 2), signed(byte >> 6, 2))
    return exponent, offset


def load_byte(exponent, offset_real, offset_imaginary):
    check_range("E", exponent, 0, 15)
    check_signed("O.re", offset_real, 2)
    check_signed("O.im", offset_imaginary, 2)
    return exponent | ((offset_real & 3) << 4) | ((offset_imaginary & 3) << 6)


def lattice(value, exponent, offset, step):
    e = min(exponent, 12)
    return fold(value, e) + (offset + step) * (1 << e)


def check_tone_inputs(u, coef, load_word, steps):
    check_complex_list("u", u, LINES, 12)
    if coef is not None:
        check_complex_list("coef", coef, GROUP_COEFFICIENTS, 12)
    check_range("load_word", load_word, 0, mask(64))
    if len(steps) != LINES:
        raise ValueError("steps has %d entries, 8 expected" % len(steps))
    for line, (step_real, step_imaginary) in enumerate(steps):
        check_range("S[%d].re" % line, step_real, -STEP_LIMIT, STEP_LIMIT)
        check_range("S[%d].im" % line, step_imaginary, -STEP_LIMIT, STEP_LIMIT)


def feedback_vector(u, coef, load_word, steps=None, check=True):
    if steps is None:
        steps = [(0, 0)] * LINES
    if check:
        check_tone_inputs(u, coef, load_word, steps)

    x = []
    for k in range(LINES):
        sum_real = 0
        sum_imaginary = 0
        for j in range(k):
            b_real, b_imaginary = coef[feedback_index(k, j)]
            x_real, x_imaginary = x[j]
            sum_real += b_real * x_real - b_imaginary * x_imaginary
            sum_imaginary += b_real * x_imaginary + b_imaginary * x_real
        v_real = u[k][0] - round_shift(sum_real)
        v_imaginary = u[k][1] - round_shift(sum_imaginary)

        exponent, offset = load_fields(load_word, k)
        if exponent == 0:
            x.append((0, 0))
            continue
        x.append((lattice(v_real, exponent, offset[0], steps[k][0]),
                  lattice(v_imaginary, exponent, offset[1], steps[k][1])))
    return x


def feedforward(x, coef):
    output = []
    for i in range(LINES):
        y_real = 0
        y_imaginary = 0
        for k in range(LINES):
            f_real, f_imaginary = coef[feedforward_index(i, k)]
            y_real += f_real * x[k][0] - f_imaginary * x[k][1]
            y_imaginary += f_real * x[k][1] + f_imaginary * x[k][0]
        output.append((sat14(round_shift(y_real)), sat14(round_shift(y_imaginary))))
    return output


def precode_tone(u, coef, load_word, steps=None, check=True):
    return feedforward(feedback_vector(u, coef, load_word, steps, check), coef)


# vector formats

def pack_samples(samples, width, pitch):
    data = 0
    for line, (real, imaginary) in enumerate(samples):
        check_signed("sample[%d].re" % line, real, width)
        check_signed("sample[%d].im" % line, imaginary, width)
        data |= (real & mask(width)) << (pitch * line)
        data |= (imaginary & mask(width)) << (pitch * line + width)
    return data


def unpack_samples(data, width, pitch):
    return [(signed(data >> (pitch * line), width), signed(data >> (pitch * line + width), width))
            for line in range(LINES)]


def pack_tone_in(u, index):
    if len(u) != LINES:
        raise ValueError("u has %d entries, 8 expected" % len(u))
    check_range("index", index, 0, LAST_TONE)
    return pack_samples(u, 12, 24) | (index << 192)


def unpack_tone_in(data):
    return unpack_samples(data, 12, 24), (data >> 192) & 0xFFF


def pack_tone_out(y, index):
    if len(y) != LINES:
        raise ValueError("y has %d entries, 8 expected" % len(y))
    check_range("index", index, 0, LAST_TONE)
    return pack_samples(y, 14, 28) | (index << 224)


def unpack_tone_out(data):
    return unpack_samples(data, 14, 28), (data >> 224) & 0xFFF


def pack_peak(last, parity, line, sample, value):
    check_range("last", last, 0, 1)
    check_range("parity", parity, 0, 1)
    check_range("line", line, 0, LINES - 1)
    check_range("sample", sample, 0, 8191)
    check_signed("value", value, 14)
    return (last << 31) | (parity << 30) | (line << 27) | (sample << 14) | (value & mask(14))


def unpack_peak(word):
    return {
        "last": (word >> 31) & 1,
        "parity": (word >> 30) & 1,
        "line": (word >> 27) & 7,
        "sample": (word >> 14) & 8191,
        "value": signed(word, 14),
    }


def pack_step(deltas, line):
    if len(deltas) != TABLE_ENTRIES:
        raise ValueError("deltas has %d entries, 32 expected" % len(deltas))
    check_range("line", line, 0, LINES - 1)
    data = line << 128
    for entry, (real, imaginary) in enumerate(deltas):
        check_range("delta[%d].re" % entry, real, -1, 1)
        check_range("delta[%d].im" % entry, imaginary, -1, 1)
        data |= ((real & 3) | ((imaginary & 3) << 2)) << (4 * entry)
    return data


def unpack_step(data):
    deltas = [(signed(data >> (4 * entry), 2), signed(data >> (4 * entry + 2), 2))
              for entry in range(TABLE_ENTRIES)]
    return deltas, (data >> 128) & 7


def pack_host(macro=0, address=0, word=0):
    check_range("macro", macro, 0, MACROS - 1)
    check_range("address", address, 0, MACRO_DEPTH - 1)
    check_range("word", word, 0, mask(128))
    return word | (address << 128) | (macro << 136)


def pack_replay(index):
    check_range("index", index, 0, LAST_TONE)
    return index << 192


# memory layout

def coef_words(coef, order=None):
    order = storage_order() if order is None else checked_order(order)
    check_complex_list("coef", coef, GROUP_COEFFICIENTS, 12)
    words = [0] * COEF_WORDS
    for position, number in enumerate(order):
        if number is None:
            continue
        real, imaginary = coef[number]
        field = (real & 0xFFF) | ((imaginary & 0xFFF) << 12)
        words[position // 5] |= field << (24 * (position % 5))
    return words


def coefficients_from_words(words, order=None):
    order = storage_order() if order is None else checked_order(order)
    if len(words) != COEF_WORDS:
        raise ValueError("%d words, 19 expected" % len(words))
    coef = [None] * GROUP_COEFFICIENTS
    for position, number in enumerate(order):
        if number is None:
            continue
        field = words[position // 5] >> (24 * (position % 5))
        coef[number] = (signed(field, 12), signed(field >> 12, 12))
    return coef


def coef_location(group, w):
    check_range("group", group, 0, 63)
    check_range("w", w, 0, COEF_WORDS - 1)
    return w % COEF_MACROS, 4 * group + w // COEF_MACROS


def load_location(local_tone):
    check_range("local_tone", local_tone, 0, 511)
    if local_tone < 256:
        return 6, local_tone
    return 7, local_tone - 256


def coefficient_writes(group, coef, order=None):
    return [coef_location(group, w) + (word,) for w, word in enumerate(coef_words(coef, order))]


def tone_location(index):
    check_range("index", index, 0, LAST_TONE)
    return index >> 9, index & 511


# memory BIST

_odd_bits = {}


def mbist_pattern(address, background, invert, width):
    if width not in _odd_bits:
        _odd_bits[width] = sum(1 << bit for bit in range(1, width, 2))
    odd = _odd_bits[width]
    pattern = 0
    if background:
        pattern = odd if address & 1 == 0 else odd ^ mask(width)
    if invert:
        pattern ^= mask(width)
    return pattern


def march_operations():
    operations = [(BIST_CLEAR, 0, 0, 0)]
    up = range(MACRO_DEPTH)
    down = range(MACRO_DEPTH - 1, -1, -1)
    for background in (0, 1):
        elements = [
            (up, [(BIST_WRITE, 0)]),
            (up, [(BIST_COMPARE, 0), (BIST_WRITE, 1)]),
            (up, [(BIST_COMPARE, 1), (BIST_WRITE, 0)]),
            (down, [(BIST_COMPARE, 0), (BIST_WRITE, 1)]),
            (down, [(BIST_COMPARE, 1), (BIST_WRITE, 0)]),
            (up, [(BIST_COMPARE, 0)]),
        ]
        for addresses, steps in elements:
            for address in addresses:
                for op, invert in steps:
                    operations.append((op, address, background, invert))
    return operations


def mbist_partition_image():
    return [[mbist_pattern(address, 1, 0, MACRO_WIDTH[macro]) for address in range(MACRO_DEPTH)]
            for macro in range(MACROS)]


def mbist_final_image():
    image = mbist_partition_image()
    return [[list(words) for words in image] for _ in range(PARTITIONS)]


class Partition:
    def __init__(self, index=0):
        check_range("index", index, 0, PARTITIONS - 1)
        self.index = index
        self.coef = [[0] * MACRO_DEPTH for _ in range(COEF_MACROS)]
        self.load = [[0] * MACRO_DEPTH for _ in range(2)]
        self.stuck = {}
        self.groups = {}
        self.groups_order = None
        self.reset()

    def reset(self):
        self.vectors = [[None] * SLOTS for _ in range(PARITIES)]
        self.captured = [[False] * SLOTS for _ in range(PARITIES)]
        self.steps = [[[(0, 0)] * LINES for _ in range(SLOTS)] for _ in range(PARITIES)]
        self.stepped = [[[False] * LINES for _ in range(SLOTS)] for _ in range(PARITIES)]
        self.fail_flags = 0

    # memories

    def memory(self, macro):
        check_range("macro", macro, 0, MACROS - 1)
        if macro < COEF_MACROS:
            return self.coef[macro]
        return self.load[macro - COEF_MACROS]

    def write(self, macro, address, word):
        memory = self.memory(macro)
        check_range("address", address, 0, MACRO_DEPTH - 1)
        word &= mask(MACRO_WIDTH[macro])
        if macro in self.stuck:
            bit, value = self.stuck[macro]
            word = (word & ~(1 << bit)) | (value << bit)
        memory[address] = word
        if macro < COEF_MACROS:
            self.groups.pop(address // 4, None)

    def read(self, macro, address):
        check_range("address", address, 0, MACRO_DEPTH - 1)
        return self.memory(macro)[address]

    def coefficients(self, group, order=None):
        if order is not None:
            words = [self.read(*coef_location(group, w)) for w in range(COEF_WORDS)]
            return coefficients_from_words(words, order)

        # decoded groups are kept until a write to their words or a new storage order
        order = storage_order()
        if self.groups_order is not order:
            self.groups = {}
            self.groups_order = order
        if group not in self.groups:
            words = [self.read(*coef_location(group, w)) for w in range(COEF_WORDS)]
            self.groups[group] = tuple(coefficients_from_words(words, order))
        return self.groups[group]

    def load_word(self, local_tone):
        return self.read(*load_location(local_tone))

    def write_group(self, group, coef, order=None):
        for macro, address, word in coefficient_writes(group, coef, order):
            self.write(macro, address, word)

    def write_load(self, local_tone, word):
        self.write(*load_location(local_tone), word)

    # distributor kinds

    def precode(self, index, samples, parity, steps, replay):
        check_range("parity", parity, 0, 1)
        local_tone = index & 511
        load_word = self.load_word(local_tone)
        check_tone_inputs(samples, None, load_word, steps or [(0, 0)] * LINES)
        coef = self.coefficients(local_tone >> 3)
        output = precode_tone(samples, coef, load_word, steps, check=False)
        return {
            "index": index,
            "parity": parity,
            "data": pack_tone_out(output, index),
            "replay": replay,
            "partition": self.index,
            "samples": output,
        }

    def tone(self, index, samples, parity):
        return self.precode(index, samples, parity, None, False)

    def reserved(self, index, samples, parity, slot):
        check_range("slot", slot, 0, SLOTS - 1)
        check_complex_list("samples", samples, LINES, 12)
        self.vectors[parity][slot] = [tuple(sample) for sample in samples]
        self.captured[parity][slot] = True
        self.steps[parity][slot] = [(0, 0)] * LINES
        self.stepped[parity][slot] = [False] * LINES
        return self.precode(index, samples, parity, None, False)

    def replay(self, index, parity, slot):
        check_range("slot", slot, 0, SLOTS - 1)
        if not self.captured[parity][slot]:
            return None
        steps = list(self.steps[parity][slot])
        self.stepped[parity][slot] = [False] * LINES
        return self.precode(index, self.vectors[parity][slot], parity, steps, True)

    def step(self, line, parity, deltas):
        check_range("line", line, 0, LINES - 1)
        for slot in range(SLOTS):
            if not self.captured[parity][slot] or self.stepped[parity][slot][line]:
                continue
            delta_real, delta_imaginary = deltas[SLOTS * self.index + slot]
            step_real, step_imaginary = self.steps[parity][slot][line]
            self.steps[parity][slot][line] = (saturate(step_real + delta_real, STEP_LIMIT),
                                              saturate(step_imaginary + delta_imaginary, STEP_LIMIT))
            self.stepped[parity][slot][line] = True

    def symbol_start(self, parity):
        check_range("parity", parity, 0, 1)
        for slot in range(SLOTS):
            self.captured[parity][slot] = False
            self.steps[parity][slot] = [(0, 0)] * LINES
            self.stepped[parity][slot] = [False] * LINES

    def transfer(self, kind, data=0, parity=0, slot=0):
        if kind in (KIND_TONE, KIND_RESERVED):
            samples, index = unpack_tone_in(data)
            if kind == KIND_TONE:
                return self.tone(index, samples, parity)
            return self.reserved(index, samples, parity, slot)
        if kind == KIND_REPLAY:
            return self.replay((data >> 192) & 0xFFF, parity, slot)
        if kind == KIND_STEP:
            deltas, line = unpack_step(data)
            self.step(line, parity, deltas)
            return None
        if kind == KIND_MEMORY_WRITE:
            self.write((data >> 136) & 7, (data >> 128) & 0xFF, data & mask(128))
            return {"response": 0}
        if kind == KIND_MEMORY_READ:
            return {"response": self.read((data >> 136) & 7, (data >> 128) & 0xFF)}
        if kind == KIND_STATUS_READ:
            return {"response": self.status_read()}
        if kind == KIND_SYMBOL_START:
            self.symbol_start(parity)
            return None
        raise ValueError("kind %r does not exist" % kind)

    # host and memory BIST

    def status_read(self):
        return self.fail_flags

    def bist(self, op, address, background, invert):
        if op == BIST_CLEAR:
            self.fail_flags = 0
            return
        for macro in range(MACROS):
            pattern = mbist_pattern(address, background, invert, MACRO_WIDTH[macro])
            if op == BIST_WRITE:
                self.write(macro, address, pattern)
            elif op == BIST_COMPARE and self.read(macro, address) != pattern:
                self.fail_flags |= 1 << macro

    def march(self):
        for operation in march_operations():
            self.bist(*operation)

    def fill_bist_image(self):
        image = mbist_partition_image()
        for macro in range(MACROS):
            for address in range(MACRO_DEPTH):
                self.write(macro, address, image[macro][address])
        self.fail_flags = 0


def command_word(part=0, macro=0, address=0, op=0):
    return op | (part << 4) | (macro << 8) | (address << 16)


class Block:
    def __init__(self):
        self.partitions = [Partition(index) for index in range(PARTITIONS)]
        self.table_tone = [0] * TABLE_ENTRIES
        self.table_valid = [False] * TABLE_ENTRIES
        self.ctrl_enable = False
        self.enabled = False
        self.clearing = False
        self.auto_replay = True
        self.failing_macros = set()
        self.broadcasts = []
        self.apb_registers_reset()
        self.core_reset()

    # resets and enable

    def apb_registers_reset(self):
        self.busy = False
        self.error = False
        self.wdata = [0] * 4
        self.rdata = [0] * 4
        self.mbist_result = 0

    def core_reset(self):
        for partition in self.partitions:
            partition.reset()
        self.parity = 1
        self.windows = [False, False]
        self.rounds = [0, 0]
        self.correlations = [[(0, 0)] * TABLE_ENTRIES for _ in range(PARITIES)]
        self.lines = [None, None]
        self.pending = deque()
        self.drop_count = 0
        self.last_report_accepted = False
        self.enabled = False
        self.core_follow()

    def apb_reset(self, follow=True):
        self.apb_registers_reset()
        self.ctrl_enable = False
        if self.enabled:
            self.clearing = True
        else:
            self.clear_table()
        if follow:
            self.core_follow()

    def set_enable(self, enable, follow=True):
        self.ctrl_enable = bool(enable)
        if follow:
            self.core_follow()

    def core_follow(self):
        if self.ctrl_enable and not self.enabled:
            self.enabled = True
        elif not self.ctrl_enable and self.enabled:
            for parity in range(PARITIES):
                self.close_window(parity)
            self.enabled = False
        if self.clearing and not self.enabled:
            self.clear_table()
            self.clearing = False

    def clear_table(self):
        self.table_tone = [0] * TABLE_ENTRIES
        self.table_valid = [False] * TABLE_ENTRIES

    # reserved-tone table

    def table_write(self, entry, value):
        check_range("entry", entry, 0, TABLE_ENTRIES - 1)
        tone = value & 0xFFF
        valid = bool((value >> 31) & 1)
        if self.ctrl_enable or self.enabled or self.clearing:
            return False
        if valid:
            if tone >> 9 != entry // SLOTS:
                return False
            for other in range(TABLE_ENTRIES):
                if other != entry and self.table_valid[other] and self.table_tone[other] == tone:
                    return False
        self.table_tone[entry] = tone
        self.table_valid[entry] = valid
        return True

    def table_read(self, entry):
        return self.table_tone[entry] | (int(self.table_valid[entry]) << 31)

    def table_entry(self, index):
        for entry in range(TABLE_ENTRIES):
            if self.table_valid[entry] and self.table_tone[entry] == index:
                return entry
        return None

    # input tones

    def ready(self):
        return self.enabled

    def accept_tone(self, index, samples):
        if not self.enabled:
            raise RuntimeError("tone_in_ready is low while the core is not ENABLED")
        check_range("index", index, 0, LAST_TONE)
        part, _ = tone_location(index)

        if index == 0:
            self.parity ^= 1
            self.symbol_start(self.parity)
        parity = self.parity

        entry = self.table_entry(index)
        if entry is None:
            output = self.partitions[part].tone(index, samples, parity)
        else:
            output = self.partitions[entry // SLOTS].reserved(index, samples, parity, entry % SLOTS)

        if index == LAST_TONE:
            self.windows[parity] = True
        return [output]

    def accept_tone_word(self, data):
        samples, index = unpack_tone_in(data)
        return self.accept_tone(index, samples)

    def symbol_start(self, parity):
        for partition in self.partitions:
            partition.symbol_start(parity)
        self.close_window(parity)

    # peak engine

    def close_window(self, parity):
        self.windows[parity] = False
        self.rounds[parity] = 0
        self.correlations[parity] = [(0, 0)] * TABLE_ENTRIES
        self.lines[parity] = None
        self.pending = deque(request for request in self.pending if request[0] != parity)

    def drop_report(self):
        self.drop_count = min(self.drop_count + 1, DROP_LIMIT)
        self.last_report_accepted = False
        return []

    def correlate(self, parity, sample, value):
        direction = sign(value)
        updated = list(self.correlations[parity])
        for entry in range(TABLE_ENTRIES):
            if not self.table_valid[entry]:
                continue
            phase = (self.table_tone[entry] * sample) % 8192
            quadrant = phase >> 11
            real, imaginary = updated[entry]
            real += direction if quadrant in (0, 3) else -direction
            imaginary += direction if quadrant in (0, 1) else -direction
            updated[entry] = (saturate(real, CORRELATION_LIMIT), saturate(imaginary, CORRELATION_LIMIT))
        self.correlations[parity] = updated

    def broadcast_step(self, parity):
        line = self.lines[parity]
        deltas = [(-sign(real), -sign(imaginary)) for real, imaginary in self.correlations[parity]]
        for partition in self.partitions:
            partition.step(line, parity, deltas)
        self.broadcasts.append({"parity": parity, "line": line, "deltas": deltas,
                                "data": pack_step(deltas, line)})
        self.correlations[parity] = [(0, 0)] * TABLE_ENTRIES

    def replay_order(self):
        return [SLOTS * part + slot for slot in range(SLOTS) for part in range(PARTITIONS)
                if self.table_valid[SLOTS * part + slot]]

    def peak_report(self, word):
        report = unpack_peak(word)
        parity = report["parity"]
        if not self.enabled or not self.windows[parity] or self.rounds[parity] >= ROUND_LIMIT:
            return self.drop_report()
        self.last_report_accepted = True

        # line change ends the current line first
        if self.lines[parity] is None:
            self.lines[parity] = report["line"]
        elif report["line"] != self.lines[parity]:
            self.broadcast_step(parity)
            self.lines[parity] = report["line"]

        self.correlate(parity, report["sample"], report["value"])
        if not report["last"]:
            return []

        # round end
        self.broadcast_step(parity)
        self.lines[parity] = None
        for entry in self.replay_order():
            self.pending.append((parity, entry, self.table_tone[entry]))
        self.rounds[parity] += 1
        if self.auto_replay:
            return self.drain_replays()
        return []

    def send_replay(self):
        if not self.pending:
            return []
        parity, entry, index = self.pending.popleft()
        output = self.partitions[entry // SLOTS].replay(index, parity, entry % SLOTS)
        return [] if output is None else [output]

    def drain_replays(self):
        outputs = []
        while self.pending:
            outputs += self.send_replay()
        return outputs

    # core commands

    def memory_write_core(self, part, macro, address, word):
        self.partitions[part].write(macro, address, word)

    def memory_read_core(self, part, macro, address):
        return self.partitions[part].read(macro, address)

    def core_status_word(self):
        return self.drop_count | (int(self.enabled) << 16)

    def mbist_core(self):
        if self.enabled:
            return None
        for partition in self.partitions:
            if partition.stuck:
                partition.march()
            else:
                partition.fill_bist_image()
        for part, macro in self.failing_macros:
            self.partitions[part].fail_flags |= 1 << macro
        result = 0
        for part, partition in enumerate(self.partitions):
            result |= partition.status_read() << (8 * part)
        return result

    def execute(self, command):
        op = command & 7
        part = (command >> 4) & 7
        macro = (command >> 8) & 7
        address = (command >> 16) & 0xFF
        self.error = False
        if op == OP_MEMORY_WRITE:
            word = sum(value << (32 * position) for position, value in enumerate(self.wdata))
            self.memory_write_core(part, macro, address, word)
        elif op == OP_MEMORY_READ:
            word = self.memory_read_core(part, macro, address)
            self.rdata = [(word >> (32 * position)) & mask(32) for position in range(4)]
        elif op == OP_MBIST:
            result = self.mbist_core()
            if result is None:
                self.error = True
            else:
                self.mbist_result = result
        elif op == OP_CORE_STATUS:
            self.rdata = [self.core_status_word(), 0, 0, 0]

    # register map

    def status_word(self):
        return (int(self.busy) | (int(self.error) << 1) | (int(self.enabled) << 2)
                | (int(self.clearing) << 3))

    def apb_write(self, address, data):
        address &= 0xFFC
        data &= mask(32)
        if address == ADDRESS_CTRL:
            self.set_enable(data & 1)
            return False
        if address == ADDRESS_STATUS:
            return False
        if address == ADDRESS_CMD:
            if self.busy or data & 7 not in (OP_MEMORY_WRITE, OP_MEMORY_READ, OP_MBIST, OP_CORE_STATUS):
                return True
            self.execute(data)
            return False
        if ADDRESS_WDATA <= address < ADDRESS_WDATA + 16:
            self.wdata[(address - ADDRESS_WDATA) >> 2] = data
            return False
        if ADDRESS_RDATA <= address < ADDRESS_MBIST + 8:
            return False
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + 4 * TABLE_ENTRIES:
            return not self.table_write((address - ADDRESS_TABLE) >> 2, data)
        return True

    def apb_read(self, address):
        address &= 0xFFC
        if address == ADDRESS_CTRL:
            return int(self.ctrl_enable), False
        if address == ADDRESS_STATUS:
            return self.status_word(), False
        if address == ADDRESS_CMD:
            return 0, False
        if ADDRESS_WDATA <= address < ADDRESS_WDATA + 16:
            return self.wdata[(address - ADDRESS_WDATA) >> 2], False
        if ADDRESS_RDATA <= address < ADDRESS_RDATA + 16:
            return self.rdata[(address - ADDRESS_RDATA) >> 2], False
        if address == ADDRESS_MBIST:
            return self.mbist_result & mask(32), False
        if address == ADDRESS_MBIST + 4:
            return self.mbist_result >> 32, False
        if ADDRESS_TABLE <= address < ADDRESS_TABLE + 4 * TABLE_ENTRIES:
            return self.table_read((address - ADDRESS_TABLE) >> 2), False
        return 0, True

    # host sequences over the register map

    def memory_write(self, part, macro, address, word):
        for position in range(4):
            self.apb_write(ADDRESS_WDATA + 4 * position, (word >> (32 * position)) & mask(32))
        refused = self.apb_write(ADDRESS_CMD, command_word(part, macro, address, OP_MEMORY_WRITE))
        return not refused and not self.error

    def memory_read(self, part, macro, address):
        self.apb_write(ADDRESS_CMD, command_word(part, macro, address, OP_MEMORY_READ))
        return sum(self.apb_read(ADDRESS_RDATA + 4 * position)[0] << (32 * position) for position in range(4))

    def core_status(self):
        self.apb_write(ADDRESS_CMD, command_word(op=OP_CORE_STATUS))
        word = self.apb_read(ADDRESS_RDATA)[0]
        return {"drop_count": word & 0xFFFF, "enabled": bool((word >> 16) & 1)}

    def mbist(self, failing=None):
        if failing is not None:
            self.failing_macros = set(failing)
        self.apb_write(ADDRESS_CMD, command_word(op=OP_MBIST))
        refused = bool((self.apb_read(ADDRESS_STATUS)[0] >> 1) & 1)
        result = self.apb_read(ADDRESS_MBIST)[0] | (self.apb_read(ADDRESS_MBIST + 4)[0] << 32)
        return {"refused": refused, "result": result}

    def load_group(self, part, group, coef, order=None):
        for macro, address, word in coefficient_writes(group, coef, order):
            self.memory_write(part, macro, address, word)

    def load_tone(self, index, word):
        part, local_tone = tone_location(index)
        macro, address = load_location(local_tone)
        self.memory_write(part, macro, address, word)
