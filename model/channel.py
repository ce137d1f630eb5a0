"""Synthetic EV-DO Rev B forward link of one carrier, received on two antennas at half-chip rate."""

import numpy as np

from ceq_model import (HALF_SLOT, MAC_FIRST, MAC_HALF, MAC_SECOND, PILOT_CHIPS, PILOT_FIRST, PN_TAPS_I,
                       PN_TAPS_Q, WALSH16, is_data_chip, mac_cover, pack_sample, pn_step)

ROLLOFF = 0.22
PULSE_SPAN = 8
PILOT_AMPLITUDE = 1.0
DATA_AMPLITUDE = PILOT_AMPLITUDE / np.sqrt(32.0)


def raised_cosine(time):
    """Overall transmit and receive pulse, truncated to PULSE_SPAN chips each side."""
    time = np.asarray(time, dtype=float)
    pulse = np.sinc(time) * np.cos(np.pi * ROLLOFF * time)
    denominator = 1.0 - (2.0 * ROLLOFF * time) ** 2
    singular = np.abs(denominator) < 1e-9
    pulse = np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLLOFF)), pulse / np.where(singular, 1.0, denominator))
    window = np.where(np.abs(time) <= PULSE_SPAN, 0.5 + 0.5 * np.cos(np.pi * time / PULSE_SPAN), 0.0)
    return pulse * window


def random_paths(rng, count):
    """Multipath profile with fractional delays in chips and decaying power."""
    delays = np.sort(np.concatenate([[rng.uniform(0.0, 0.5)], rng.uniform(0.6, 4.0, count - 1)]))
    powers = np.exp(-delays / 1.5) * rng.uniform(0.5, 1.0, count)
    phases = rng.uniform(-np.pi, np.pi, count)
    return [(float(delay), complex(np.sqrt(power) * np.exp(1j * phase)))
            for delay, power, phase in zip(delays, powers, phases)]


class ForwardLink:
    """One carrier's chips from global chip 0 on, with the received half-chip sample words.

    Global chip g carries chip index (chip_index + g) mod 1024 and is scrambled with
    the PN bits that the generators give from the initial states over g periods.
    """

    def __init__(self, seed, chips, chip_index=0, mac_indices=(3, 10, 36, 67, 70, 101),
                 paths=None, snr_db=22.0, level=20.0):
        rng = np.random.default_rng(seed)
        self.chips = chips
        self.chip_index = chip_index
        self.mac_indices = tuple(mac_indices)

        # short PN from a random start
        register_i = int(rng.integers(1, 1 << 15))
        register_q = int(rng.integers(1, 1 << 15))
        self.pn_states = np.zeros((chips, 2), dtype=np.int64)
        self.bits = np.zeros((chips, 2), dtype=np.int64)
        for chip in range(chips):
            self.pn_states[chip] = register_i, register_q
            self.bits[chip, 0], register_i = pn_step(register_i, PN_TAPS_I)
            self.bits[chip, 1], register_q = pn_step(register_q, PN_TAPS_Q)

        self.symbols = self.modulate(rng)
        scrambled = self.symbols * ((1 - 2 * self.bits[:, 0]) + 1j * (1 - 2 * self.bits[:, 1]))

        # two or three paths per antenna
        if paths is None:
            paths = [random_paths(rng, int(rng.integers(2, 4))) for _ in range(2)]
        self.paths = paths
        received = [self.receive(scrambled, antenna_paths) for antenna_paths in paths]

        # noise, level and 8-bit quantization
        self.samples = np.zeros((2 * chips, 4), dtype=np.int64)
        for antenna in range(2):
            signal = received[antenna]
            rms = np.sqrt(np.mean(np.abs(signal) ** 2) / 2.0)
            if snr_db is not None:
                sigma = rms / 10 ** (snr_db / 20.0)
                signal = signal + sigma * (rng.standard_normal(signal.size) + 1j * rng.standard_normal(signal.size))
            scaled = signal * (level / rms)
            self.samples[:, 2 * antenna] = np.clip(np.round(scaled.real), -128, 127)
            self.samples[:, 2 * antenna + 1] = np.clip(np.round(scaled.imag), -128, 127)

    def index(self, chip):
        return (self.chip_index + chip) % HALF_SLOT

    def modulate(self, rng):
        """Unscrambled chips: 16-ary Walsh QPSK data, 128-ary Walsh BPSK MAC and the pilot."""
        chips = np.zeros(self.chips, dtype=complex)
        self.data = {}
        self.mac = {}
        for chip in range(self.chips):
            absolute = self.chip_index + chip
            slot, index = divmod(absolute, HALF_SLOT)
            if is_data_chip(index):
                start = chip - index % 16
                if start not in self.data:
                    self.data[start] = DATA_AMPLITUDE * (rng.choice([-1, 1], 16) + 1j * rng.choice([-1, 1], 16))
                chips[chip] = self.data[start] @ WALSH16[:, index % 16]
            elif PILOT_FIRST <= index < PILOT_FIRST + PILOT_CHIPS:
                chips[chip] = PILOT_AMPLITUDE
            else:
                if slot not in self.mac:
                    self.mac[slot] = rng.choice([-1, 1], len(self.mac_indices))
                position = index - MAC_FIRST if index < PILOT_FIRST else index - MAC_SECOND + MAC_HALF
                amplitude = PILOT_AMPLITUDE / np.sqrt(max(len(self.mac_indices), 1))
                for sign, mac_index in zip(self.mac[slot], self.mac_indices):
                    value = sign * amplitude * mac_cover(mac_index)[position]
                    chips[chip] += value if mac_index % 2 == 0 else 1j * value
        return chips

    def receive(self, scrambled, antenna_paths):
        upsampled = np.zeros(2 * self.chips, dtype=complex)
        upsampled[0::2] = scrambled
        longest = max(delay for delay, _ in antenna_paths)
        offsets = np.arange(-2 * PULSE_SPAN, 2 * (PULSE_SPAN + int(np.ceil(longest))) + 1)
        kernel = np.zeros(offsets.size, dtype=complex)
        for delay, gain in antenna_paths:
            kernel += gain * raised_cosine(offsets / 2.0 - delay)
        full = np.convolve(upsampled, kernel)
        return full[2 * PULSE_SPAN:2 * PULSE_SPAN + 2 * self.chips].copy()

    def word(self, half):
        return pack_sample(self.samples[half])

    def pn_registers(self, chip):
        """PN_I and PN_Q values that load the generators for global chip `chip`."""
        return int(self.pn_states[chip, 0]), int(self.pn_states[chip, 1])
