import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import thp_model as m

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, expected, what=""):
    if actual != expected:
        raise AssertionError("%s: got %r, expected %r" % (what, actual, expected))


def expect_raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return
    raise AssertionError("%s did not raise %s" % (function.__name__, error.__name__))


def zero_coef():
    return [(0, 0)] * m.GROUP_COEFFICIENTS


def identity_coef(scale=1024):
    coef = zero_coef()
    for line in range(m.LINES):
        coef[m.feedforward_index(line, line)] = (scale, 0)
    return coef


def samples(**lines):
    vector = [(0, 0)] * m.LINES
    for name, value in lines.items():
        vector[int(name[1:])] = value
    return vector


# arithmetic edges

@test
def rounding_fold_saturation_edges():
    for value, result in ((511, 0), (512, 1), (-512, 0), (-513, -1), (1535, 1), (1536, 2)):
        expect(m.round_shift(value), result, "round %d" % value)
    for value, result in ((0, 0), (1, -1), (-1, -1), (2, 0), (100, 0), (101, -1), (-101, -1)):
        expect(m.fold(value, 1), result, "fold1 %d" % value)
    for value, result in ((2047, 2047), (2048, -2048), (-2048, -2048), (-2049, 2047), (4096, 0)):
        expect(m.fold(value, 12), result, "fold12 %d" % value)
    expect(m.fold(37, 3), -3, "fold3 37")
    expect(m.fold(-37, 3), 3, "fold3 -37")
    for value, result in ((8191, 8191), (8192, 8191), (-8192, -8192), (-8193, -8192)):
        expect(m.sat14(value), result, "sat %d" % value)
    for value, result in ((8191 * 1024 + 511, 8191), (8191 * 1024 + 512, 8191),
                          (-8192 * 1024 - 512, -8192), (-8192 * 1024 - 513, -8192)):
        expect(m.sat14(m.round_shift(value)), result, "output %d" % value)
    expect(m.round_shift(8191 * 1024 + 512), 8192, "unsaturated")
    expect(m.round_shift(-8192 * 1024 - 513), -8193, "unsaturated")


@test
def load_byte_fields():
    expect(m.load_byte(1, 1, -2), 0x91, "byte")
    expect(m.load_byte(13, -2, 1), 0x6D, "byte")
    expect(m.load_fields(0xD3 << 56, 7), (3, (1, -1)), "fields")
    expect(m.load_fields(0x9F << 32, 4), (15, (1, -2)), "fields")


@test
def lattice_exponents_offsets_steps():
    # identity F, no feedback: output equals x, saturated to 14 bits
    u = [(2047, -2048), (100, -100), (101, -101), (5, 2047),
         (2047, -2048), (1000, -1000), (37, -37), (4, -4)]
    load_word = 0xD3036D9F5001910C
    steps = [(0, 0), (0, 0), (0, 0), (3, 3), (3, -3), (-3, 3), (0, 0), (1, -1)]
    expected = [(2047, -2048), (2, -4), (-1, -1), (0, 0),
                (8191, -8192), (-8192, 8191), (-3, 3), (12, -20)]
    expect(m.precode_tone(u, identity_coef(), load_word, steps), expected, "outputs")
    x = m.feedback_vector(u, identity_coef(), load_word, steps)
    expect(x[4], (18431, -22528), "x[4] at its extremes")
    expect(x[5], (-19480, 15384), "x[5]")


@test
def lattice_exponent_fourteen_and_idle_line():
    u = [(0, -1), (-1, 0), (-2048, 2047), (5, 5), (0, 0), (0, 0), (0, 0), (0, 0)]
    load_word = 0x506EAC5C
    steps = [(1, 1), (0, 0), (3, -3), (3, 3), (0, 0), (0, 0), (0, 0), (0, 0)]
    x = m.feedback_vector(u, identity_coef(), load_word, steps)
    expect(x[:4], [(8192, 8191), (-8193, -8192), (2048, -6145), (0, 0)], "x")
    expected = [(8191, 8191), (-8192, -8192), (2048, -6145)] + [(0, 0)] * 5
    expect(m.precode_tone(u, identity_coef(), load_word, steps), expected, "outputs")


@test
def feedback_rounding_and_wrap():
    coef = identity_coef()
    coef[m.feedback_index(1, 0)] = (1, 0)
    coef[m.feedback_index(2, 0)] = (1, 0)
    coef[m.feedback_index(2, 1)] = (0, 1)
    coef[m.feedback_index(3, 0)] = (-2048, 2047)
    u = samples(u0=(512, -513), u1=(0, 0), u2=(10, 10), u3=(-2048, 2047))
    load_word = 0x0C0C0C0C0C0C0C0C
    expected = [(512, -513), (-1, 1), (10, 11), (2047, -3)] + [(0, 0)] * 4
    expect(m.precode_tone(u, coef, load_word), expected, "outputs")


@test
def feedforward_rounding_and_saturation():
    coef = zero_coef()
    coef[m.feedforward_index(0, 0)] = (1, 0)
    coef[m.feedforward_index(1, 0)] = (1, 0)
    coef[m.feedforward_index(1, 1)] = (1, 0)
    coef[m.feedforward_index(2, 2)] = (0, -1024)
    for k in range(3, 8):
        coef[m.feedforward_index(3, k)] = (2047, 0)
    u = [(511, -512), (1, -1), (3, 5)] + [(2047, -2048)] * 5
    load_word = 0x0C0C0C0C0C0C0C0C
    expected = [(0, 0), (1, -1), (5, -3), (8191, -8192)] + [(0, 0)] * 4
    expect(m.precode_tone(u, coef, load_word), expected, "outputs")


@test
def recursion_needs_feedback_modulo_2_22():
    generator = random.Random(7)
    for _ in range(300):
        coef = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(92)]
        u = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(8)]
        load_word = generator.getrandbits(64)
        steps = [(generator.randint(-3, 3), generator.randint(-3, 3)) for _ in range(8)]
        x = m.feedback_vector(u, coef, load_word, steps)

        wrapped = []
        for k in range(8):
            sums = [0, 0]
            for j in range(k):
                b = coef[m.feedback_index(k, j)]
                sums[0] += b[0] * wrapped[j][0] - b[1] * wrapped[j][1]
                sums[1] += b[0] * wrapped[j][1] + b[1] * wrapped[j][0]
            exponent, offset = m.load_fields(load_word, k)
            parts = []
            for part in range(2):
                v = u[k][part] - ((m.signed(sums[part], 22) + 512) >> 10)
                parts.append(0 if exponent == 0 else m.lattice(v, exponent, offset[part], steps[k][part]))
            wrapped.append(tuple(parts))
        expect(x, wrapped, "x with a[k] modulo 2^22")
        for value in x:
            if not (-22528 <= value[0] <= 22527 and -22528 <= value[1] <= 22527):
                raise AssertionError("x out of 16-bit range: %r" % (value,))


@test
def input_ranges_checked():
    expect_raises(ValueError, m.precode_tone, [(2048, 0)] + [(0, 0)] * 7, zero_coef(), 0)
    expect_raises(ValueError, m.precode_tone, [(0, 0)] * 8, zero_coef(), 0, [(4, 0)] + [(0, 0)] * 7)
    expect_raises(ValueError, m.pack_tone_in, [(0, 0)] * 8, 4096)


# formats

@test
def tone_vector_packing():
    u = [(-1, 1)] + [(0, 0)] * 7
    expect(m.pack_tone_in(u, 4095), (4095 << 192) | 0x001FFF, "tone in")
    y = [(0, 0)] * 7 + [(-8192, 8191)]
    expect(m.pack_tone_out(y, 7), (7 << 224) | (0x1FFF << 210) | (0x2000 << 196), "tone out")
    generator = random.Random(3)
    for _ in range(100):
        u = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(8)]
        y = [(generator.randint(-8192, 8191), generator.randint(-8192, 8191)) for _ in range(8)]
        index = generator.randint(0, 4095)
        expect(m.unpack_tone_in(m.pack_tone_in(u, index)), (u, index), "tone in round trip")
        expect(m.unpack_tone_out(m.pack_tone_out(y, index)), (y, index), "tone out round trip")
    expect(m.pack_peak(1, 1, 7, 8191, -1), 0xFFFFFFFF, "peak")
    expect(m.unpack_peak(m.pack_peak(0, 1, 2, 1000, -8192)),
           {"last": 0, "parity": 1, "line": 2, "sample": 1000, "value": -8192}, "peak round trip")
    deltas = [(0, 0)] * 32
    deltas[0] = (1, -1)
    deltas[31] = (-1, 1)
    expect(m.pack_step(deltas, 5), (5 << 128) | (0x7 << 124) | 0xD, "step")
    expect(m.unpack_step(m.pack_step(deltas, 5)), (deltas, 5), "step round trip")


@test
def coefficient_layout_canonical_order():
    coef = [(c, -c) for c in range(92)]
    words = m.coef_words(coef, m.canonical_order())
    expect(len(words), 19, "word count")
    expect(words[0], 0xFFC004FFD003FFE002FFF001000000, "word 0")
    expect(words[18], 0xFA505BFA605A, "word 18")
    expect(m.coef_location(0, 18), (0, 3), "location")
    expect(m.coef_location(63, 5), (5, 252), "location")
    expect(m.coef_location(63, 18), (0, 255), "location")
    expect(m.coef_location(1, 7), (1, 5), "location")
    expect(m.load_location(0), (6, 0), "load location")
    expect(m.load_location(255), (6, 255), "load location")
    expect(m.load_location(256), (7, 0), "load location")
    expect(m.load_location(511), (7, 255), "load location")


@test
def coefficient_layout_other_order():
    order = list(range(91, -1, -1))
    coef = [(c, -c) for c in range(92)]
    words = m.coef_words(coef, order)
    expect(words[0] & 0xFFFFFF, 0xFA505B, "position 0 holds coefficient 91")
    expect(words[18], 0xFFF001, "positions 90 and 91 hold coefficients 1 and 0")
    expect(m.coefficients_from_words(words, order), coef, "round trip")
    expect_raises(ValueError, m.checked_order, [0] * 92)


@test
def coefficient_round_trip_through_memories():
    generator = random.Random(11)
    partition = m.Partition(3)
    groups = {}
    for group in (0, 1, 37, 63):
        coef = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(92)]
        groups[group] = coef
        partition.write_group(group, coef)
    for group, coef in groups.items():
        expect(list(partition.coefficients(group)), coef, "group %d" % group)
    macro, address = m.coef_location(37, 4)
    partition.write(macro, address, 0)
    changed = list(partition.coefficients(37))
    expect(sum(1 for c in range(92) if changed[c] != groups[37][c]) > 0, True, "decoded group refreshed")
    expect(changed, m.coefficients_from_words([partition.read(*m.coef_location(37, w)) for w in range(19)]),
           "decoded group after a write")
    for group in groups:
        for w in range(19):
            macro, address = m.coef_location(group, w)
            if partition.read(macro, address) >> 120:
                raise AssertionError("bits [127:120] written nonzero")


@test
def generated_storage_order():
    saved = m._storage_order
    m.set_storage_order(None)
    try:
        order = m.storage_order()
        expect(len(order), 95, "positions")
        coef = [(c, 91 - c) for c in range(92)]
        expect(m.coefficients_from_words(m.coef_words(coef)), coef, "round trip")
    finally:
        m._storage_order = saved


@test
def load_memory_width():
    block = m.Block()
    block.memory_write(2, 7, 9, (0xABCD << 64) | 0x0123456789ABCDEF)
    expect(block.memory_read(2, 7, 9), 0x0123456789ABCDEF, "load word")
    expect(block.partitions[2].load_word(265), 0x0123456789ABCDEF, "local tone 265")
    block.memory_write(2, 0, 255, (1 << 128) - 1)
    expect(block.memory_read(2, 0, 255), (1 << 128) - 1, "coef word")
    expect(block.apb_read(0x02C), ((1 << 32) - 1, False), "RDATA3")


# memory BIST

@test
def mbist_patterns():
    expect(m.mbist_pattern(0, 0, 0, 8), 0x00, "solid")
    expect(m.mbist_pattern(5, 0, 1, 8), 0xFF, "solid inverted")
    expect(m.mbist_pattern(0, 1, 0, 8), 0xAA, "checkerboard even")
    expect(m.mbist_pattern(1, 1, 0, 8), 0x55, "checkerboard odd")
    expect(m.mbist_pattern(1, 1, 1, 8), 0xAA, "checkerboard odd inverted")
    expect(m.mbist_pattern(2, 1, 0, 64), 0xAAAAAAAAAAAAAAAA, "64 bits")
    expect(m.mbist_pattern(3, 1, 0, 128), int("5" * 32, 16), "128 bits")
    operations = m.march_operations()
    expect(len(operations), 1 + 5120, "operations")
    expect(operations[1], (m.BIST_WRITE, 0, 0, 0), "first write")
    expect(operations[-1], (m.BIST_COMPARE, 255, 1, 0), "last read")


@test
def mbist_march_matches_final_image():
    partition = m.Partition(0)
    partition.write(3, 17, 12345)
    partition.march()
    expect(partition.status_read(), 0, "flags")
    image = m.mbist_final_image()
    expect(len(image), 8, "partitions")
    for macro in range(8):
        expect(partition.memory(macro), image[0][macro], "macro %d" % macro)

    faulty = m.Partition(5)
    faulty.stuck[6] = (40, 1)
    faulty.march()
    expect(faulty.status_read(), 1 << 6, "stuck bit in u_load0")


@test
def mbist_command():
    block = m.Block()
    block.partitions[4].stuck[2] = (0, 0)
    outcome = block.mbist(failing={(7, 7)})
    expect(outcome, {"refused": False, "result": (1 << (8 * 4 + 2)) | (1 << 63)}, "result")
    expect(block.apb_read(0x034), ((1 << 31) | (1 << 2), False), "MBIST1")
    expect(block.partitions[0].coef[0][0], m.mbist_pattern(0, 1, 0, 128), "memory after MBIST")
    block.mbist(failing=set())
    block.partitions[4].stuck.clear()

    block.set_enable(1)
    outcome = block.mbist()
    expect(outcome["refused"], True, "refused while ENABLED")
    expect(outcome["result"], (1 << (8 * 4 + 2)), "MBIST registers unchanged")
    block.set_enable(0)
    expect(block.mbist(), {"refused": False, "result": 0}, "passing")
    expect(block.apb_read(0x004)[0] & 2, 0, "ERROR cleared")


# table

@test
def table_write_rules():
    block = m.Block()
    valid = 1 << 31
    expect(block.table_write(0, valid | 5), True, "in range")
    expect(block.table_write(0, valid | 5), True, "same entry again")
    expect(block.table_write(1, valid | 5), False, "duplicate")
    expect(block.table_write(1, valid | 512), False, "out of range")
    expect(block.table_write(4, valid | 511), False, "out of range")
    expect(block.table_write(31, valid | 4095), True, "last entry")
    expect(block.table_write(1, 5), True, "duplicate tone without VALID")
    expect(block.table_write(2, 4000), True, "out of range without VALID")
    expect(block.table_read(2), 4000, "stored tone")

    block.set_enable(1, follow=False)
    expect(block.table_write(3, valid | 6), False, "CTRL.ENABLE")
    expect(block.table_write(3, 0), False, "CTRL.ENABLE, VALID 0")
    block.core_follow()
    block.set_enable(0, follow=False)
    expect(block.table_write(3, valid | 6), False, "ENABLED still 1")
    block.core_follow()
    expect(block.table_write(3, valid | 6), True, "both 0")

    expect(block.apb_write(0x100 + 4 * 2, valid | 6), True, "pslverr on duplicate")
    expect(block.apb_write(0x100 + 4 * 5, valid | 517), False, "entry 5")
    expect(block.apb_read(0x114), (valid | 517, False), "TABLE5")


@test
def apb_reset_clears_table_after_core():
    block = m.Block()
    block.table_write(0, (1 << 31) | 5)
    block.set_enable(1)
    block.apb_reset(follow=False)
    expect(block.apb_read(0x004)[0], 0b1100, "ENABLED and CLEARING")
    expect(block.table_read(0), (1 << 31) | 5, "table kept while clearing")
    expect(block.table_write(0, 0), False, "refused while clearing")
    block.core_follow()
    expect(block.apb_read(0x004)[0], 0, "STATUS")
    expect(block.table_read(0), 0, "table cleared")
    expect(block.table_write(0, (1 << 31) | 5), True, "accepted")


@test
def register_map():
    block = m.Block()
    expect(block.apb_read(0x00C), (0, True), "unlisted")
    expect(block.apb_write(0x038, 1), True, "unlisted")
    expect(block.apb_read(0x180), (0, True), "past the table")
    expect(block.apb_write(0x008, 0), True, "OP 0")
    expect(block.apb_write(0x008, 5), True, "OP 5")
    expect(block.apb_write(0x008, 4), False, "OP 4")
    expect(block.apb_write(0x013, 0xFFFFFFFF), False, "byte address bits ignored")
    expect(block.apb_read(0x010), (0xFFFFFFFF, False), "WDATA0")
    block.apb_write(0x000, 0xFFFFFFFF)
    expect(block.apb_read(0x000), (1, False), "CTRL")
    expect(block.core_status(), {"drop_count": 0, "enabled": True}, "core status")


# symbols, windows and rounds

def program(block, coef, loads):
    for part in range(8):
        for group in (0, 1, 63):
            block.load_group(part, group, coef)
    for index, word in loads.items():
        block.load_tone(index, word)


def reserved_setup(auto_replay=True):
    block = m.Block()
    block.auto_replay = auto_replay
    valid = 1 << 31
    for entry, tone in ((0, 5), (1, 9), (4, 515)):
        if not block.table_write(entry, valid | tone):
            raise AssertionError("table write refused")
    word = m.load_byte(3, 0, 0) * 0x010101
    program(block, identity_coef(), {5: word, 9: word, 515: word})
    block.set_enable(1)
    return block


def reserved_symbol(block):
    u = samples(u0=(1, -1), u1=(1, -1), u2=(1, -1))
    outputs = []
    for index in (0, 5, 9, 515, 4095):
        outputs += block.accept_tone(index, u)
    return outputs


def report(line, last=0, parity=0, sample=1000, value=100):
    return m.pack_peak(last, parity, line, sample, value)


def line_samples(values):
    vector = [(0, 0)] * 8
    for line, value in values.items():
        vector[line] = value
    return vector


@test
def parity_and_symbol_start():
    block = reserved_setup()
    first = block.accept_tone(5, samples(u2=(1, -1)))
    expect(first[0]["parity"], 1, "parity 1 after reset")
    expect(block.partitions[0].captured[1][0], True, "captured in parity 1")
    outputs = reserved_symbol(block)
    expect([output["parity"] for output in outputs], [0] * 5, "first full symbol")
    expect([output["index"] for output in outputs], [0, 5, 9, 515, 4095], "indices")
    expect(outputs[1]["samples"], line_samples({0: (1, -1), 1: (1, -1), 2: (1, -1)}), "reserved tone, zero steps")
    expect(block.partitions[0].captured[1][0], True, "parity 1 slot kept")
    block.accept_tone(0, samples())
    expect(block.partitions[0].captured[1][0], False, "cleared by symbol start of parity 1")
    expect(block.partitions[0].captured[0][0], True, "parity 0 slot kept")
    expect(block.parity, 1, "parity")


@test
def correlation_steps_and_replays():
    block = reserved_setup()
    reserved_symbol(block)
    outputs = block.peak_report(report(2, last=1))
    expect(len(block.broadcasts), 1, "broadcasts")
    broadcast = block.broadcasts[0]
    expect((broadcast["parity"], broadcast["line"]), (0, 2), "broadcast")
    expected_deltas = [(0, 0)] * 32
    expected_deltas[0] = (1, 1)
    expected_deltas[1] = (-1, -1)
    expected_deltas[4] = (-1, 1)
    expect(broadcast["deltas"], expected_deltas, "deltas")
    expect([(output["index"], output["parity"], output["replay"]) for output in outputs],
           [(5, 0, True), (515, 0, True), (9, 0, True)], "replays, slot 0 of every partition first")
    base = {0: (1, -1), 1: (1, -1)}
    expect(outputs[0]["samples"], line_samples({**base, 2: (9, 7)}), "tone 5")
    expect(outputs[1]["samples"], line_samples({**base, 2: (-7, 7)}), "tone 515")
    expect(outputs[2]["samples"], line_samples({**base, 2: (-7, -9)}), "tone 9")
    expect(outputs[0]["data"], m.pack_tone_out(outputs[0]["samples"], 5), "data")
    expect(block.correlations[0], [(0, 0)] * 32, "correlations cleared")
    expect(block.rounds[0], 1, "round count")


@test
def correlation_saturates_at_seven():
    block = reserved_setup()
    reserved_symbol(block)
    for _ in range(10):
        block.peak_report(report(2))
    expect(block.correlations[0][0], (-7, -7), "saturated")
    for _ in range(8):
        block.peak_report(report(2, value=-5))
    expect(block.correlations[0][0], (1, 1), "after eight opposite reports")
    block.peak_report(report(2, last=1, value=0))
    expect(block.broadcasts[-1]["deltas"][0], (-1, -1), "delta")


@test
def step_once_per_line_per_round():
    block = reserved_setup()
    reserved_symbol(block)
    for round_number in range(3):
        outputs = []
        for line, last in ((0, 0), (1, 0), (0, 0), (1, 1)):
            outputs += block.peak_report(report(line, last=last))
        count = round_number + 1
        expect([broadcast["line"] for broadcast in block.broadcasts[-4:]], [0, 1, 0, 1], "broadcasts")
        expect(block.partitions[0].steps[0][0][:3], [(count, count)] * 2 + [(0, 0)], "slot steps")
        value = (1 + 8 * count, -1 + 8 * count)
        expect(outputs[0]["samples"], line_samples({0: value, 1: value, 2: (1, -1)}), "tone 5")
        expect(block.partitions[0].stepped[0][0], [False] * 8, "stepped bits cleared by replay")
    dropped = block.drop_count
    expect(block.peak_report(report(0, last=1)), [], "fourth round")
    expect(block.drop_count, dropped + 1, "fourth round dropped")


@test
def zero_delta_broadcast_sets_stepped_bit():
    block = reserved_setup()
    reserved_symbol(block)
    block.peak_report(report(0, value=0))
    block.peak_report(report(1))
    expect(block.broadcasts[-1]["deltas"][0], (0, 0), "zero delta")
    expect(block.partitions[0].stepped[0][0][0], True, "stepped bit set")
    block.peak_report(report(0))
    block.peak_report(report(1, last=1))
    expect(block.partitions[0].steps[0][0][0], (0, 0), "line 0 not stepped again")


@test
def line_change_on_round_end():
    block = reserved_setup()
    reserved_symbol(block)
    block.peak_report(report(3))
    outputs = block.peak_report(report(4, last=1, sample=1000, value=-100))
    expect([broadcast["line"] for broadcast in block.broadcasts], [3, 4], "two broadcasts")
    expect(block.broadcasts[0]["deltas"][0], (1, 1), "line 3 from the first report only")
    expect(block.broadcasts[1]["deltas"][0], (-1, -1), "line 4 counted before its broadcast")
    expect(len(outputs), 3, "replays")


@test
def step_saturation_at_three():
    partition = m.Partition(1)
    partition.write_load(3, m.load_byte(1, 0, 0))
    partition.write_group(0, identity_coef())
    partition.reserved(515, samples(u0=(0, 0)), 1, 0)
    up = [(0, 0)] * 32
    up[4] = (1, -1)
    for _ in range(5):
        partition.step(0, 1, up)
        partition.step(0, 1, up)
        output = partition.replay(515, 1, 0)
    expect(partition.steps[1][0][0], (3, -3), "saturated")
    expect(output["samples"][0], (6, -6), "x = (O + S) * 2")
    partition.step(0, 0, up)
    expect(partition.steps[1][0][0], (3, -3), "other parity")


@test
def replay_without_capture():
    partition = m.Partition(0)
    expect(partition.replay(5, 0, 0), None, "never captured")
    partition.reserved(5, samples(), 0, 0)
    partition.symbol_start(0)
    expect(partition.replay(5, 0, 0), None, "cleared by symbol start")
    partition.reserved(5, samples(), 0, 0)
    partition.step(2, 0, [(1, 1)] * 32)
    partition.reserved(5, samples(), 0, 0)
    expect((partition.steps[0][0][2], partition.stepped[0][0][2]), ((0, 0), False), "cleared by capture")


@test
def report_windows():
    block = reserved_setup()
    u = samples()
    expect(block.peak_report(report(0, parity=1, last=1)), [], "before any tone 4095")
    expect(block.drop_count, 1, "dropped")
    block.accept_tone(4095, u)
    block.peak_report(report(0, parity=1))
    expect((block.last_report_accepted, block.drop_count), (True, 1), "window 1 open")
    block.peak_report(report(0, parity=0))
    expect(block.drop_count, 2, "window 0 closed")

    block.accept_tone(0, u)
    block.peak_report(report(0, parity=1))
    expect(block.drop_count, 2, "window 1 open during symbol 0")
    block.accept_tone(4095, u)
    block.accept_tone(0, u)
    expect(block.windows, [True, False], "symbol start of parity 1 closes window 1")
    expect((block.rounds[1], block.lines[1]), (0, None), "parity 1 state cleared")
    block.peak_report(report(0, parity=1))
    expect(block.drop_count, 3, "window 1 closed")

    for _ in range(3):
        block.peak_report(report(0, parity=0, last=1))
    expect((block.rounds[0], block.drop_count), (3, 3), "three rounds")
    block.peak_report(report(0, parity=0))
    expect(block.drop_count, 4, "fourth round dropped")
    block.accept_tone(4095, u)
    block.peak_report(report(0, parity=1))
    expect(block.drop_count, 4, "window 1 reopened")
    block.accept_tone(0, u)
    block.peak_report(report(0, parity=0))
    expect((block.windows[0], block.drop_count), (False, 5), "symbol start of parity 0")

    block.set_enable(0)
    expect(block.windows, [False, False], "disable closes every window")
    block.peak_report(report(0, parity=1))
    expect(block.drop_count, 6, "dropped while disabled")
    expect_raises(RuntimeError, block.accept_tone, 1, u)
    block.set_enable(1)
    block.peak_report(report(0, parity=1))
    expect(block.drop_count, 7, "closed after enable")
    expect(block.core_status(), {"drop_count": 7, "enabled": True}, "core status")


@test
def drop_counter_saturates():
    block = m.Block()
    word = report(0)
    for _ in range(65540):
        block.peak_report(word)
    expect(block.core_status(), {"drop_count": 65535, "enabled": False}, "saturated")
    block.core_reset()
    expect(block.core_status()["drop_count"], 0, "cleared by core reset")


@test
def unsent_replays_cancelled():
    block = reserved_setup(auto_replay=False)
    reserved_symbol(block)
    expect(block.peak_report(report(2, last=1)), [], "replays wait")
    expect(len(block.pending), 3, "requests")
    expect([output["index"] for output in block.send_replay()], [5], "first replay")
    block.accept_tone(0, samples())
    expect(len(block.pending), 2, "kept by symbol start of parity 1")
    block.accept_tone(0, samples())
    expect(len(block.pending), 0, "cancelled by symbol start of parity 0")

    block.accept_tone(4095, samples())
    block.peak_report(report(2, last=1))
    expect(len(block.pending), 3, "requests")
    block.set_enable(0)
    expect(len(block.pending), 0, "cancelled by disable")


@test
def column_timing():
    expect([m.column(part) for part in range(8)], [0, 1, 2, 3, 0, 1, 2, 3], "columns")
    expect([m.credit_loop(part) for part in range(4)], [4, 5, 7, 9], "credit loops")
    expect([m.credit_cycle(part) for part in range(8)], [32, 31, 29, 27] * 2, "credit cycles")
    expect([m.isolated_latency(part) for part in range(8)], [44, 43, 43, 43] * 2, "latencies")
    for part in range(8):
        expect(m.credit_cycle(part) + m.credit_loop(part), m.INITIATION_INTERVAL, "next start in cycle 36")
        expect(m.isolated_latency(part) <= m.BLOCK_LATENCY_LIMIT, True, "within the limit")
    expect_raises(ValueError, m.credit_cycle, 8)


@test
def core_reset_state():
    block = reserved_setup()
    reserved_symbol(block)
    block.peak_report(report(2))
    block.core_reset()
    expect((block.parity, block.windows, block.lines, block.enabled), (1, [False, False], [None, None], True),
           "state")
    expect(block.partitions[0].captured, [[False] * 4, [False] * 4], "slots")
    output = block.accept_tone(5, samples(u2=(1, -1)))[0]
    expect((output["parity"], output["samples"][2]), (1, (1, -1)), "memories survive")


def main():
    try:
        m.storage_order()
    except FileNotFoundError:
        print("note: model/thp_coef_order.py is missing, the canonical order stands in")
        m.set_storage_order(m.canonical_order())
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
