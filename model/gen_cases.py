"""Writes the testbench vectors in tests/cases from the reference model."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import sys
from pathlib import Path

import numpy as np

import ceq_model as model
from ceq_model import (ANCHOR, ANCHOR_CHIP, BURSTS, CARRIERS, CHIP, CLASH, CONFIG_READ, CORE_RESET, END, EXTRA,
                       ID, LATE, MAC_CLAMP, MAC_COUNT_BASE, MAC_INDEX_BASE, MISSING, MU, NLMS_PASSES_ADDRESS,
                       OUTPUT_CYCLES_ADDRESS, PACKET, PN_I, PN_Q, RB_DROPPED, REFUSED, BAD_PACKET, RESYNC,
                       RUN_BIT, SAMPLE, STATUS, TAP_RESET, TARGET, TOP)
from channel import ForwardLink

GENERATOR = "model/gen_cases.py"
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
PHASES = (5, 17, 29, 41)
DEFAULT_MAC = (3, 10, 36, 67, 70, 101)

# Chip indices for the inserted zero of a short PN generator. In the first MAC
# half it lies between the anchor and the pilot state capture and in chips that
# are despread after the set switch. In the burst it lies in the pilot replay.
ZERO_IN_MAC = (404, 458)
ZERO_IN_PILOT = (468, 552)


def write_packet(unit, address, value):
    return (1 << 30) | (unit << 27) | (address << 20) | (value & 0xFFFFF)


def read_packet(unit, address):
    return (2 << 30) | (unit << 27) | (address << 20)


def command_packet(unit, code, chip=0):
    return (3 << 30) | (unit << 27) | (code << 10) | chip


def start_packet(carrier, chip):
    return command_packet(carrier, 1, chip)


def stop_packet(carrier):
    return command_packet(carrier, 2)


class Segment:
    """Input lines between two resyncs, one word a cycle."""

    def __init__(self):
        self.words = {}
        self.controls = []
        self.blocked = []

    def block(self, first, last):
        self.blocked.append((first, last))

    def blocked_at(self, cycle):
        return any(first <= cycle <= last for first, last in self.blocked)

    def free(self, cycle):
        return cycle >= 0 and cycle not in self.words and not self.blocked_at(cycle)

    def word(self, cycle, kind, argument, data):
        if not self.free(cycle):
            raise ValueError(f"cycle {cycle} is taken")
        self.words[cycle] = (kind, argument, data)

    def packet(self, cycle, data):
        while not self.free(cycle):
            cycle += 1
        self.word(cycle, PACKET, 0, data)
        return cycle

    def packets(self, cycle, datas, spacing=1):
        for data in datas:
            cycle = self.packet(cycle, data) + spacing
        return cycle

    def control(self, cycle, kind, data=0):
        self.controls.append((cycle, kind, 0, data))

    def core_reset(self, cycle, length):
        # no words from the first low edge until two cycles after the release
        self.block(cycle, cycle + length + 1)
        self.control(cycle, CORE_RESET, length)

    def refused_word(self, cycle, kind, argument, data):
        """A word offered while the core is in reset, which the design must ignore."""
        if not self.blocked_at(cycle) or cycle in self.words:
            raise ValueError(f"cycle {cycle} is not a free cycle of a reset")
        self.words[cycle] = (kind, argument, data)

    def lines(self):
        lines = [(cycle,) + word for cycle, word in self.words.items()]
        order = {SAMPLE: 1, PACKET: 1, ANCHOR_CHIP: 1, ANCHOR: 2, CONFIG_READ: 1, RESYNC: 3, END: 3}
        lines += self.controls
        lines.sort(key=lambda line: (line[0], order.get(line[1], 0)))
        return lines


class Carrier:
    """The front end's view of one carrier: its sample stream and the packets that drive it."""

    def __init__(self, number, link, phase=None):
        self.number = number
        self.link = link
        self.phase = PHASES[number] if phase is None else phase

    def on_time(self, chip):
        return self.phase + CHIP * chip

    def chip_before(self, cycle):
        return (cycle - self.phase) // CHIP

    def stream(self, segment, first, last, faults=None):
        """Samples of global chips first to last - 1, with cadence faults by chip."""
        faults = faults or {}
        for chip in range(first, last):
            on_time = self.on_time(chip)
            words = [(on_time, self.link.word(2 * chip)), (on_time + CHIP // 2, self.link.word(2 * chip + 1))]
            for fault, value in faults.get(chip, ()):
                if fault == "late":
                    words[0] = (on_time + value, words[0][1])
                elif fault == "early":
                    words[0] = (on_time - value, words[0][1])
                elif fault == "drop_on_time":
                    words[0] = None
                elif fault == "drop_half_late":
                    words[1] = None
                elif fault == "half_late":
                    words[1] = (on_time + value, words[1][1])
                elif fault == "extra":
                    words.append((on_time + value, self.link.word(2 * chip + 1) ^ 0x5A5A5A5A))
            for entry in words:
                if entry is not None and not segment.blocked_at(entry[0]):
                    segment.word(entry[0], SAMPLE, self.number, entry[1])

    def configure(self, segment, cycle, chip, mu=None, target=None, mac=None):
        """PN state for an anchor on global chip `chip`, the step, the pilot level and the MAC slots."""
        pn_i, pn_q = self.link.pn_registers(chip)
        packets = [write_packet(self.number, PN_I, pn_i), write_packet(self.number, PN_Q, pn_q)]
        if mu is not None:
            packets.append(write_packet(self.number, MU, mu))
        if target is not None:
            packets.append(write_packet(self.number, TARGET, target))
        if mac is not None:
            count, indices = mac
            packets.append(write_packet(TOP, MAC_COUNT_BASE + self.number, count))
            for slot, index in enumerate(indices):
                packets.append(write_packet(TOP, MAC_INDEX_BASE + 16 * self.number + slot, index))
        return segment.packets(cycle, packets)

    def start(self, segment, chip, lead=20):
        """Start command just ahead of the on-time sample of global chip `chip`, the anchor."""
        anchor = self.on_time(chip)
        cycle = anchor - lead
        while not segment.free(cycle):
            cycle -= 1
        if cycle <= anchor - CHIP // 2:
            raise ValueError(f"no free cycle for the start of carrier {self.number} before {anchor}")
        segment.word(cycle, PACKET, 0, start_packet(self.number, self.link.index(chip)))
        return anchor

    def stop(self, segment, near):
        """Stop command in the second half of a chip window, away from the carrier's own releases."""
        chip = (near - self.phase) // CHIP
        cycle = self.on_time(chip) + 60
        while not segment.free(cycle):
            cycle += 1
        return segment.packet(cycle, stop_packet(self.number))


def link_for(seed, chips, anchor_chip, anchor_index, mac=DEFAULT_MAC, **options):
    """A forward link whose global chip `anchor_chip` has chip index `anchor_index`."""
    return ForwardLink(seed, chips, chip_index=(anchor_index - anchor_chip) % model.HALF_SLOT,
                       mac_indices=mac, **options)


def pn_link(seed, chips, anchor_chip, anchor_index, zero_i, zero_q, **options):
    """A link whose PN generators insert their zeros at chip indices within zero_i and zero_q.

    The seeds were found by a search over the generators' start states. The check
    keeps a change of channel model or anchor from moving a zero out of place.
    """
    link = link_for(seed, chips, anchor_chip, anchor_index, **options)
    for name, column, (first, last) in (("I", 0, zero_i), ("Q", 1, zero_q)):
        zeros = np.flatnonzero(link.pn_states[anchor_chip:anchor_chip + model.HALF_SLOT, column] == 0x4000)
        index = anchor_index + int(zeros[0]) if zeros.size else None
        if index is None or not first <= index <= last:
            raise ValueError(f"seed {seed}: the {name} generator's inserted zero is at chip index {index}, "
                             f"not in {first} to {last}")
    return link


def status_reads(carrier):
    return [read_packet(carrier, address) for address in
            (STATUS, LATE, MISSING, EXTRA, OUTPUT_CYCLES_ADDRESS, NLMS_PASSES_ADDRESS, BURSTS)]


def top_reads():
    return [read_packet(TOP, address) for address in (ID, CARRIERS, CLASH, REFUSED, BAD_PACKET, RB_DROPPED)]


def assemble(segments, end):
    lines = []
    for number, segment in enumerate(segments):
        part = segment.lines()
        if number < len(segments) - 1 and part[-1][1] != RESYNC:
            raise ValueError(f"epoch {number} has lines after its resync")
        lines += part
    lines.append((end, END, 0, 0))
    return lines


# Vector runs

def workload():
    """Sustained traffic on all four carriers, each training and filtering.

    Every carrier is anchored a little before chip 400 at its own phase, so its first
    pilot burst trains at once and the MAC symbol and the first data symbols after the
    burst come out with trained taps before the run ends. All soft symbols are checked
    at their release cycles. At the end every carrier's status registers and the top's
    counters are read through read-back packets, and all carriers are stopped.
    """
    length = 80000
    chips = length // CHIP + 20
    segment = Segment()
    anchors = (4, 5, 6, 7)
    indices = (380, 388, 372, 396)
    settings = ((0x40, 0x40), (0x60, 0x50), (0x50, 0x38), (0x80, 0x48))
    macs = ((6, (3, 10, 36, 67, 70, 101)),
            (8, (3, 10, 36, 67, 70, 101, 5, 64)),
            (12, (100, 36, 70, 3, 10, 67, 101, 0, 1, 2, 127, 126)),
            (16, (3, 67, 10, 74, 36, 100, 70, 6, 101, 37, 0, 64, 1, 65, 127, 63)))
    carriers = []
    for number in range(4):
        link = link_for(100 + number, chips, anchors[number], indices[number])
        carriers.append(Carrier(number, link))
        carriers[-1].stream(segment, 1, carriers[-1].chip_before(length - 300))
    cycle = 110
    for number, carrier in enumerate(carriers):
        mu, target = settings[number]
        cycle = carrier.configure(segment, cycle, anchors[number], mu, target, macs[number])
    for number, carrier in enumerate(carriers):
        carrier.start(segment, anchors[number])

    cycle = 78400
    for carrier in carriers:
        cycle = segment.packets(cycle, status_reads(carrier.number), spacing=4)
    segment.packets(cycle, top_reads(), spacing=4)
    for carrier in carriers:
        carrier.stop(segment, 79300)
    return assemble([segment], length)


def cadence():
    """Late, missing and extra samples (R-03).

    All four carriers run with faults in their sample streams: on-time samples one to 47
    cycles late, an on-time sample after its half-late one, one cycle early (the third
    sample of the previous window), missing on-time, half-late and both, extra samples
    before and after the half-late one, and half-late samples in the last two cycles of
    their window. Carriers 0 and 1 are anchored just before chip 400, so the faults lie
    in the regressors of the MAC symbol, the pilot burst and the first data symbol after
    it, and the trained soft symbols check the ring alignment bit for bit. Their PN
    generators insert a zero inside the MAC chips (I) and the pilot burst (Q). Carrier 2
    is anchored at chip 448, the last anchor whose burst trains, and carrier 3 at chip
    449, whose burst does not. Every symbol must still leave at its nominal cycle.
    LATE, MISSING and EXTRA are read back after the faults, one is cleared by a write,
    and all are read again at the end with the burst counts.
    """
    length = 74000
    chips = length // CHIP + 20
    segment = Segment()
    anchors = (4, 9, 3, 5)
    links = [pn_link(105379, chips, 4, 392, ZERO_IN_MAC, ZERO_IN_PILOT),
             pn_link(106751, chips, 9, 396, ZERO_IN_MAC, ZERO_IN_PILOT),
             link_for(202, chips, 3, 448),
             link_for(203, chips, 5, 449)]
    carriers = [Carrier(number, links[number]) for number in range(4)]
    faults = (
        {
            2: [("late", 1)],
            10: [("late", 20)],
            30: [("extra", 70)],
            50: [("drop_half_late", 0)],
            65: [("half_late", 94)],
            75: [("late", 3)],
            90: [("drop_on_time", 0)],
            100: [("extra", 30)],
            120: [("early", 1)],
            140: [("drop_on_time", 0), ("drop_half_late", 0)],
            160: [("late", 58)],
            175: [("late", 47)],
            185: [("half_late", 95)],
            200: [("late", 1)],
            236: [("drop_half_late", 0)],
            240: [("extra", 90)],
        },
        {40: [("half_late", 95)], 80: [("late", 2)], 130: [("extra", 80)], 150: [("half_late", 94)],
         233: [("drop_on_time", 0)]},
        {20: [("half_late", 94)], 110: [("half_late", 95)], 190: [("late", 4)]},
        {30: [("half_late", 95)], 140: [("half_late", 94)], 200: [("drop_half_late", 0)]},
    )
    for number, carrier in enumerate(carriers):
        shifted = {anchors[number] + period: fault for period, fault in faults[number].items()}
        carrier.stream(segment, 1, carrier.chip_before(length - 300), shifted)
    mac = (8, (3, 10, 36, 67, 70, 101, 1, 64))
    settings = ((0x60, 0x40), (0x50, 0x48), (0x58, 0x50), (0x48, 0x44))
    cycle = 110
    for number, carrier in enumerate(carriers):
        mu, target = settings[number]
        cycle = carrier.configure(segment, cycle, anchors[number], mu, target, mac)
    for number, carrier in enumerate(carriers):
        carrier.start(segment, anchors[number])

    counters = [read_packet(carrier, address) for carrier in range(4) for address in (LATE, MISSING, EXTRA)]
    cycle = segment.packets(30000, counters, spacing=4)
    cycle = segment.packets(cycle + 20, [write_packet(0, LATE, 0), read_packet(0, LATE)], spacing=4)
    finals = [read_packet(carrier, address) for carrier in range(4) for address in (STATUS, BURSTS)]
    cycle = segment.packets(72700, counters + finals, spacing=4)
    for carrier in carriers:
        carrier.stop(segment, 73300)
    return assemble([segment], length)


def reset_core():
    """Core reset alone (R-01, R-02).

    The first epoch starts two carriers, sets the MBIST run bit and pulses rst_n for 8
    cycles in the middle of the run, which aborts it, so the resync waits for busy=0. A
    run bit left at 1 must not start a new run after rst_n. Writes offered at the first
    two edges after the release must be ignored, which reads at the start of the second
    epoch show. In the second epoch two carriers run when rst_n is pulsed for the
    minimum 3 cycles. A read and a write offered at the two edges after the release are
    ignored, and a read packet in the first accepted cycle (cycle + 5) must find the
    reset value of MU. A start whose anchor falls in the 100-cycle window after the
    release is refused and counted. Carriers 1 to 3 are then configured again and
    started in the middle of a half-slot, just before chip 400, and their first trained
    outputs (the MAC symbols) are checked against the model. Carrier 3's PN generators
    insert a zero inside its MAC chips (I) and its pilot burst (Q). Carrier 0 is started
    at chip 449, one chip too late for its burst to train.
    """
    chips_first = 80
    first = Segment()
    links = [link_for(300 + number, chips_first, 4 + number, (100, 700, 40, 500)[number]) for number in range(2)]
    carriers = [Carrier(number, links[number]) for number in range(2)]
    for number, carrier in enumerate(carriers):
        carrier.stream(first, 1, carrier.chip_before(5900))
    cycle = 110
    for number, carrier in enumerate(carriers):
        cycle = carrier.configure(first, cycle, 4 + number, 0x30)
    for number, carrier in enumerate(carriers):
        carrier.start(first, 4 + number)
    first.control(2000, RUN_BIT, 1)
    first.core_reset(6000, 8)
    first.refused_word(6008, PACKET, 0, write_packet(2, MU, 0x12))
    first.refused_word(6009, PACKET, 0, write_packet(3, MU, 0x11))
    first.control(6300, RESYNC, (1 << 31) | 16)

    length = 72000
    chips = length // CHIP + 20
    second = Segment()
    reset = 4112
    second.core_reset(reset, 3)
    indices = (449, 392, 384, 388)
    links = [link_for(310 + number, chips, 50 + number, indices[number]) for number in range(3)]
    links.append(pn_link(25101, chips, 53, indices[3], ZERO_IN_MAC, ZERO_IN_PILOT))
    carriers = [Carrier(number, links[number]) for number in range(4)]
    for carrier in carriers:
        carrier.stream(second, 1, carrier.chip_before(length - 300))
    cycle = second.packets(100, [read_packet(2, MU), read_packet(3, MU)], spacing=4)
    for number in range(2):
        cycle = carriers[number].configure(second, cycle + 4, 4 + number, 0x30)
    for number in range(2):
        carriers[number].start(second, 4 + number)
    second.refused_word(reset + 3, PACKET, 0, read_packet(TOP, ID))
    second.refused_word(reset + 4, PACKET, 0, write_packet(1, TARGET, 0x77))
    second.word(reset + 5, PACKET, 0, read_packet(0, MU))
    second.packets(reset + 6, [read_packet(TOP, REFUSED), read_packet(TOP, ID)], spacing=3)
    refused_chip = (reset + 30 - carriers[2].phase) // CHIP + 1
    carriers[2].start(second, refused_chip)
    cycle = second.packets(reset + 300, [read_packet(TOP, REFUSED), read_packet(TOP, CARRIERS),
                                         read_packet(0, MU), read_packet(1, TARGET), read_packet(2, PN_I)],
                           spacing=4)
    mac = (4, (3, 10, 36, 67))
    for number, carrier in enumerate(carriers):
        cycle = carrier.configure(second, cycle + 10, 50 + number, (0x40, 0x70, 0x50, 0x60)[number], None, mac)
    for number, carrier in enumerate(carriers):
        carrier.start(second, 50 + number)
    cycle = 70900
    for number in range(4):
        cycle = second.packets(cycle, [read_packet(number, NLMS_PASSES_ADDRESS), read_packet(number, BURSTS),
                                       read_packet(number, OUTPUT_CYCLES_ADDRESS)], spacing=4)
    second.packets(cycle, [read_packet(TOP, REFUSED)], spacing=4)
    for carrier in carriers:
        carrier.stop(second, 71500)
    return assemble([first, second], length)


def reset_tap():
    """TAP reset alone (R-02).

    The first epoch runs two carriers, sets the MBIST run bit and pulses trst_n for
    40 ns in the middle of the run. That clears the run bit and aborts the run, so the
    resync waits for busy=0. A start whose anchor falls in the 100 cycles after the end
    of the aborted run is refused and counted. In the second epoch the registers written
    before the run are read back unchanged, three carriers are started just before chip
    400 and trst_n is pulsed again in mid-traffic, which must leave the traffic alone.
    The trained MAC symbols after it are checked bit for bit. Carrier 2's PN generators
    insert a zero inside its MAC chips (I) and its pilot burst (Q).
    """
    chips_first = 80
    first = Segment()
    links = [link_for(400 + number, chips_first, 4 + number, (200, 800, 300)[number]) for number in range(3)]
    carriers = [Carrier(number, links[number]) for number in range(3)]
    for carrier in carriers[:2]:
        carrier.stream(first, 1, chips_first - 20)
    cycle = 110
    for number, carrier in enumerate(carriers[:2]):
        cycle = carrier.configure(first, cycle, 4 + number, (0x38, 0x58)[number], 0x44)
    for number, carrier in enumerate(carriers[:2]):
        carrier.start(first, 4 + number)
    first.control(2000, RUN_BIT, 1)
    first.control(6000, TAP_RESET, 40)
    refused_chip = (6020 - carriers[2].phase) // CHIP + 1
    carriers[2].stream(first, refused_chip, refused_chip + 1)
    carriers[2].start(first, refused_chip)
    first.control(6400, RESYNC, (1 << 31) | 16)

    length = 68000
    chips = length // CHIP + 20
    second = Segment()
    links = [link_for(410 + number, chips, 4 + number, (396, 390)[number]) for number in range(2)]
    links.append(pn_link(1019940, chips, 6, 398, ZERO_IN_MAC, ZERO_IN_PILOT))
    carriers = [Carrier(number, links[number]) for number in range(3)]
    for carrier in carriers:
        carrier.stream(second, 1, carrier.chip_before(length - 300))
    cycle = second.packets(110, [read_packet(0, MU), read_packet(1, MU), read_packet(1, TARGET)], spacing=4)
    mac = (6, (3, 10, 36, 67, 70, 101))
    for number, carrier in enumerate(carriers):
        cycle = carrier.configure(second, cycle, 4 + number, None, None, mac)
    for number, carrier in enumerate(carriers):
        carrier.start(second, 4 + number)
    second.control(10000, TAP_RESET, 100)
    cycle = 66900
    for number in range(3):
        cycle = second.packets(cycle, status_reads(number), spacing=4)
    second.packets(cycle, [read_packet(TOP, REFUSED), read_packet(TOP, CARRIERS)], spacing=4)
    for carrier in carriers:
        carrier.stop(second, 67400)
    return assemble([first, second], length)


def mbist_traffic():
    """MBIST run in the middle of traffic.

    All four carriers run until their retimer queues hold the symbols of about 60 chips
    each and their first symbols have left. Then the run bit is set. The carriers keep
    sending samples into the run, and a start sent during the run is refused and
    counted. After the resync nothing from before the run may leave. REFUSED and the
    carrier status are read back, the four carriers are started again just before chip
    400 with pilot amplitudes above 128, and their trained MAC symbols are checked bit
    for bit. The first errors of their training are then larger than 128, and each
    carrier's PN generators insert a zero inside its MAC chips (Q) and its pilot burst (I).
    """
    mbist = 52000
    chips_first = (mbist + 3500) // CHIP + 10
    first = Segment()
    anchors = (4, 5, 6, 7)
    links = [link_for(500 + number, chips_first + 80, anchors[number], (40, 300, 650, 980)[number])
             for number in range(4)]
    carriers = [Carrier(number, links[number]) for number in range(4)]
    for carrier in carriers:
        carrier.stream(first, 1, chips_first)
    cycle = 110
    macs = ((4, (3, 10, 36, 67)), (6, DEFAULT_MAC), (2, (70, 101)), (16, tuple(range(0, 128, 8))))
    for number, carrier in enumerate(carriers):
        cycle = carrier.configure(first, cycle, anchors[number], 0x40, 0x40, macs[number])
    for number, carrier in enumerate(carriers):
        carrier.start(first, anchors[number])
    first.control(mbist, RUN_BIT, 1)
    refused_chip = (mbist + 5000 - carriers[0].phase) // CHIP
    carriers[0].stream(first, refused_chip, refused_chip + 1)
    carriers[0].start(first, refused_chip)
    first.control(mbist + 6000, RESYNC, 16)

    length = 69000
    chips = length // CHIP + 20
    second = Segment()
    seeds = (379047, 278678, 1162361, 397519)
    links = [pn_link(seeds[number], chips, anchors[number], (396, 394, 398, 390)[number], ZERO_IN_PILOT, ZERO_IN_MAC)
             for number in range(4)]
    carriers = [Carrier(number, links[number]) for number in range(4)]
    for carrier in carriers:
        carrier.stream(second, 1, carrier.chip_before(length - 300))
    cycle = 110
    targets = (0xA0, 0xC8, 0x90, 0xF0)
    for number, carrier in enumerate(carriers):
        cycle = carrier.configure(second, cycle, anchors[number], None, targets[number])
    for number, carrier in enumerate(carriers):
        carrier.start(second, anchors[number])
    second.packets(300, [read_packet(TOP, REFUSED), read_packet(0, STATUS), read_packet(3, STATUS)], spacing=4)
    cycle = 67900
    for number in range(4):
        cycle = second.packets(cycle, [read_packet(number, STATUS), read_packet(number, NLMS_PASSES_ADDRESS)],
                               spacing=4)
    for carrier in carriers:
        carrier.stop(second, 68400)
    return assemble([first, second], length)


def mac():
    """MAC symbols with the tap switch at chip 400 (R-08) and the MAC_COUNT clamp (R-09).

    Two trained bursts of one carrier need about 165,000 cycles, so the run shows the
    switch point with one burst instead, and the set before the switch is the zeroed
    one. Carrier 0 is anchored at chip 398, so its MAC symbol spans chips 400 to 463
    and 560 to 623 and both halves must be filtered with the newly trained set. The 16
    slots hold MAC indices of both parities, among them 1, 2, 3 and 5 (IS-856 covers
    them with W128 codes 0, 1, 1 and 2, 1 and 3 on Q), and index pairs i and i + 64,
    whose covers differ in sign on half of each burst; some are idle in the channel. Carrier 1 is anchored at chip
    448, the last anchor whose burst trains, and its MAC symbol is skipped because chip
    400 lies before the anchor. MAC_COUNT written with 20 and 17 reads back 16 and sets
    MAC_CLAMP. A MAC_INDEX and a MAC_COUNT write after chip 400 was despread apply only
    to the next half-slot.
    """
    length = 67000
    chips = length // CHIP + 20
    segment = Segment()
    paths = [[(0.1, -0.2 + 0.8j), (1.2, 0.5 + 0.2j), (3.3, -0.2j)], [(0.9, 0.7 + 0.3j), (2.4, -0.4 + 0.1j)]]
    active = (1, 2, 3, 5, 10, 36, 70, 101, 127)
    link0 = link_for(600, chips, 4, 398, mac=active, paths=paths)
    link1 = link_for(601, chips, 9, 448, mac=active)
    carrier0 = Carrier(0, link0)
    carrier1 = Carrier(1, link1)
    carrier0.stream(segment, 1, carrier0.chip_before(length - 300))
    carrier1.stream(segment, 1, carrier1.chip_before(length - 300))
    slots = (3, 67, 10, 74, 36, 100, 70, 1, 101, 2, 127, 5, 0, 64, 45, 109)
    cycle = carrier0.configure(segment, 110, 4, 0x70, 0x40, (20, slots))
    cycle = carrier1.configure(segment, cycle, 9, 0x70, 0x40, (17, slots))
    cycle = segment.packets(cycle, [write_packet(TOP, MAC_COUNT_BASE + 2, 16),
                                    write_packet(TOP, MAC_COUNT_BASE + 3, 5)])
    carrier0.start(segment, 4)
    carrier1.start(segment, 9)
    reads = [read_packet(TOP, MAC_COUNT_BASE + number) for number in range(4)]
    cycle = segment.packets(1200, reads + [read_packet(TOP, MAC_CLAMP)], spacing=4)
    cycle = segment.packets(cycle + 20, [write_packet(TOP, MAC_CLAMP, 0), read_packet(TOP, MAC_CLAMP)], spacing=4)
    # chip 400 is despread about 42,500 cycles after the anchor and chip 623 about 63,900
    late = carrier0.on_time(4) + 48000
    cycle = segment.packets(late, [write_packet(TOP, MAC_INDEX_BASE + 15, 3), write_packet(TOP, MAC_COUNT_BASE, 4)],
                            spacing=4)
    segment.packets(cycle + 20, [read_packet(TOP, MAC_COUNT_BASE), read_packet(TOP, MAC_INDEX_BASE + 15),
                                 read_packet(TOP, MAC_CLAMP)], spacing=4)
    segment.packets(66200, [read_packet(1, STATUS), read_packet(1, NLMS_PASSES_ADDRESS), read_packet(1, BURSTS),
                            read_packet(0, BURSTS)], spacing=4)
    carrier0.stop(segment, 66600)
    carrier1.stop(segment, 66600)
    return assemble([segment], length)


def clash():
    """Phase clash, refused starts, bad packets and the read-back queue.

    Carrier 0 runs. Carrier 1 is started with its anchor 20 chips (1,920 cycles) after
    carrier 0's anchor, while carrier 0's own sample in that cycle arrives two cycles
    late. The anchor is refused and sets CLASH[1]. Carrier 1 then starts at its own
    phase, and carrier 2's start 37 chips after carrier 1's anchor is refused the same
    way. Five bad packets (invalid units, op 3 to the top, command codes 0 and 3) count
    in BAD_PACKET, a no-operation packet and a write to ID do not. Nine reads in a row
    fill the queue of eight and the ninth counts in RB_DROPPED. The counters are read,
    cleared by writes and read again.
    """
    length = 13000
    chips = length // CHIP + 20
    segment = Segment()
    links = [link_for(700 + number, chips, (4, 30, 80)[number], (500, 20, 900)[number]) for number in range(3)]
    carriers = [Carrier(number, links[number]) for number in range(3)]
    clash_chip = 4 + 20
    carriers[0].stream(segment, 1, carriers[0].chip_before(length - 300), {clash_chip: [("late", 2)]})
    carriers[1].stream(segment, 30, carriers[1].chip_before(length - 300), {30 + 37: [("late", 3)]})
    carriers[2].stream(segment, 80, carriers[2].chip_before(length - 300))
    cycle = 110
    for number, carrier in enumerate(carriers):
        cycle = carrier.configure(segment, cycle, (4, 30, 80)[number])
    anchor0 = carriers[0].start(segment, 4)

    # refused by phase clash with carrier 0
    clash_cycle = anchor0 + CHIP * 20
    segment.word(clash_cycle - 15, PACKET, 0, start_packet(1, 7))
    segment.word(clash_cycle, SAMPLE, 1, links[1].word(0))
    anchor1 = carriers[1].start(segment, 30)
    clash_cycle = anchor1 + CHIP * 37
    segment.word(clash_cycle - 15, PACKET, 0, start_packet(2, 9))
    segment.word(clash_cycle, SAMPLE, 2, links[2].word(0))
    carriers[2].start(segment, 80)

    bad = [write_packet(5, 0x00, 1), (2 << 30) | (7 << 27), command_packet(TOP, 1, 5), command_packet(0, 0),
           command_packet(1, 3)]
    cycle = segment.packets(8000, bad + [0, write_packet(TOP, ID, 0x12345)], spacing=3)
    burst_reads = [read_packet(TOP, ID), read_packet(TOP, CARRIERS), read_packet(TOP, CLASH),
                   read_packet(TOP, REFUSED), read_packet(TOP, BAD_PACKET), read_packet(0, LATE),
                   read_packet(1, LATE), read_packet(TOP, 0x30), read_packet(0, 0x05)]
    cycle = 8600
    while not all(segment.free(cycle + offset) for offset in range(len(burst_reads))):
        cycle += 1
    segment.packets(cycle, burst_reads)
    cycle = segment.packets(cycle + 60, [read_packet(TOP, RB_DROPPED), read_packet(TOP, BAD_PACKET)], spacing=4)
    clears = [write_packet(TOP, CLASH, 0), write_packet(TOP, REFUSED, 0), write_packet(TOP, BAD_PACKET, 0),
              write_packet(TOP, RB_DROPPED, 0), write_packet(0, LATE, 0)]
    cycle = segment.packets(cycle + 20, clears, spacing=2)
    reads = [read_packet(TOP, CLASH), read_packet(TOP, REFUSED), read_packet(TOP, BAD_PACKET),
             read_packet(TOP, RB_DROPPED), read_packet(0, LATE), read_packet(1, LATE), read_packet(TOP, ID)]
    segment.packets(cycle + 20, reads, spacing=4)
    for carrier in carriers:
        carrier.stop(segment, 12000)
    segment.packets(12300, [read_packet(TOP, CARRIERS)])
    return assemble([segment], length)


def restart():
    """Stop, start and restart of running carriers.

    Carrier 0 is restarted early with a new chip index, and carrier 1 is stopped and
    started again at a later chip. Both new lives are checked from their first soft
    symbols, and none of the old lives' symbols may leave. Carrier 2 is stopped and
    carrier 3 restarted after about 470 chips, when their retimer queues already hold
    symbols that are not yet due, and none of those may leave either.
    """
    length = 60000
    chips = length // CHIP + 20
    segment = Segment()
    links = [link_for(800 + number, chips, (4, 6, 8, 10)[number], (200, 600, 10, 350)[number]) for number in range(4)]
    carriers = [Carrier(number, links[number]) for number in range(4)]
    for carrier in carriers:
        carrier.stream(segment, 1, carrier.chip_before(length - 300))
    cycle = 110
    for number, carrier in enumerate(carriers):
        cycle = carrier.configure(segment, cycle, (4, 6, 8, 10)[number], None, None, (4, (3, 10, 36, 67)))
    for number, carrier in enumerate(carriers):
        carrier.start(segment, (4, 6, 8, 10)[number])
    segment.packets(2000, [read_packet(TOP, CARRIERS)])

    # carrier 0: restart at chip 50 with the PN state of that chip
    carriers[0].configure(segment, carriers[0].on_time(45), 50)
    carriers[0].start(segment, 50)

    # carrier 1: stop, then start at chip 40
    carriers[1].stop(segment, carriers[1].on_time(30))
    segment.packets(carriers[1].on_time(33), [read_packet(TOP, CARRIERS), read_packet(1, STATUS)], spacing=4)
    carriers[1].configure(segment, carriers[1].on_time(36), 40)
    carriers[1].start(segment, 40)

    # carriers 2 and 3 with queued symbols
    carriers[2].stop(segment, 47500)
    carriers[3].configure(segment, carriers[3].on_time(500), 505)
    carriers[3].start(segment, 505)
    segment.packets(48800, [read_packet(TOP, CARRIERS), read_packet(2, STATUS)], spacing=4)
    for number in (0, 1, 3):
        carriers[number].stop(segment, 59400)
    segment.packets(59700, [read_packet(TOP, CARRIERS)])
    return assemble([segment], length)


def lanes3():
    """ceq_carrier alone at LANES = 3 (R-07).

    One carrier is anchored at chip 396, so its first burst trains with one NLMS pass
    and the chips from chip 400 on are filtered with the trained set. The output carries
    every equalized chip from chip 396 until some 40 chips past the switch, and reads of
    OUTPUT_CYCLES (43), NLMS_PASSES (1), BURSTS and STATUS after the burst.
    """
    length = 46600
    chips = length // CHIP + 20
    segment = Segment()
    link = link_for(900, chips, 4, 396)
    carrier = Carrier(0, link)
    anchor_chip = 4
    for chip in range(1, carrier.chip_before(length - 300)):
        on_time = carrier.on_time(chip)
        if chip == anchor_chip:
            segment.controls.append((on_time, ANCHOR_CHIP, 0, link.index(chip)))
            segment.words[on_time] = (ANCHOR, 0, link.word(2 * chip))
        else:
            segment.word(on_time, SAMPLE, 0, link.word(2 * chip))
        segment.word(on_time + CHIP // 2, SAMPLE, 0, link.word(2 * chip + 1))
    pn_i, pn_q = link.pn_registers(anchor_chip)
    chip_phase = (carrier.on_time(anchor_chip) + CHIP // 2) % CHIP

    def config(cycle, kind, address, value=0):
        while not segment.free(cycle) or (cycle + model.PARTITION_READ_DELAY) % CHIP == chip_phase:
            cycle += 1
        segment.word(cycle, kind, 0, (address << 20) | value)
        return cycle + 4

    cycle = 100
    for address, value in ((PN_I, pn_i), (PN_Q, pn_q), (MU, 0x60), (TARGET, 0x40)):
        cycle = config(cycle, PACKET, address, value)
    for address in (PN_I, PN_Q, MU, TARGET, STATUS):
        cycle = config(cycle, CONFIG_READ, address)
    cycle = 45800
    for address in (OUTPUT_CYCLES_ADDRESS, NLMS_PASSES_ADDRESS, BURSTS, STATUS, LATE, MISSING, EXTRA):
        cycle = config(cycle, CONFIG_READ, address)
    lines = segment.lines()
    lines.append((length, END, 0, 0))
    return lines


RUNS = ("workload", "cadence", "reset_core", "reset_tap", "mbist_traffic", "mac", "clash", "restart")


def build(name):
    """Input lines of one run and the output lines that the model expects."""
    lines = globals()[name]()
    if name == "lanes3":
        return lines, model.PartitionModel(lanes=3).play(lines)
    return lines, model.TopModel(lanes=4).play(lines)


def main(names=None):
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names or RUNS + ("lanes3",):
        lines, expected = build(name)
        model.write_vectors(CASES / f"{name}_in.hex", lines, GENERATOR)
        model.write_vectors(CASES / f"{name}_out.hex", expected, GENERATOR)
        words = sum(1 for line in expected if line[1] == 0)
        readbacks = sum(1 for line in expected if line[1] == 1)
        print(f"{name}: {len(lines)} input lines, {words} {'chips' if name == 'lanes3' else 'soft symbols'}, "
              f"{readbacks} read-backs, stimulus ends at cycle {lines[-1][0]}")


if __name__ == "__main__":
    main(sys.argv[1:])
