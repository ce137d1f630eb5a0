"""Bit-exact reference model of Lyrebird-CEQ at its own ports and at the ceq_carrier ports."""

import numpy as np

CHIP = 96
HALF_SLOT = 1024
LAG = 440
RELEASE = 512 * CHIP
TAPS = 64
PILOT_FIRST = 464
PILOT_CHIPS = 96
MAC_FIRST = 400
MAC_SECOND = 560
MAC_HALF = 64
MAC_SLOTS = 16
REFUSAL_CYCLES = 100
READBACK_DELAY = 16
READBACK_QUEUE = 8
PARTITION_READ_DELAY = 3
DESIGN_ID = 0xCE042
OUTPUT_CYCLES = {4: 32, 3: 43}
NLMS_PASSES = {4: 2, 3: 1}

# Timing that the specification leaves to the design. The vectors keep clear of
# these margins, and the model raises Hazard wherever a vector does not.
MBIST_START_BOUND = 3000
MBIST_SHORTEST = 10000
EVENT_MARGIN = 16
SEQUENCER_MARGIN = 200
RELEASE_MARGIN = 8
RESYNC_GAP = 1 << 20

# register addresses
MU, TARGET, PN_I, PN_Q = 0x00, 0x01, 0x02, 0x03
STATUS, LATE, MISSING, EXTRA = 0x08, 0x09, 0x0A, 0x0B
OUTPUT_CYCLES_ADDRESS, NLMS_PASSES_ADDRESS, BURSTS = 0x0C, 0x0D, 0x0E
ID, CARRIERS, CLASH, REFUSED, BAD_PACKET, RB_DROPPED, MAC_CLAMP = range(7)
MAC_COUNT_BASE = 0x10
MAC_INDEX_BASE = 0x40
TOP = 4

# vector line kinds
SAMPLE, PACKET, CORE_RESET, TAP_RESET, RUN_BIT, RESYNC, END = 0, 1, 2, 3, 4, 5, 15
ANCHOR, ANCHOR_CHIP, CONFIG_READ = 6, 7, 8
SOFT_SYMBOL, READBACK = 0, 1


class Hazard(Exception):
    """The vectors depend on timing that the specification leaves open."""


# Fixed-point helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed8(value):
    return value - 256 if value & 0x80 else value


def unpack_sample(word):
    return tuple(signed8((word >> shift) & 0xFF) for shift in (0, 8, 16, 24))


def pack_sample(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


# Short PN generators

PN_TAPS_I = (1, 5, 6, 7, 9, 14)
PN_TAPS_Q = (2, 3, 4, 8, 9, 10, 11, 14)


def pn_step(register, taps):
    """One chip period: returns the period's bit and the next register value ({H, S})."""
    shift = register & 0x7FFF
    hold = (register >> 15) & 1
    if (shift & 0x3FFF) == 0 and hold == 0:
        return 0, shift | 0x8000
    bit = 0
    for tap in taps:
        bit ^= (shift >> tap) & 1
    return bit, ((shift << 1) & 0x7FFF) | bit


def pn_sequence(register, taps, count):
    bits = np.zeros(count, dtype=np.int64)
    for period in range(count):
        bits[period], register = pn_step(register, taps)
    return bits, register


def pn_advance(register, taps, count):
    for _ in range(count):
        _, register = pn_step(register, taps)
    return register


def walsh(size, code):
    return np.array([1 - 2 * (bin(code & chip).count("1") & 1) for chip in range(size)], dtype=np.int64)


WALSH16 = np.array([walsh(16, code) for code in range(16)])
WALSH128 = np.array([walsh(128, code) for code in range(128)])


def mac_cover(index):
    """Walsh cover of MAC index i (IS-856, forward MAC channel): W128 of floor(i / 2),
    sent on I for even i and on Q for odd i."""
    return WALSH128[index // 2]


# Datapath arithmetic

def regressors(samples_i, samples_q, periods):
    """x_{a,n}[k] = s_a[2n + 32 - k] for both antennas, as int64 matrices (period, 128)."""
    periods = np.asarray(periods, dtype=np.int64)
    index = 2 * periods[:, None] + 32 - np.arange(TAPS)[None, :] + 32
    x_i = np.concatenate([samples_i[0][index], samples_i[1][index]], axis=1)
    x_q = np.concatenate([samples_q[0][index], samples_q[1][index]], axis=1)
    return x_i, x_q


def filter_sum(w_i, w_q, x_i, x_q):
    """y = sum of w * x at full precision; x may be one regressor or a matrix of them."""
    return x_i @ w_i - x_q @ w_q, x_q @ w_i + x_i @ w_q


def equalized_chip(y_i, y_q):
    return sat(rnd(y_i, 12), 16), sat(rnd(y_q, 12), 16)


def step_gain(energy):
    return (2**32 - 1) // max(int(energy), 256)


def train_burst(w_i, w_q, x_i, x_q, bits_i, bits_q, mu, target, passes, trace=None):
    """NLMS passes over one pilot burst. Returns the new tap set (I, Q), 128 taps each."""
    w_i = w_i.astype(np.int64).copy()
    w_q = w_q.astype(np.int64).copy()
    energies = (x_i * x_i + x_q * x_q).sum(axis=1)
    pending = False
    g_i = g_q = 0
    previous_i = previous_q = None
    for pass_number in range(passes):
        for step in range(len(bits_i)):
            if pending:
                w_i, w_q = tap_update(w_i, w_q, g_i, g_q, previous_i, previous_q)
            y_i = int(x_i[step] @ w_i - x_q[step] @ w_q)
            y_q = int(x_q[step] @ w_i + x_i[step] @ w_q)
            d_i = target * (1 - 2 * int(bits_i[step]))
            d_q = target * (1 - 2 * int(bits_q[step]))
            e_i = sat(d_i - rnd(y_i, 12), 12)
            e_q = sat(d_q - rnd(y_q, 12), 12)
            gain = step_gain(energies[step])
            g_i = sat(rnd(e_i * mu * gain, 20), 16)
            g_q = sat(rnd(e_q * mu * gain, 20), 16)
            previous_i = x_i[step]
            previous_q = x_q[step]
            pending = True
            if trace is not None:
                trace.append((pass_number, step, e_i, e_q))
    if pending:
        w_i, w_q = tap_update(w_i, w_q, g_i, g_q, previous_i, previous_q)
    return w_i, w_q


def tap_update(w_i, w_q, g_i, g_q, x_i, x_q):
    u_i = g_i * x_i + g_q * x_q
    u_q = g_q * x_i - g_i * x_q
    return sat(w_i + rnd(u_i, 8), 16), sat(w_q + rnd(u_q, 8), 16)


def descramble(z_i, z_q, bits_i, bits_q):
    p_i = 1 - 2 * bits_i
    p_q = 1 - 2 * bits_q
    return z_i * p_i + z_q * p_q, z_q * p_i - z_i * p_q


def data_symbols(v_i, v_q):
    """Soft symbols of one 16-chip data symbol, codes 0 to 15, as (I, Q) arrays."""
    s_i = WALSH16 @ v_i
    s_q = WALSH16 @ v_q
    return sat(rnd(s_i, 4), 12), sat(rnd(s_q, 4), 12)


def mac_symbol(chips, index):
    return sat(rnd(int(mac_cover(index) @ chips), 5), 12)


def data_word(carrier, code, value_i, value_q):
    return (int(value_i) & 0xFFF) | ((int(value_q) & 0xFFF) << 12) | (code << 24) | (carrier << 30)


def mac_word(carrier, slot, value):
    return (int(value) & 0xFFF) | (slot << 24) | (1 << 29) | (carrier << 30)


def readback_word(unit, address, value):
    return (value & 0xFFFFF) | (address << 21) | (unit << 28)


def is_data_chip(index):
    return index < MAC_FIRST or index >= MAC_SECOND + MAC_HALF


# Register histories

class Register:
    """Value of one register over time, built from operations with their time windows.

    An operation with margin 0 comes from a packet and is seen by every later packet.
    Any other operation happens somewhere in [first, last], and a read within its margin of
    that window depends on design timing, so it raises Hazard.
    """

    def __init__(self, name, reset=0):
        self.name = name
        self.reset = reset
        self.operations = []
        self.ordered = True

    def add(self, first, last, kind, argument=None, margin=EVENT_MARGIN):
        self.operations.append((first, last, margin, kind, argument))
        self.ordered = False

    def _sorted(self):
        if not self.ordered:
            self.operations.sort(key=lambda operation: (operation[1], operation[0]))
            self.ordered = True
        return self.operations

    def _apply(self, value, kind, argument):
        if kind == "set":
            return argument
        if kind == "reset":
            return self.reset
        if kind == "clear":
            return 0
        if kind == "unknown":
            return None
        if value is None:
            return None
        if kind == "inc":
            return min(value + argument, 0xFFFF)
        if kind == "or":
            return value | argument
        if kind == "maybe":
            return value if value == argument else None
        raise ValueError(kind)

    def value(self, cycle):
        value = self.reset
        hazard = None
        for first, last, margin, kind, argument in self._sorted():
            if margin == 0:
                if last < cycle:
                    value = self._apply(value, kind, argument)
                    if kind in ("set", "reset", "clear"):
                        hazard = None
                continue
            if first - margin <= cycle <= last + margin:
                hazard = f"{self.name} read at {cycle} while it may change in [{first}, {last}]"
            elif last < cycle:
                value = self._apply(value, kind, argument)
        if hazard is not None:
            raise Hazard(hazard)
        if value is None:
            raise Hazard(f"{self.name} read at {cycle} has no defined value")
        return value

    def steady(self, first, last):
        """Value that the design reads somewhere in [first, last]; any change there is a hazard."""
        for change_first, change_last, margin, kind, _ in self._sorted():
            if change_first - margin <= last and change_last + margin >= first:
                raise Hazard(f"{self.name} changes in [{change_first}, {change_last}] while it is read in [{first}, {last}]")
        return self.value(first)


# One carrier from anchor to stop

class Life:
    def __init__(self, carrier, command, t0, c0, pn_i, pn_q):
        self.carrier = carrier
        self.command = command
        self.t0 = t0
        self.c0 = c0
        self.pn_i = pn_i
        self.pn_q = pn_q
        self.samples = []
        self.end = None
        self.earliest_end = None
        self.reason = None

    def stop(self, cycle, reason, earliest=None):
        self.end = cycle
        self.earliest_end = cycle if earliest is None else earliest
        self.reason = reason


def chip_windows(t0, samples, end):
    """Sort a carrier's accepted samples into chip windows.

    Returns the sample words in half-chip order (None where missing) and the
    counter events as (cycle, name, count).
    """
    count = max(0, (end - t0 + CHIP - 1) // CHIP)
    words = [None] * (2 * count)
    seen = [0] * count
    events = []
    for cycle, word in samples:
        period = (cycle - t0) // CHIP
        if period >= count:
            continue
        if seen[period] < 2:
            words[2 * period + seen[period]] = word
            if seen[period] == 0 and cycle > t0 + CHIP * period:
                events.append((cycle, "LATE", 1))
        else:
            events.append((cycle, "EXTRA", 1))
        seen[period] += 1
    for period in range(count):
        close = t0 + CHIP * period + CHIP - 1
        if close < end and seen[period] < 2:
            events.append((close, "MISSING", 2 - seen[period]))
    return words, events


class Burst:
    def __init__(self, life, first, lanes):
        self.first = first
        self.switch = max(first - (PILOT_FIRST - MAC_FIRST), 0)
        self.earliest_start = life.t0 + CHIP * (first + 16)
        self.latest_done = life.t0 + CHIP * (self.switch + LAG) + CHIP // 2
        self.passes = NLMS_PASSES[lanes]
        self.trace = []
        self.taps = None


class CarrierResult:
    """What one life produces: chips, soft symbols, pilot bursts and counter events."""

    def __init__(self):
        self.z_i = None
        self.z_q = None
        self.symbols = []
        self.bursts = []
        self.events = []
        self.periods = 0


def run_life(life, lanes, config):
    """Equalize, train and despread one life.

    config(unit, address, first, last) returns the register value that the design reads
    somewhere in [first, last].
    """
    result = CarrierResult()
    words, result.events = chip_windows(life.t0, life.samples, life.end)
    periods = len(words) // 2
    result.periods = periods
    if periods == 0:
        result.z_i = result.z_q = np.zeros(0, dtype=np.int64)
        return result

    # samples with 32 zeros on each side
    samples_i = [np.zeros(2 * periods + 64, dtype=np.int64) for _ in range(2)]
    samples_q = [np.zeros(2 * periods + 64, dtype=np.int64) for _ in range(2)]
    for half, word in enumerate(words):
        if word is None:
            continue
        values = unpack_sample(word)
        for antenna in range(2):
            samples_i[antenna][half + 32] = values[2 * antenna]
            samples_q[antenna][half + 32] = values[2 * antenna + 1]
    x_i, x_q = regressors(samples_i, samples_q, np.arange(periods))
    bits_i, _ = pn_sequence(life.pn_i, PN_TAPS_I, periods)
    bits_q, _ = pn_sequence(life.pn_q, PN_TAPS_Q, periods)

    # pilot bursts and training
    sets = [(0, np.zeros(2 * TAPS, dtype=np.int64), np.zeros(2 * TAPS, dtype=np.int64))]
    pilot_first = (PILOT_FIRST - life.c0) % HALF_SLOT
    while pilot_first < periods:
        if pilot_first >= 16:
            burst = Burst(life, pilot_first, lanes)
            result.bursts.append(burst)
            last_regressor = pilot_first + PILOT_CHIPS - 1 + 16
            read_point = life.t0 + CHIP * (last_regressor + 1)
            if last_regressor < periods and read_point < life.end:
                window = (burst.earliest_start - CHIP, min(burst.latest_done + CHIP, life.end))
                mu = config(life.carrier, MU, *window)
                target = config(life.carrier, TARGET, *window)
                pilot = slice(pilot_first, pilot_first + PILOT_CHIPS)
                _, w_i, w_q = sets[-1]
                w_i, w_q = train_burst(w_i, w_q, x_i[pilot], x_q[pilot], bits_i[pilot], bits_q[pilot],
                                       mu, target, burst.passes, burst.trace)
                burst.taps = (w_i, w_q)
                sets.append((burst.switch, w_i, w_q))
        pilot_first += HALF_SLOT

    # output filter
    z_i = np.zeros(periods, dtype=np.int64)
    z_q = np.zeros(periods, dtype=np.int64)
    for number, (switch, w_i, w_q) in enumerate(sets):
        until = sets[number + 1][0] if number + 1 < len(sets) else periods
        if until <= switch:
            continue
        part = slice(switch, until)
        y_i, y_q = filter_sum(w_i, w_q, x_i[part], x_q[part])
        z_i[part], z_q[part] = equalized_chip(y_i, y_q)
    result.z_i = z_i
    result.z_q = z_q

    # descrambling and despreading
    v_i, v_q = descramble(z_i, z_q, bits_i, bits_q)
    carrier = life.carrier
    for start in range(periods - 15):
        index = (life.c0 + start) % HALF_SLOT
        if index % 16 or not is_data_chip(index):
            continue
        out_i, out_q = data_symbols(v_i[start:start + 16], v_q[start:start + 16])
        for code in range(16):
            release = life.t0 + CHIP * (start + code) + RELEASE
            result.symbols.append((release, data_word(carrier, code, out_i[code], out_q[code])))
    first_mac = (MAC_FIRST - life.c0) % HALF_SLOT
    while first_mac + MAC_SECOND - MAC_FIRST + MAC_HALF <= periods:
        despread = life.t0 + CHIP * (first_mac + LAG) + CHIP // 2
        if despread < life.end:
            window = (despread - SEQUENCER_MARGIN, min(despread + SEQUENCER_MARGIN, life.end))
            count = config(TOP, MAC_COUNT_BASE + carrier, *window)
            second = first_mac + MAC_SECOND - MAC_FIRST
            periods_mac = np.r_[first_mac:first_mac + MAC_HALF, second:second + MAC_HALF]
            for slot in range(count):
                index = config(TOP, MAC_INDEX_BASE + 16 * carrier + slot, *window)
                chips = v_i[periods_mac] if index % 2 == 0 else v_q[periods_mac]
                release = life.t0 + CHIP * (second + slot) + RELEASE
                result.symbols.append((release, mac_word(carrier, slot, mac_symbol(chips, index))))
        first_mac += HALF_SLOT
    result.symbols.sort()
    return result


def new_carrier_registers(carrier):
    name = f"carrier {carrier}"
    registers = {
        MU: Register(f"{name} MU", 0x40),
        TARGET: Register(f"{name} TARGET", 0x40),
        PN_I: Register(f"{name} PN_I", 0x0001),
        PN_Q: Register(f"{name} PN_Q", 0x0001),
        LATE: Register(f"{name} LATE"),
        MISSING: Register(f"{name} MISSING"),
        EXTRA: Register(f"{name} EXTRA"),
        OUTPUT_CYCLES_ADDRESS: Register(f"{name} OUTPUT_CYCLES"),
        NLMS_PASSES_ADDRESS: Register(f"{name} NLMS_PASSES"),
        BURSTS: Register(f"{name} BURSTS"),
        "running": Register(f"{name} STATUS running"),
        "training": Register(f"{name} STATUS training"),
        "zeroing": Register(f"{name} STATUS zeroing"),
        "in_use": Register(f"{name} STATUS in-use set"),
    }
    return registers


COUNTERS = {"LATE": LATE, "MISSING": MISSING, "EXTRA": EXTRA}
CARRIER_WRITABLE = {MU: 0xFF, TARGET: 0xFF, PN_I: 0xFFFF, PN_Q: 0xFFFF}
CARRIER_CLEARED = (LATE, MISSING, EXTRA, BURSTS)


def life_register_operations(registers, life, result, lanes):
    """Register operations that follow from one life's timing."""
    t0 = life.t0
    registers["zeroing"].add(t0, t0 + 64 + 32, "set", 0)
    registers["in_use"].add(life.command, t0 + 64 + 32, "set", 0)
    registers[BURSTS].add(life.command, t0, "clear")
    first_filter = t0 + CHIP * LAG + CHIP // 2
    if life.earliest_end > first_filter + SEQUENCER_MARGIN:
        registers[OUTPUT_CYCLES_ADDRESS].add(t0, first_filter + SEQUENCER_MARGIN, "set", OUTPUT_CYCLES[lanes])
    else:
        registers[OUTPUT_CYCLES_ADDRESS].add(t0, life.end, "maybe", OUTPUT_CYCLES[lanes])

    in_use = 0
    for burst in result.bursts:
        if burst.earliest_start >= life.end:
            break
        settled = burst.latest_done + SEQUENCER_MARGIN
        if settled < life.earliest_end and burst.taps is not None:
            in_use ^= 1
            registers["training"].add(burst.earliest_start, settled, "set", 0)
            registers[NLMS_PASSES_ADDRESS].add(burst.earliest_start, settled, "set", burst.passes)
            registers[BURSTS].add(burst.earliest_start, settled, "inc", 1)
            registers["in_use"].add(burst.latest_done - SEQUENCER_MARGIN, settled, "set", in_use)
        else:
            registers["training"].add(burst.earliest_start, life.end, "set", 0)
            registers[NLMS_PASSES_ADDRESS].add(burst.earliest_start, life.end, "maybe", burst.passes)
            registers[BURSTS].add(burst.earliest_start, life.end, "unknown")
            if life.end >= burst.latest_done - SEQUENCER_MARGIN:
                registers["in_use"].add(burst.earliest_start, life.end, "unknown")

    for cycle, name, count in result.events:
        if cycle >= life.earliest_end and life.earliest_end != life.end:
            raise Hazard(f"carrier {life.carrier} {name} event at {cycle} while MBIST may be starting")
        registers[COUNTERS[name]].add(cycle, cycle, "inc", count)


def status_value(registers, cycle, lanes):
    value = registers["running"].value(cycle)
    value |= registers["training"].value(cycle) << 1
    value |= registers["zeroing"].value(cycle) << 2
    value |= registers["in_use"].value(cycle) << 3
    return value | (lanes << 4)


def read_carrier_register(registers, address, cycle, lanes):
    if address == STATUS:
        return status_value(registers, cycle, lanes)
    if address in registers:
        return registers[address].value(cycle)
    return 0


def carrier_write(registers, address, data, cycle):
    if address in CARRIER_WRITABLE:
        registers[address].add(cycle, cycle, "set", data & CARRIER_WRITABLE[address], margin=0)
    elif address in CARRIER_CLEARED:
        registers[address].add(cycle, cycle, "clear", margin=0)


def reset_carrier_registers(registers, first, last):
    for register in registers.values():
        register.add(first, first, "reset", margin=0)
    registers["zeroing"].add(first, last + 64 + 32, "set", 0)


class TopModel:
    """Lyrebird-CEQ seen from its ports, driven by the lines of a NAME_in.hex file."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.carrier_registers = [new_carrier_registers(carrier) for carrier in range(4)]
        self.top_registers = {
            CLASH: Register("CLASH"),
            REFUSED: Register("REFUSED"),
            BAD_PACKET: Register("BAD_PACKET"),
            RB_DROPPED: Register("RB_DROPPED"),
            MAC_CLAMP: Register("MAC_CLAMP"),
        }
        for carrier in range(4):
            self.top_registers[MAC_COUNT_BASE + carrier] = Register(f"MAC_COUNT[{carrier}]")
            for slot in range(MAC_SLOTS):
                address = MAC_INDEX_BASE + 16 * carrier + slot
                self.top_registers[address] = Register(f"MAC_INDEX[{carrier}][{slot}]")
        self.lives = []
        self.results = []
        self.reads = []
        self.resets = []
        self.refusals = []
        self.releases = []
        self.readbacks = []
        self.segments = []

    # register access

    def config(self, unit, address, first, last):
        if unit == TOP:
            return self.top_registers[address].steady(first, last)
        return self.carrier_registers[unit][address].steady(first, last)

    def read_value(self, unit, address, cycle):
        if unit < 4:
            return read_carrier_register(self.carrier_registers[unit], address, cycle, self.lanes)
        if address == ID:
            return DESIGN_ID
        if address == CARRIERS:
            value = 0
            for carrier in range(4):
                value |= self.carrier_registers[carrier]["running"].value(cycle) << carrier
            return value
        if address in self.top_registers:
            return self.top_registers[address].value(cycle)
        return 0

    def top_write(self, address, data, cycle):
        registers = self.top_registers
        if address in (CLASH, REFUSED, BAD_PACKET, RB_DROPPED, MAC_CLAMP):
            registers[address].add(cycle, cycle, "clear", margin=0)
        elif MAC_COUNT_BASE <= address < MAC_COUNT_BASE + 4:
            if data > 31:
                raise Hazard(f"MAC_COUNT write of {data} at {cycle} is wider than the field")
            if data > MAC_SLOTS:
                data = MAC_SLOTS
                registers[MAC_CLAMP].add(cycle, cycle, "or", 1 << (address - MAC_COUNT_BASE))
            registers[address].add(cycle, cycle, "set", data, margin=0)
        elif MAC_INDEX_BASE <= address < MAC_INDEX_BASE + 64:
            registers[address].add(cycle, cycle, "set", data & 0x7F, margin=0)

    # stimulus in cycle order

    def play(self, lines):
        self.state = ["stopped"] * 4
        self.pending = [None] * 4
        self.current = [None] * 4
        self.run_bit = 0
        self.mbist = None
        self.ignoring = False
        self.reset_until = -1
        base = 0
        segment = {"base": 0, "ignore": None, "resync": None, "end": None}
        self.segments.append(segment)
        previous = None
        ended = False
        for cycle, kind, argument, data in lines:
            now = base + cycle
            if previous is not None and now < previous:
                raise ValueError(f"line at cycle {cycle} is out of order")
            previous = now
            self.check_mbist_window(now, kind)
            if kind in (SAMPLE, PACKET) and now <= self.reset_until:
                # words are accepted from the second edge after rst_n is first sampled high
                continue
            if kind == SAMPLE:
                self.sample(now, argument & 3, data)
            elif kind == PACKET:
                self.packet(now, data)
            elif kind == CORE_RESET:
                self.core_reset(now, data)
            elif kind == TAP_RESET:
                self.tap_reset(now)
            elif kind == RUN_BIT:
                self.set_run_bit(now, data & 1)
                self.ignoring = True
                if segment["ignore"] is None:
                    segment["ignore"] = now
            elif kind == RESYNC:
                if segment["ignore"] is None:
                    segment["ignore"] = now
                segment["resync"] = (cycle, data)
                base = now + RESYNC_GAP
                self.resync(now, data, base)
                self.ignoring = False
                segment = {"base": base, "ignore": None, "resync": None, "end": None}
                self.segments.append(segment)
            elif kind == END:
                for carrier in range(4):
                    if self.state[carrier] != "stopped":
                        raise Hazard(f"carrier {carrier} still {self.state[carrier]} at the end of the stimulus")
                segment["end"] = now
                ended = True
                break
            else:
                raise ValueError(f"unknown input kind {kind}")
        if not ended:
            raise ValueError("stimulus has no end line")
        self.finish()
        return self.output_lines()

    def check_mbist_window(self, now, kind):
        run = self.mbist
        if run is None or run["end"] is not None:
            return
        if kind in (PACKET, TAP_RESET, CORE_RESET) and now < run["start"]:
            raise Hazard(f"line of kind {kind} at {now} while MBIST may still be starting")
        if kind != RESYNC and now >= run["line"] + MBIST_SHORTEST:
            raise Hazard(f"line of kind {kind} at {now} while MBIST may have ended")

    def mbist_active(self, now):
        run = self.mbist
        if run is None:
            return False
        return run["start"] <= now and (run["end"] is None or now < run["end"])

    def refused_at(self, now):
        if self.mbist_active(now):
            return True
        for certain_first, certain_end, possible_first, possible_end in self.refusals:
            if certain_first <= now < certain_end:
                return True
            if possible_first <= now < possible_end:
                raise Hazard(f"start or anchor at {now} near the edge of a refusal window")
        return False

    def sample(self, now, carrier, word):
        if self.state[carrier] == "pending":
            run = self.mbist
            if run is not None and run["end"] is None and run["line"] <= now < run["start"]:
                raise Hazard(f"anchor of carrier {carrier} at {now} while MBIST may be starting")
            self.anchor(now, carrier, word)
            return
        life = self.current[carrier]
        if life is not None and (life.end is None or now < life.end):
            life.samples.append((now, word))

    def anchor(self, now, carrier, word):
        command, c0 = self.pending[carrier]
        registers = self.carrier_registers[carrier]
        self.pending[carrier] = None
        refused = self.refused_at(now)
        if refused != self.refused_at(command):
            raise Hazard(f"carrier {carrier} start at {command} and its anchor at {now} differ in refusal")
        clash = False
        for other in range(4):
            life = self.current[other]
            if other == carrier or self.state[other] != "running":
                continue
            if (now - life.t0) % CHIP == 0:
                clash = True
        if refused or clash:
            self.state[carrier] = "stopped"
            registers["running"].add(command, now, "set", 0)
            self.top_registers[REFUSED].add(command, now, "inc", 1)
            if clash and not refused:
                self.top_registers[CLASH].add(now, now, "or", 1 << carrier)
            return
        pn_i = registers[PN_I].steady(now - EVENT_MARGIN, now + EVENT_MARGIN)
        pn_q = registers[PN_Q].steady(now - EVENT_MARGIN, now + EVENT_MARGIN)
        life = Life(carrier, command, now, c0, pn_i, pn_q)
        life.samples.append((now, word))
        self.lives.append(life)
        self.current[carrier] = life
        self.state[carrier] = "running"
        registers["running"].add(command, now, "set", 1)

    def end_life(self, carrier, now, reason, earliest=None, margin=EVENT_MARGIN):
        life = self.current[carrier]
        registers = self.carrier_registers[carrier]
        if self.state[carrier] == "running":
            life.stop(now, reason, earliest)
            registers["running"].add(now if earliest is None else earliest, now, "set", 0, margin=margin)
        elif self.state[carrier] == "pending":
            registers["running"].add(self.pending[carrier][0], now, "set", 0, margin=margin)
            self.current[carrier] = None
        self.pending[carrier] = None
        self.state[carrier] = "stopped"

    def packet(self, now, word):
        operation = (word >> 30) & 3
        unit = (word >> 27) & 7
        address = (word >> 20) & 0x7F
        data = word & 0xFFFFF
        if operation == 0:
            if unit > 4:
                raise Hazard(f"no-operation packet to invalid unit {unit} at {now}")
            return
        if unit > 4 or (operation == 3 and (unit == TOP or ((data >> 10) & 3) in (0, 3))):
            self.top_registers[BAD_PACKET].add(now, now, "inc", 1)
            return
        if operation == 1:
            if unit == TOP:
                self.top_write(address, data, now)
            else:
                carrier_write(self.carrier_registers[unit], address, data, now)
        elif operation == 2:
            if self.ignoring:
                raise Hazard(f"read at {now} between a run bit line and its resync")
            self.reads.append((now, unit, address))
        elif (data >> 10) & 3 == 1:
            self.end_life(unit, now, "restart")
            self.state[unit] = "pending"
            self.pending[unit] = (now, data & 0x3FF)
        else:
            self.end_life(unit, now, "stop")

    def core_reset(self, now, length):
        release = now + length
        self.reset_until = release + 1
        for carrier in range(4):
            self.end_life(carrier, now, "reset", margin=0)
            reset_carrier_registers(self.carrier_registers[carrier], now, release)
        for register in self.top_registers.values():
            register.add(now, now, "reset", margin=0)
        self.resets.append(now)
        self.refusals.append((now, release + REFUSAL_CYCLES - 10, release + REFUSAL_CYCLES - 10,
                              release + REFUSAL_CYCLES + 10))
        if self.mbist is not None and self.mbist["end"] is None:
            self.mbist["end"] = now
            self.mbist["aborted"] = True

    def tap_reset(self, now):
        self.run_bit = 0
        run = self.mbist
        if run is None or run["end"] is not None:
            return
        # the cleared run bit reaches clk through a synchronizer
        end = now + 3
        run["end"] = end
        run["aborted"] = True
        self.run_ended(now, end, certain=True)

    def run_ended(self, first, last, certain):
        for carrier in range(4):
            registers = self.carrier_registers[carrier]
            registers["in_use"].add(first, last, "set", 0)
            registers["zeroing"].add(first, last + 64 + 32, "set", 0)
        if certain:
            self.refusals.append((first, last + REFUSAL_CYCLES - 10, last + REFUSAL_CYCLES - 10,
                                  last + REFUSAL_CYCLES + 10))
        else:
            self.refusals.append((first, first, first, last + REFUSAL_CYCLES + 10))

    def set_run_bit(self, now, value):
        if value == 0:
            if self.mbist is not None and self.mbist["end"] is None:
                raise Hazard(f"run bit cleared through the TAP at {now} during a run")
            self.run_bit = 0
            return
        if self.run_bit == 1:
            raise Hazard(f"run bit set at {now} while it is already 1, so no run starts")
        self.run_bit = 1
        start = now + MBIST_START_BOUND
        self.mbist = {"line": now, "start": start, "end": None, "aborted": False}
        for carrier in range(4):
            if self.state[carrier] == "pending":
                raise Hazard(f"carrier {carrier} start pending when MBIST starts at {now}")
            life = self.current[carrier]
            self.end_life(carrier, start, "mbist", earliest=now)
            # samples keep reaching the carrier until the run really starts
            self.current[carrier] = life

    def resync(self, now, data, next_base):
        for carrier in range(4):
            if self.state[carrier] != "stopped":
                raise Hazard(f"resync at {now} while carrier {carrier} is {self.state[carrier]}")
        run = self.mbist
        self.mbist = None
        if run is None:
            if not data >> 31:
                raise Hazard(f"resync at {now} waits for done, but no run was started")
            return
        if run["aborted"]:
            if not data >> 31:
                raise Hazard(f"resync at {now} waits for done, but the run was aborted")
            return
        # a run that ends by itself ends at an unknown cycle before the new cycle 0
        self.run_ended(run["line"], next_base, certain=False)

    # arithmetic, releases and read-backs

    def finish(self):
        for life in self.lives:
            result = run_life(life, self.lanes, self.config)
            self.results.append(result)
            life_register_operations(self.carrier_registers[life.carrier], life, result, self.lanes)
            exact = life.earliest_end == life.end
            for release, word in result.symbols:
                if not exact:
                    if release < life.earliest_end:
                        self.releases.append((release, word))
                elif release < life.end - RELEASE_MARGIN:
                    self.releases.append((release, word))
                elif release <= life.end + RELEASE_MARGIN:
                    raise Hazard(f"carrier {life.carrier} symbol due at {release}, too near its "
                                 f"{life.reason} at {life.end}")
        self.releases.sort()
        due = {release for release, _ in self.releases}
        if len(due) != len(self.releases):
            raise Hazard("two soft symbols due in one cycle")

        # reads and resets in cycle order
        events = [(now, 0, (unit, address)) for now, unit, address in self.reads]
        events += [(reset, -1, None) for reset in self.resets]
        events.sort()
        waiting = []
        last_leave = None
        for now, order, detail in events:
            if order < 0:
                for leave, word in waiting:
                    if abs(leave - now) <= RELEASE_MARGIN:
                        raise Hazard(f"read-back at {leave} too near a core reset at {now}")
                    if leave < now:
                        self.readbacks.append((leave, word))
                waiting = []
                last_leave = None
                continue
            unit, address = detail
            for entry in [entry for entry in waiting if entry[0] < now]:
                self.readbacks.append(entry)
            waiting = [entry for entry in waiting if entry[0] >= now]
            full = len(waiting) >= READBACK_QUEUE
            if full != (len([entry for entry in waiting if entry[0] > now]) >= READBACK_QUEUE):
                raise Hazard(f"read at {now} meets a read-back leaving in the same cycle with a full queue")
            if full:
                self.top_registers[RB_DROPPED].add(now, now, "inc", 1)
                continue
            value = self.read_value(unit, address, now)
            leave = now + READBACK_DELAY
            if last_leave is not None:
                leave = max(leave, last_leave + 1)
            while leave in due:
                leave += 1
            last_leave = leave
            waiting.append((leave, readback_word(unit, address, value)))
        self.readbacks += waiting

    def output_lines(self):
        words = [(cycle, SOFT_SYMBOL, word) for cycle, word in self.releases]
        words += [(cycle, READBACK, word) for cycle, word in self.readbacks]
        words.sort()
        lines = []
        for number, segment in enumerate(self.segments):
            base = segment["base"]
            limit = segment["ignore"] if segment["ignore"] is not None else float("inf")
            following = self.segments[number + 1]["base"] if number + 1 < len(self.segments) else float("inf")
            previous = None
            for cycle, kind, word in words:
                if base <= cycle < following and cycle < limit:
                    if cycle == previous:
                        raise Hazard(f"two output words in cycle {cycle - base}")
                    previous = cycle
                    lines.append((cycle - base, kind, 0, word))
            if segment["resync"] is not None:
                cycle, data = segment["resync"]
                lines.append((cycle, RESYNC, 0, data))
            else:
                lines.append((segment["end"] - base, END, 0, 0))
        return lines


class PartitionModel:
    """ceq_carrier on its own ports, driven by the lines of a partition vector file."""

    def __init__(self, lanes=3, carrier=0):
        self.lanes = lanes
        self.carrier = carrier
        self.registers = new_carrier_registers(carrier)
        self.life = None
        self.lives = []
        self.reads = []

    def config(self, unit, address, first, last):
        if unit == TOP:
            return 0
        return self.registers[address].steady(first, last)

    def play(self, lines):
        chip_index = None
        end = None
        for cycle, kind, argument, data in lines:
            if kind == ANCHOR_CHIP:
                chip_index = data & 0x3FF
            elif kind == ANCHOR:
                if chip_index is None:
                    raise ValueError(f"anchor at {cycle} without its chip index line")
                if self.life is not None:
                    self.life.stop(cycle, "restart")
                command = cycle
                self.life = Life(self.carrier, command, cycle, chip_index,
                                 self.registers[PN_I].steady(cycle - EVENT_MARGIN, cycle + EVENT_MARGIN),
                                 self.registers[PN_Q].steady(cycle - EVENT_MARGIN, cycle + EVENT_MARGIN))
                self.life.samples.append((cycle, data))
                self.lives.append(self.life)
                self.registers["running"].add(cycle, cycle, "set", 1)
                chip_index = None
            elif kind == SAMPLE:
                if self.life is not None:
                    self.life.samples.append((cycle, data))
            elif kind == PACKET:
                carrier_write(self.registers, (data >> 20) & 0x7F, data & 0xFFFFF, cycle)
            elif kind == CONFIG_READ:
                self.reads.append((cycle, (data >> 20) & 0x7F))
            elif kind == END:
                end = cycle
                break
            else:
                raise ValueError(f"unknown partition input kind {kind}")
        if end is None:
            raise ValueError("stimulus has no end line")
        if self.life is not None:
            self.life.stop(end, "end")

        words = []
        self.results = []
        for life in self.lives:
            result = run_life(life, self.lanes, self.config)
            self.results.append(result)
            life_register_operations(self.registers, life, result, self.lanes)
            for period in range(result.periods):
                cycle = life.t0 + CHIP * (period + LAG) + CHIP // 2
                if cycle >= life.end:
                    break
                word = (int(result.z_i[period]) & 0xFFFF) | ((int(result.z_q[period]) & 0xFFFF) << 16)
                words.append((cycle, SOFT_SYMBOL, 0, word))
        for cycle, address in self.reads:
            value = read_carrier_register(self.registers, address, cycle, self.lanes)
            words.append((cycle + PARTITION_READ_DELAY, READBACK, 0, value))
        words.sort()
        for earlier, later in zip(words, words[1:]):
            if earlier[0] == later[0]:
                raise Hazard(f"chip and read data in one cycle {earlier[0]}")
        return words + [(end, END, 0, 0)]


# Vector files

def format_line(cycle, kind, argument, data):
    return f"{cycle:08X}{kind:X}{argument:X}{data:08X}"


def write_vectors(path, lines, generator):
    with open(path, "w") as handle:
        handle.write(f"// generated by {generator}\n")
        for line in lines:
            handle.write(format_line(*line) + "\n")


def read_vectors(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            value = int(text, 16)
            lines.append(((value >> 40) & 0xFFFFFFFF, (value >> 36) & 0xF, (value >> 32) & 0xF, value & 0xFFFFFFFF))
    return lines
