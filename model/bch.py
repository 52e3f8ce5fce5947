"""BCH (14400, 14232) encoder and decoder"""

from dataclasses import dataclass

import numpy as np

from model.code import (
    BCH_BITS, BCH_GENERATOR, BCH_INFO_BITS, BCH_PARITY_BITS, BCH_T, GF_EXP, GF_LOG, GF_ORDER,
    gf_inverse, gf_multiply,
)

SYNDROMES = 2 * BCH_T


def encode(info):
    """Systematic BCH codeword (14400 bits) of 14232 information bits."""
    info = np.asarray(info, dtype=np.uint8)
    if info.shape != (BCH_INFO_BITS,):
        raise ValueError("BCH information must be 14232 bits")

    # divide m(x) x^168 by g(x); position 0 is the highest power
    message = int("".join("1" if bit else "0" for bit in info), 2)
    remainder = message << BCH_PARITY_BITS
    for degree in range(remainder.bit_length() - 1, BCH_PARITY_BITS - 1, -1):
        if remainder >> degree & 1:
            remainder ^= BCH_GENERATOR << (degree - BCH_PARITY_BITS)

    parity = [(remainder >> (BCH_PARITY_BITS - 1 - i)) & 1 for i in range(BCH_PARITY_BITS)]
    return np.concatenate([info, np.array(parity, dtype=np.uint8)])


def transmitted_positions(info_bits):
    """BCH positions sent for K information bits: 0..K-1 and the 168 parity positions."""
    return np.concatenate([np.arange(info_bits), np.arange(BCH_INFO_BITS, BCH_BITS)])


def syndromes(word):
    """S_1..S_24 of a 14400-bit word; position p carries the coefficient of x^(14399 - p)."""
    word = np.asarray(word, dtype=np.uint8)
    if word.shape != (BCH_BITS,):
        raise ValueError("BCH word must be 14400 bits")
    powers = BCH_BITS - 1 - np.flatnonzero(word)
    values = []
    for j in range(1, SYNDROMES + 1):
        terms = GF_EXP[(j * powers) % GF_ORDER]
        values.append(int(np.bitwise_xor.reduce(terms)) if len(terms) else 0)
    return values


def berlekamp_massey(syndrome_values):
    """Error locator Lambda (coefficients, lowest first) and its register length L."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step, syndrome_value in enumerate(syndrome_values):
        discrepancy = syndrome_value
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_multiply(locator[i], syndrome_values[step - i])
        if discrepancy == 0:
            shift += 1
            continue

        # update the locator by the scaled previous one
        scale = gf_multiply(discrepancy, gf_inverse(previous_discrepancy))
        candidate = locator + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            candidate[i + shift] ^= gf_multiply(scale, coefficient)
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate

    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def chien(locator, positions):
    """Positions p among the given ones with Lambda(alpha^-(14399 - p)) = 0."""
    positions = np.asarray(positions)
    powers = (BCH_BITS - 1 - positions) % GF_ORDER
    total = np.zeros(len(positions), dtype=np.int64)
    for i, coefficient in enumerate(locator):
        if coefficient:
            total ^= GF_EXP[(GF_LOG[coefficient] + (GF_ORDER - i) * powers) % GF_ORDER]
    return positions[total == 0]


@dataclass
class Result:
    word: np.ndarray
    corrected: int
    failed: bool
    error_positions: np.ndarray
    locator_length: int
    syndromes: list


def decode(word, info_bits):
    """Decode 14400 hard decisions of a codeword with K = info_bits."""
    word = np.asarray(word, dtype=np.uint8)
    values = syndromes(word)
    if not any(values):
        return Result(word.copy(), 0, False, np.zeros(0, dtype=np.int64), 0, values)

    # locate and test the roots
    locator, length = berlekamp_massey(values)
    roots = chien(locator, transmitted_positions(info_bits))
    if length > BCH_T or len(roots) != length:
        return Result(word.copy(), 0, True, roots, length, values)

    corrected = word.copy()
    corrected[roots] ^= 1
    return Result(corrected, length, False, roots, length, values)
