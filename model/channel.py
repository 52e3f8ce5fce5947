"""Modulator and noise for test streams"""

import numpy as np

from model.code import PARITY_BITS_SENT
from model.demapper import SAMPLE_BITS, SUBCARRIERS, Subcarrier, axis_split, bits_per_subcarrier

SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1


def unit(bits):
    return 1 << (SAMPLE_BITS - 1 - bits)


def _axis_levels(bits):
    """Amplitude of every bit pattern (first bit most significant). Level k, counted from the most
    negative, carries the complement of the reflected binary code of k, so the first bit is 0
    for a positive amplitude and each later bit is 0 on the inner half of the fold before it."""
    levels = {}
    for k in range(1 << bits):
        label = ~(k ^ (k >> 1)) & ((1 << bits) - 1)
        pattern = tuple(label >> (bits - 1 - j) & 1 for j in range(bits))
        levels[pattern] = (2 * k + 1 - (1 << bits)) * unit(bits)
    return levels


AXIS_LEVELS = {bits: _axis_levels(bits) for bits in range(1, 7)}


def reliability_for(sigma):
    """Reliability that matches the LLR scale to a noise deviation (in sample units)."""
    return int(np.clip(round(2 ** 17 / sigma ** 2), 1, 255))


def modulate(bits, code):
    """Ideal (I, Q) of one subcarrier carrying the given bits."""
    i_bits, q_bits = axis_split(bits_per_subcarrier(code))
    if len(bits) != i_bits + q_bits:
        raise ValueError("bit count does not match the loading")
    i = AXIS_LEVELS[i_bits][tuple(bits[:i_bits])] if i_bits else 0
    q = AXIS_LEVELS[q_bits][tuple(bits[i_bits:])] if q_bits else 0
    return i, q


def clip_sample(value):
    return int(np.clip(np.round(value), -SAMPLE_MAX - 1, SAMPLE_MAX))


class Transmitter:
    """Builds a subcarrier stream from codewords, a profile table and a seeded noise source."""

    def __init__(self, profiles, seed, first_index=0):
        self.profiles = np.asarray(profiles)
        self.rng = np.random.default_rng(seed)
        self.index = first_index
        self.subcarriers = []

    def _next_code(self, profile):
        return int(self.profiles[profile, self.index])

    def _emit(self, i, q, reliability, profile, start=False, info_bits=0):
        self.subcarriers.append(Subcarrier(i, q, reliability, profile, self.index, start, info_bits))
        self.index = (self.index + 1) % SUBCARRIERS

    def _noisy(self, bits, code, noise, spread, reliability):
        i, q = modulate(bits, code)
        if noise == 0:
            return i, q, reliability
        i_bits = axis_split(bits_per_subcarrier(code))[0]
        sigma = noise * unit(i_bits) * float(np.exp(self.rng.normal(0, spread)))
        i += self.rng.normal(0, sigma)
        q += self.rng.normal(0, sigma)
        if reliability is None:
            reliability = reliability_for(sigma)
        return clip_sample(i), clip_sample(q), reliability

    def idle(self, count, profile):
        """Subcarriers that belong to no codeword, with random samples."""
        for _ in range(count):
            i, q = self.rng.integers(-SAMPLE_MAX - 1, SAMPLE_MAX + 1, 2)
            self._emit(int(i), int(q), int(self.rng.integers(0, 256)), profile)

    def skip_empty(self, profile):
        """Send the zero-bit subcarriers that precede the next one carrying bits."""
        while bits_per_subcarrier(self._next_code(profile)) == 0:
            self.idle(1, profile)

    def send(self, transmit_bits, info_field, profile, noise, spread=0.2, reliability=None,
             flips=(), missing=0):
        """Send one codeword and return the stream number of its first subcarrier.
        The noise deviation is given in level units of the I axis. Transmit indices in flips
        are sent inverted, and the last 'missing' bits are never sent."""
        transmit_bits = np.array(transmit_bits, dtype=np.uint8)
        transmit_bits[list(flips)] ^= 1
        if noise == 0 and reliability is None:
            raise ValueError("a noise-free codeword needs a reliability")
        self.skip_empty(profile)
        first = len(self.subcarriers)
        sent = len(transmit_bits) - missing

        # fill subcarriers, padding the last one with random bits
        position = 0
        while position < sent:
            code = self._next_code(profile)
            count = bits_per_subcarrier(code)
            if count == 0:
                self.idle(1, profile)
                continue
            bits = list(transmit_bits[position:position + count])
            if position + count > sent:
                bits = bits[:sent - position]
                bits += list(self.rng.integers(0, 2, count - len(bits)))
            i, q, weight = self._noisy(bits, code, noise, spread, reliability)
            self._emit(i, q, weight, profile, position == 0, info_field if position == 0 else 0)
            position += count

        return first


def transmit_order(codeword, info_bits):
    """Bits of a codeword in transmit order for K = info_bits."""
    codeword = np.asarray(codeword)
    return np.concatenate([codeword[:info_bits], codeword[-PARITY_BITS_SENT:]])
