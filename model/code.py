"""LDPC base matrix and BCH field"""

import numpy as np

# LDPC code sizes
CIRCULANT = 360
BLOCKS = 45
INFO_BLOCKS = 40
LAYERS = 5
CODEWORD_BITS = BLOCKS * CIRCULANT
LDPC_INFO_BITS = INFO_BLOCKS * CIRCULANT
ITERATIONS = 5

# Decoder storage
LANES = 36
WORDS = CIRCULANT // LANES

# BCH code sizes
BCH_BITS = LDPC_INFO_BITS
BCH_INFO_BITS = 14232
BCH_PARITY_BITS = BCH_BITS - BCH_INFO_BITS
BCH_T = 12
PARITY_BITS_SENT = CODEWORD_BITS - BCH_INFO_BITS

# Number formats
LLR_MAX = 15
ABSENT_LLR = -16
APP_MAX = 63
MESSAGE_MAX = 15

# Parity-bit accumulator addresses of the rate 8/9 short codeword (16200, 14400), one row for
# each group of 360 information bits, from the DOCSIS 3.1 Physical Layer Specification,
# downstream LDPC encoder (the code of the DVB-C2 16K frame at rate 8/9). Information bit m of
# group g adds into parity accumulator (x + 5 m) mod 1800 for each address x of row g.
PARITY_ADDRESSES = (
    (0, 1558, 712, 805), (1, 1450, 873, 1337), (2, 1741, 1129, 1184), (3, 294, 806, 1566),
    (4, 482, 605, 923), (0, 926, 1578), (1, 777, 1374), (2, 608, 151), (3, 1195, 210),
    (4, 1484, 692), (0, 427, 488), (1, 828, 1124), (2, 874, 1366), (3, 1500, 835),
    (4, 1496, 502), (0, 1006, 1701), (1, 1155, 97), (2, 657, 1403), (3, 1453, 624),
    (4, 429, 1495), (0, 809, 385), (1, 367, 151), (2, 1323, 202), (3, 960, 318),
    (4, 1451, 1039), (0, 1098, 1722), (1, 1015, 1428), (2, 1261, 1564), (3, 544, 1190),
    (4, 1472, 1246), (0, 508, 630), (1, 421, 1704), (2, 284, 898), (3, 392, 577),
    (4, 1155, 556), (0, 631, 1000), (1, 732, 1368), (2, 1328, 329), (3, 1515, 506),
    (4, 1104, 1172),
)
PARITY_ROWS = BLOCKS - INFO_BLOCKS
CHECK_BITS = PARITY_ROWS * CIRCULANT


def decoder_position(bit):
    """Decoder position of codeword bit n (transmit order). Parity bit j goes to bit j // 5 of
    parity block 40 + j % 5, so that check rows 5 i + l form layer l."""
    bit = np.asarray(bit)
    parity = bit - LDPC_INFO_BITS
    permuted = LDPC_INFO_BITS + (parity % PARITY_ROWS) * CIRCULANT + parity // PARITY_ROWS
    return np.where(bit < LDPC_INFO_BITS, bit, permuted)


def _base_matrix():
    layers = [[] for _ in range(LAYERS)]
    for group, addresses in enumerate(PARITY_ADDRESSES):
        for address in addresses:
            layers[address % LAYERS].append((group, -(address // LAYERS) % CIRCULANT))

    # accumulator chain: row 5 i + l meets parity bits 5 i + l and 5 i + l - 1
    for layer in range(LAYERS):
        layers[layer].append((INFO_BLOCKS + layer, 0))
        if layer > 0:
            layers[layer].append((INFO_BLOCKS + layer - 1, 0))
        else:
            layers[layer].append((BLOCKS - 1, CIRCULANT - 1))
    return tuple(tuple(sorted(circulants)) for circulants in layers)


# Circulants (column block, shift) of each layer in decoder positions. Row r of a layer meets
# bit (r + shift) mod 360 of the column block. A column block can appear twice in one layer.
BASE_MATRIX = _base_matrix()

# The accumulator chain has no parity bit before the first, so row 0 of layer 0 does not meet
# bit 359 of block 44, although its circulant (44, 359) would connect them.
MISSING_EDGE = (0, (BLOCKS - 1, CIRCULANT - 1), 0)


def check_base_matrix(matrix=BASE_MATRIX):
    """Raise ValueError unless the table has the shape of the downstream code's base matrix."""
    if len(matrix) != LAYERS:
        raise ValueError(f"{len(matrix)} layers, expected {LAYERS}")

    # count circulants per layer and per column
    degree = [0] * BLOCKS
    for layer, circulants in enumerate(matrix):
        if len(circulants) != 27:
            raise ValueError(f"layer {layer} has {len(circulants)} circulants, expected 27")
        if len(set(circulants)) != len(circulants):
            raise ValueError(f"layer {layer} repeats a circulant")
        for column, shift in circulants:
            if not (0 <= column < BLOCKS and 0 <= shift < CIRCULANT):
                raise ValueError(f"layer {layer} circulant ({column}, {shift}) out of range")
            degree[column] += 1

    # check the column degrees
    for column in range(BLOCKS):
        expected = 4 if column < 5 else 3 if column < INFO_BLOCKS else 2
        if degree[column] != expected:
            raise ValueError(f"column block {column} has degree {degree[column]}, expected {expected}")

    if sum(len(circulants) for circulants in matrix) != 135:
        raise ValueError("circulant count is not 135")


def edge_positions(matrix=BASE_MATRIX):
    """Per layer, an array [row, edge] of the decoder positions that each check row meets,
    with -1 for the missing edge."""
    rows = np.arange(CIRCULANT)
    tables = []
    for layer, circulants in enumerate(matrix):
        columns = [column * CIRCULANT + (rows + shift) % CIRCULANT for column, shift in circulants]
        table = np.stack(columns, axis=1)
        if matrix is BASE_MATRIX and layer == MISSING_EDGE[0]:
            table[MISSING_EDGE[2], circulants.index(MISSING_EDGE[1])] = -1
        tables.append(table)
    return tables


# GF(2^14) with x^14 + x^5 + x^3 + x + 1, alpha = x
GF_BITS = 14
GF_ORDER = (1 << GF_BITS) - 1
GF_POLYNOMIAL = (1 << 14) | (1 << 5) | (1 << 3) | (1 << 1) | 1


def _field_tables():
    exp = np.zeros(2 * GF_ORDER, dtype=np.int64)
    log = np.full(GF_ORDER + 1, -1, dtype=np.int64)
    value = 1
    for power in range(GF_ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value >> GF_BITS:
            value ^= GF_POLYNOMIAL
    exp[GF_ORDER:] = exp[:GF_ORDER]
    if value != 1 or np.count_nonzero(log[1:] < 0):
        raise ValueError("field polynomial is not primitive")
    return exp, log


GF_EXP, GF_LOG = _field_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return int(GF_EXP[GF_LOG[a] + GF_LOG[b]])


def gf_inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^14)")
    return int(GF_EXP[(GF_ORDER - GF_LOG[a]) % GF_ORDER])


def minimal_polynomial(power):
    """Minimal polynomial of alpha^power over GF(2), as an int (bit i = coefficient of x^i)."""
    coset = []
    exponent = power % GF_ORDER
    while exponent not in coset:
        coset.append(exponent)
        exponent = 2 * exponent % GF_ORDER

    # multiply out (x + alpha^e) over the coset
    coefficients = [1]
    for exponent in coset:
        root = int(GF_EXP[exponent])
        product = [0] * (len(coefficients) + 1)
        for i, coefficient in enumerate(coefficients):
            product[i + 1] ^= coefficient
            product[i] ^= gf_multiply(coefficient, root)
        coefficients = product

    if any(coefficient > 1 for coefficient in coefficients):
        raise ValueError("minimal polynomial has coefficients outside GF(2)")
    return sum(coefficient << i for i, coefficient in enumerate(coefficients))


def gf2_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def _bch_generator():
    generator = 1
    for power in range(1, 2 * BCH_T, 2):
        generator = gf2_multiply(generator, minimal_polynomial(power))
    if generator.bit_length() - 1 != BCH_PARITY_BITS:
        raise ValueError("BCH generator degree is not 168")
    return generator


# BCH generator g(x), bit i = coefficient of x^i
BCH_GENERATOR = _bch_generator()
