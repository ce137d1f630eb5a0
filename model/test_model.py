"""Self-tests of the reference model."""

import numpy as np
import pytest

import ceq_model as model
from ceq_model import (CHIP, END, HALF_SLOT, LATE, MISSING, EXTRA, NLMS_PASSES_ADDRESS, PN_TAPS_I, PN_TAPS_Q,
                       RB_DROPPED, RELEASE, TOP, Hazard, chip_windows, pn_advance, pn_sequence)
from channel import ForwardLink
import gen_cases
from gen_cases import Carrier, Segment, link_for, read_packet, write_packet


def top_run(segment, length):
    lines = segment.lines() + [(length, END, 0, 0)]
    outputs = model.TopModel().play(lines)
    symbols = {cycle: word for cycle, kind, _, word in outputs if kind == 0}
    readbacks = [(cycle, word) for cycle, kind, _, word in outputs if kind == 1]
    return symbols, readbacks


def single_carrier(anchor_index, length, mac=(3, 10, 36), seed=11, **options):
    segment = Segment()
    link = link_for(seed, length // CHIP + 20, 4, anchor_index, mac=mac, **options)
    carrier = Carrier(0, link)
    carrier.stream(segment, 1, carrier.chip_before(length - 300))
    carrier.configure(segment, 110, 4, mac=(len(mac), mac))
    t0 = carrier.start(segment, 4)
    return segment, carrier, t0


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


# Short PN

@pytest.mark.parametrize("taps", [PN_TAPS_I, PN_TAPS_Q])
def test_pn_period(taps):
    start = 0x0001
    assert pn_advance(start, taps, 32768) == start
    assert pn_advance(start, taps, 16384) != start
    bits, _ = pn_sequence(start, taps, 2 * 32768)
    assert np.array_equal(bits[:32768], bits[32768:])
    assert bits[:32768].sum() == 16384


@pytest.mark.parametrize("taps", [PN_TAPS_I, PN_TAPS_Q])
def test_pn_inserted_zero(taps):
    register = 0x0001
    insertions = []
    bits = []
    for period in range(32768):
        bit, following = model.pn_step(register, taps)
        if (following >> 15) & 1:
            insertions.append(period)
            assert bit == 0
            assert following & 0x7FFF == register & 0x7FFF
        bits.append(bit)
        register = following
    assert len(insertions) == 1

    # the longest run of zeros is 14 from the register plus the inserted one
    text = "".join(map(str, bits + bits))
    assert "0" * 15 in text
    assert "0" * 16 not in text
    assert text.index("0" * 15) <= insertions[0] < text.index("0" * 15) + 15


def test_pn_link_places_the_inserted_zeros():
    chips = 700
    link = gen_cases.pn_link(105379, chips, 4, 392, gen_cases.ZERO_IN_MAC, gen_cases.ZERO_IN_PILOT)
    bits_i, _ = pn_sequence(link.pn_registers(4)[0], PN_TAPS_I, chips - 4)
    assert np.array_equal(bits_i, link.bits[4:, 0])
    zero_i = 392 + int(np.flatnonzero(link.pn_states[4:, 0] == 0x4000)[0])
    zero_q = 392 + int(np.flatnonzero(link.pn_states[4:, 1] == 0x4000)[0])
    assert gen_cases.ZERO_IN_MAC[0] <= zero_i <= gen_cases.ZERO_IN_MAC[1]
    assert gen_cases.ZERO_IN_PILOT[0] <= zero_q <= gen_cases.ZERO_IN_PILOT[1]
    with pytest.raises(ValueError):
        gen_cases.pn_link(105379, chips, 4, 392, gen_cases.ZERO_IN_PILOT, gen_cases.ZERO_IN_MAC)
    with pytest.raises(ValueError):
        gen_cases.pn_link(200, chips, 4, 392, gen_cases.ZERO_IN_MAC, gen_cases.ZERO_IN_PILOT)


# Walsh codes

@pytest.mark.parametrize("size", [16, 128])
def test_walsh_orthogonal(size):
    codes = np.array([model.walsh(size, code) for code in range(size)])
    assert np.array_equal(codes @ codes.T, size * np.eye(size, dtype=np.int64))


def test_walsh_despreading_separates_codes():
    for code in (0, 5, 15):
        chips_i = 3 * 16 * model.WALSH16[code]
        chips_q = -7 * 16 * model.WALSH16[code]
        out_i, out_q = model.data_symbols(chips_i, chips_q)
        assert out_i[code] == 48 and out_q[code] == -112
        assert not np.delete(out_i, code).any() and not np.delete(out_q, code).any()
    for index in (1, 2, 3, 5, 64, 65, 127):
        chips = 32 * model.mac_cover(index)
        assert model.mac_symbol(chips, index) == 128
        assert model.mac_symbol(chips, index ^ 64) == 0
        assert model.mac_symbol(chips, index ^ 1) == 128
        assert model.mac_symbol(chips, index ^ 2) == 0


def test_mac_cover_is856():
    # IS-856 forward MAC channel: index i is covered by W128 of floor(i / 2)
    for index, code in ((0, 0), (1, 0), (2, 1), (3, 1), (5, 2), (64, 32), (127, 63)):
        assert np.array_equal(model.mac_cover(index), model.WALSH128[code])


# NLMS

def clean_burst():
    paths = [[(0.0, 0.9 + 0.2j), (1.4, 0.35 - 0.3j)], [(0.3, -0.5 + 0.6j), (2.2, 0.25j)]]
    link = ForwardLink(5, 1400, chip_index=0, paths=paths, snr_db=None)
    first = model.PILOT_FIRST
    periods = np.arange(first, first + model.PILOT_CHIPS)
    samples_i = [np.zeros(2 * 1400 + 64, dtype=np.int64) for _ in range(2)]
    samples_q = [np.zeros(2 * 1400 + 64, dtype=np.int64) for _ in range(2)]
    for antenna in range(2):
        samples_i[antenna][32:32 + 2 * 1400] = link.samples[:, 2 * antenna]
        samples_q[antenna][32:32 + 2 * 1400] = link.samples[:, 2 * antenna + 1]
    x_i, x_q = model.regressors(samples_i, samples_q, periods)
    return x_i, x_q, link.bits[periods, 0], link.bits[periods, 1]


def test_nlms_error_power_falls_over_passes():
    x_i, x_q, bits_i, bits_q = clean_burst()
    zeros = np.zeros(2 * model.TAPS, dtype=np.int64)
    trace = []
    model.train_burst(zeros, zeros, x_i, x_q, bits_i, bits_q, 0x40, 0x40, 4, trace)
    errors = np.array(trace, dtype=float)
    power = [np.mean(errors[errors[:, 0] == number][:, 2] ** 2 + errors[errors[:, 0] == number][:, 3] ** 2)
             for number in range(4)]
    assert all(later < earlier for earlier, later in zip(power, power[1:]))
    assert power[1] < 0.5 * power[0]
    assert power[3] < 0.1 * 2 * 0x40 ** 2


def test_nlms_two_passes_continue_one_recursion():
    x_i, x_q, bits_i, bits_q = clean_burst()
    zeros = np.zeros(2 * model.TAPS, dtype=np.int64)
    two = model.train_burst(zeros, zeros, x_i, x_q, bits_i, bits_q, 0x40, 0x40, 2)
    doubled = model.train_burst(zeros, zeros, np.concatenate([x_i, x_i]), np.concatenate([x_q, x_q]),
                                np.concatenate([bits_i, bits_i]), np.concatenate([bits_q, bits_q]), 0x40, 0x40, 1)
    assert np.array_equal(two[0], doubled[0]) and np.array_equal(two[1], doubled[1])


# Equalizer and despreader end to end

def test_trained_symbols_decode_on_a_clean_channel():
    length = 80000
    segment, carrier, t0 = single_carrier(380, length, mac=(3, 10, 36, 67, 70, 101), snr_db=30.0)
    carrier.stop(segment, length - 200)
    symbols, _ = top_run(segment, length)
    link = carrier.link
    switch = 20
    checked = 0
    for cycle, word in symbols.items():
        period = (cycle - t0 - RELEASE) // CHIP
        if period < switch:
            continue
        if word >> 29 & 1:
            slot = word >> 24 & 31
            sign = link.mac[(link.chip_index + 4 + period) // HALF_SLOT][slot]
            assert np.sign(signed(word & 0xFFF, 12)) == sign
        else:
            code = word >> 24 & 31
            sent = link.data[4 + period - code][code]
            assert np.sign(signed(word & 0xFFF, 12)) == np.sign(sent.real)
            assert np.sign(signed(word >> 12 & 0xFFF, 12)) == np.sign(sent.imag)
        checked += 1
    assert checked > 60


def test_chips_and_symbols_match_scalar_arithmetic():
    link = link_for(31, 1200, 4, 390)
    life = model.Life(0, 0, 500, 390, *link.pn_registers(4))
    for period in range(1100):
        for half in range(2):
            life.samples.append((500 + CHIP * period + 48 * half, link.word(2 * (4 + period) + half)))
    life.stop(500 + CHIP * 1100, "end")
    slots = (3, 10, 36)
    registers = {(0, model.MU): 0x40, (0, model.TARGET): 0x40, (TOP, model.MAC_COUNT_BASE): 3}
    registers.update({(TOP, model.MAC_INDEX_BASE + slot): index for slot, index in enumerate(slots)})
    result = model.run_life(life, 4, lambda unit, address, first, last: registers[(unit, address)])
    taps_i, taps_q = result.bursts[0].taps

    def sample(antenna, half):
        if half < 0:
            return 0, 0
        values = model.unpack_sample(link.word(2 * 4 + half))
        return values[2 * antenna], values[2 * antenna + 1]

    def chip(period):
        y_i = y_q = 0
        for antenna in range(2):
            for tap in range(64):
                x_i, x_q = sample(antenna, 2 * period + 32 - tap)
                w_i = int(taps_i[64 * antenna + tap])
                w_q = int(taps_q[64 * antenna + tap])
                y_i += w_i * x_i - w_q * x_q
                y_q += w_i * x_q + w_q * x_i
        return model.sat((y_i + 2048) >> 12, 16), model.sat((y_q + 2048) >> 12, 16)

    bits_i, _ = model.pn_sequence(life.pn_i, PN_TAPS_I, 1100)
    bits_q, _ = model.pn_sequence(life.pn_q, PN_TAPS_Q, 1100)
    for period in (10, 15, 300, 700):
        assert chip(period) == (result.z_i[period], result.z_q[period])

    def descrambled(period):
        z_i, z_q = int(result.z_i[period]), int(result.z_q[period])
        p_i, p_q = 1 - 2 * int(bits_i[period]), 1 - 2 * int(bits_q[period])
        return z_i * p_i + z_q * p_q, z_q * p_i - z_i * p_q

    symbols = dict(result.symbols)
    start = 624 - 390
    for code in (0, 7, 15):
        total_i = total_q = 0
        for offset in range(16):
            sign = -1 if bin(code & offset).count("1") % 2 else 1
            v_i, v_q = descrambled(start + offset)
            total_i += sign * v_i
            total_q += sign * v_q
        word = symbols[500 + CHIP * (start + code) + RELEASE]
        assert word == model.data_word(0, code, model.sat((total_i + 8) >> 4, 12), model.sat((total_q + 8) >> 4, 12))
    for slot, index in enumerate(slots):
        total = 0
        for position in range(128):
            period = 10 + position if position < 64 else 10 + 160 + position - 64
            sign = -1 if bin((index >> 1) & position).count("1") % 2 else 1
            total += sign * descrambled(period)[index % 2]
        word = symbols[500 + CHIP * (10 + 160 + slot) + RELEASE]
        assert word == model.mac_word(0, slot, model.sat((total + 16) >> 5, 12))


# Release cycles

def expected_releases(t0, c0, until, mac_count):
    releases = {}
    for period in range((until - t0 - RELEASE) // CHIP + 1):
        index = (c0 + period) % HALF_SLOT
        cycle = t0 + CHIP * period + RELEASE
        if model.is_data_chip(index):
            if period - index % 16 >= 0:
                releases[cycle] = (0, index % 16)
        elif model.MAC_SECOND <= index < model.MAC_SECOND + mac_count:
            if period - (index - model.MAC_FIRST) >= 0:
                releases[cycle] = (1, index - model.MAC_SECOND)
    return {cycle: kind for cycle, kind in releases.items() if cycle < until}


@pytest.mark.parametrize("anchor_index", [390, 430, 0, 600])
def test_release_cycles(anchor_index):
    length = 72000
    segment, carrier, t0 = single_carrier(anchor_index, length)
    stop = carrier.stop(segment, length - 500)
    symbols, _ = top_run(segment, length)
    expected = expected_releases(t0, anchor_index, stop, 3)
    assert sorted(symbols) == sorted(expected)
    for cycle, (mac, number) in expected.items():
        word = symbols[cycle]
        assert (word >> 29 & 1, word >> 24 & 31, word >> 30) == (mac, number, 0)


@pytest.mark.parametrize("anchor_index, trained", [(448, True), (449, False)])
def test_first_burst_trains_only_with_its_regressors_after_the_anchor(anchor_index, trained):
    length = 46000
    segment, carrier, t0 = single_carrier(anchor_index, length)
    segment.packets(44000, [read_packet(0, model.BURSTS), read_packet(0, NLMS_PASSES_ADDRESS)], spacing=4)
    carrier.stop(segment, length - 500)
    _, readbacks = top_run(segment, length)
    assert [word & 0xFFFFF for _, word in readbacks] == ([1, 2] if trained else [0, 0])


# Cadence

def test_cadence_rule_cases():
    t0 = 1000
    word = {}
    samples = []

    def put(cycle, name):
        word[name] = len(word) + 1
        samples.append((cycle, word[name]))

    for period in range(9):
        base = t0 + CHIP * period
        if period == 1:
            put(base + 1, "late on-time")
        elif period == 2:
            pass
        elif period == 4:
            put(base + 60, "on-time after half-late")
        elif period == 6:
            put(base - 1, "early on-time")
        elif period != 7:
            put(base, f"on-time {period}")
        if period == 3:
            put(base + 70, "extra")
        if period not in (7,):
            put(base + 48, f"half-late {period}")
    samples.sort()
    words, events = chip_windows(t0, samples, t0 + CHIP * 9)

    assert words[2:4] == [word["late on-time"], word["half-late 1"]]
    assert words[4:6] == [word["half-late 2"], None]
    assert words[6:8] == [word["on-time 3"], word["half-late 3"]]
    assert words[8:10] == [word["half-late 4"], word["on-time after half-late"]]
    assert words[10:12] == [word["on-time 5"], word["half-late 5"]]
    assert words[12:14] == [word["half-late 6"], None]
    assert words[14:16] == [None, None]
    expected = [(t0 + CHIP + 1, "LATE", 1), (t0 + 2 * CHIP + 48, "LATE", 1), (t0 + 3 * CHIP + 70, "EXTRA", 1),
                (t0 + 4 * CHIP + 48, "LATE", 1), (t0 + 6 * CHIP - 1, "EXTRA", 1), (t0 + 6 * CHIP + 48, "LATE", 1),
                (t0 + 3 * CHIP - 1, "MISSING", 1), (t0 + 7 * CHIP - 1, "MISSING", 1), (t0 + 8 * CHIP - 1, "MISSING", 2)]
    assert sorted(events) == sorted(expected)


def test_cadence_keeps_release_cycles_and_counts():
    length = 60000
    segment = Segment()
    link = link_for(21, length // CHIP + 20, 4, 0)
    carrier = Carrier(0, link)
    faults = {10: [("late", 5)], 20: [("drop_on_time", 0)], 30: [("extra", 80)], 40: [("early", 1)]}
    carrier.stream(segment, 1, carrier.chip_before(length - 300), faults)
    carrier.configure(segment, 110, 4)
    t0 = carrier.start(segment, 4)
    segment.packets(20000, [read_packet(0, LATE), read_packet(0, MISSING), read_packet(0, EXTRA)], spacing=4)
    stop = carrier.stop(segment, length - 500)
    symbols, readbacks = top_run(segment, length)
    assert sorted(symbols) == sorted(expected_releases(t0, 0, stop, 0))
    assert [word & 0xFFFFF for _, word in readbacks] == [3, 2, 2]


def test_half_late_sample_in_the_last_cycles_of_its_window():
    t0 = 1000
    samples = [(t0, 1), (t0 + 94, 2), (t0 + CHIP, 3), (t0 + CHIP + 95, 4), (t0 + 2 * CHIP, 5), (t0 + 3 * CHIP, 6),
               (t0 + 3 * CHIP + 48, 7)]
    words, events = chip_windows(t0, samples, t0 + CHIP * 4)
    assert words[:6] == [1, 2, 3, 4, 5, None]
    assert events == [(t0 + 3 * CHIP - 1, "MISSING", 1)]

    # one cycle later it would open the next window as a late on-time sample
    words, events = chip_windows(t0, [(t0, 1), (t0 + CHIP, 2), (t0 + CHIP + 48, 3)], t0 + CHIP * 2)
    assert words == [1, None, 2, 3]


def test_words_at_the_two_edges_after_a_reset_are_ignored():
    length = 3000
    segment = Segment()
    reset = 1000
    segment.core_reset(reset, 3)
    segment.refused_word(reset + 3, model.PACKET, 0, read_packet(TOP, model.ID))
    segment.refused_word(reset + 4, model.PACKET, 0, write_packet(1, model.MU, 0x11))
    segment.word(reset + 5, model.PACKET, 0, write_packet(2, model.MU, 0x22))
    segment.packets(reset + 40, [read_packet(1, model.MU), read_packet(2, model.MU)], spacing=4)
    _, readbacks = top_run(segment, length)
    assert [(cycle, word & 0xFFFFF) for cycle, word in readbacks] == [(reset + 56, 0x40), (reset + 60, 0x22)]
    with pytest.raises(ValueError):
        segment.refused_word(reset + 5, model.PACKET, 0, 0)
    with pytest.raises(ValueError):
        segment.refused_word(reset + 6, model.PACKET, 0, 0)


# Read-back timing

def test_readback_timing():
    length = 52000
    segment, carrier, t0 = single_carrier(0, length)
    due = t0 + RELEASE + 10 * CHIP
    quiet = 20000
    segment.packets(quiet, [read_packet(TOP, model.ID)])
    first = due - 16
    segment.packets(first, [read_packet(TOP, model.ID)] * 9)
    segment.packets(first + 100, [read_packet(TOP, RB_DROPPED)])
    segment.packets(first + 104, [write_packet(0, model.MU, 0x21), read_packet(0, model.MU)])
    carrier.stop(segment, length - 500)
    symbols, readbacks = top_run(segment, length)
    leaves = [cycle for cycle, _ in readbacks]
    assert due in symbols
    assert leaves[0] == quiet + 16
    assert leaves[1:9] == list(range(due + 1, due + 9))
    assert readbacks[9][1] & 0xFFFFF == 1
    assert leaves[9] == first + 116
    assert readbacks[10][1] & 0xFFFFF == 0x21
    assert not set(leaves) & set(symbols)


def test_readback_waits_for_free_cycles():
    length = 56000
    segment, carrier, t0 = single_carrier(0, length)
    due = t0 + RELEASE + 20 * CHIP
    segment.packets(due - 17, [read_packet(TOP, model.ID), read_packet(TOP, model.ID)])
    carrier.stop(segment, length - 500)
    symbols, readbacks = top_run(segment, length)
    assert [cycle for cycle, _ in readbacks] == [due - 1, due + 1]
    assert readbacks[0][1] == model.readback_word(TOP, model.ID, model.DESIGN_ID)


# Timing the specification leaves open

def test_read_during_training_is_a_hazard():
    length = 50000
    segment, carrier, t0 = single_carrier(380, length)
    segment.packets(t0 + CHIP * (84 + 16) + 500, [read_packet(0, NLMS_PASSES_ADDRESS)])
    carrier.stop(segment, length - 500)
    with pytest.raises(Hazard):
        top_run(segment, length)


def test_one_pass_at_three_lanes():
    x_i, x_q, bits_i, bits_q = clean_burst()
    zeros = np.zeros(2 * model.TAPS, dtype=np.int64)
    trace = []
    model.train_burst(zeros, zeros, x_i, x_q, bits_i, bits_q, 0x40, 0x40, model.NLMS_PASSES[3], trace)
    assert len(trace) == model.PILOT_CHIPS
    assert model.NLMS_PASSES == {4: 2, 3: 1}


# Committed vectors

@pytest.mark.parametrize("name", gen_cases.RUNS + ("lanes3",))
def test_committed_vectors_match_the_generator(name):
    lines, expected = gen_cases.build(name)
    assert model.read_vectors(gen_cases.CASES / f"{name}_in.hex") == lines
    assert model.read_vectors(gen_cases.CASES / f"{name}_out.hex") == expected
