"""Demapper and codeword framing"""

import functools
from dataclasses import dataclass, field

import numpy as np

from model.code import (
    ABSENT_LLR, BCH_INFO_BITS, CODEWORD_BITS, LLR_MAX, PARITY_BITS_SENT,
)

PROFILES = 4
SUBCARRIERS = 8192
PROFILE_WORDS = PROFILES * SUBCARRIERS // 64
SAMPLE_BITS = 12


def bits_per_subcarrier(code):
    """Bits carried for a loading code; reserved codes carry none."""
    return code if 4 <= code <= 12 else 0


def axis_split(bits):
    """Bits on I and on Q."""
    return (bits + 1) // 2, bits // 2


def axis_metrics(sample, bits):
    """Max-log metrics L_0..L_(m-1) of one axis, positive for bit 0."""
    return list(_max_log(int(sample), bits))


@functools.cache
def _max_log(sample, bits):
    """Search the axis's levels: for each bit, the squared distance to the nearest level with the
    bit set less that to the nearest with it clear, in units of 4 u (so L_0 = y next to zero)."""
    # Import the modulator here, because it imports this module for the sample format.
    from model.channel import AXIS_LEVELS

    if bits == 0:
        return ()
    unit = 1 << (SAMPLE_BITS - 1 - bits)
    metrics = []
    for j in range(bits):
        nearest = {value: min((sample - amplitude) ** 2 for pattern, amplitude in AXIS_LEVELS[bits].items()
                              if pattern[j] == value)
                   for value in (0, 1)}
        metric, remainder = divmod(nearest[1] - nearest[0], 4 * unit)
        if remainder:
            raise ValueError(f"distance difference at {sample} is not a multiple of 4 u")
        metrics.append(metric)
    return tuple(metrics)


def folded_metrics(sample, bits):
    """The same metrics in the demapper's integer form: (z_j, i_j, L_j) for each bit, with z_j
    the fold chain and i_j the index of the level pair nearest to it, clipped at the outermost."""
    unit = 1 << (SAMPLE_BITS - 1 - bits)
    steps = []
    fold = int(sample)
    for j in range(bits):
        if j:
            fold = (1 << (SAMPLE_BITS - 1 - j)) - abs(fold)
        index = min(abs(fold) >> (SAMPLE_BITS - bits), (1 << (bits - 1 - j)) - 1)
        magnitude = (index + 1) * (abs(fold) - index * unit)
        steps.append((fold, index, -magnitude if fold < 0 else magnitude))
    return steps


def scale(metric, reliability, bits):
    """LLR of one metric: product, round half away from zero, saturate to +-15."""
    product = metric * reliability
    shift = 5 + bits
    magnitude = (abs(product) + (1 << (shift - 1))) >> shift
    magnitude = min(magnitude, LLR_MAX)
    return -magnitude if product < 0 else magnitude


def demap(i, q, reliability, code):
    """LLRs of one subcarrier: the bits of I, then the bits of Q."""
    i_bits, q_bits = axis_split(bits_per_subcarrier(code))
    llrs = [scale(metric, reliability, i_bits) for metric in axis_metrics(i, i_bits)]
    llrs += [scale(metric, reliability, q_bits) for metric in axis_metrics(q, q_bits)]
    return llrs


def profile_words(profiles):
    """512 profile memory words (ints of 256 bits) from a [4, 8192] array of loading codes."""
    profiles = np.asarray(profiles)
    if profiles.shape != (PROFILES, SUBCARRIERS) or profiles.min() < 0 or profiles.max() > 15:
        raise ValueError("profiles must be a [4, 8192] array of 4-bit codes")
    words = []
    for address in range(PROFILE_WORDS):
        codes = profiles[address // 128, (address % 128) * 64:(address % 128 + 1) * 64]
        words.append(sum(int(code) << (4 * slot) for slot, code in enumerate(codes)))
    return words


def profile_lookup(words, profile, index):
    """Loading code of a subcarrier, read from the profile memory words."""
    address = profile * 128 + (index >> 6)
    return (words[address] >> (4 * (index & 63))) & 15


@dataclass
class Subcarrier:
    i: int
    q: int
    reliability: int
    profile: int
    index: int
    start: bool = False
    info_bits: int = 0


@dataclass
class Received:
    info_bits: int
    first_subcarrier: int
    subcarriers: int = 0
    llr: np.ndarray = field(default=None)
    bits_received: int = 0


def effective_info_bits(field_value):
    return BCH_INFO_BITS if field_value == 0 or field_value > BCH_INFO_BITS else field_value


def position_of(transmit_index, info_bits):
    """Codeword position of transmit index t."""
    return transmit_index if transmit_index < info_bits else transmit_index + BCH_INFO_BITS - info_bits


def frame(subcarriers, words):
    """Codewords received from a subcarrier stream: channel LLRs of all 16200 positions.
    A codeword still short of its bits at the end of the stream is not returned."""
    codewords = []
    current = None

    for number, subcarrier in enumerate(subcarriers):
        # start a codeword, closing the previous one with LLR 0 for missing bits
        if subcarrier.start:
            if current is not None:
                codewords.append(current)
            info_bits = effective_info_bits(subcarrier.info_bits)
            llr = np.zeros(CODEWORD_BITS, dtype=np.int64)
            llr[info_bits:BCH_INFO_BITS] = ABSENT_LLR
            current = Received(info_bits, number, llr=llr)
        if current is None:
            continue
        current.subcarriers += 1

        # place the bits, dropping those past the last transmitted position
        code = profile_lookup(words, subcarrier.profile, subcarrier.index)
        sent = current.info_bits + PARITY_BITS_SENT
        for value in demap(subcarrier.i, subcarrier.q, subcarrier.reliability, code):
            if current.bits_received < sent:
                current.llr[position_of(current.bits_received, current.info_bits)] = value
                current.bits_received += 1

    if current is not None and current.bits_received == current.info_bits + PARITY_BITS_SENT:
        codewords.append(current)
    return codewords
