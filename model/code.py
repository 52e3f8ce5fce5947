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
LANES = 45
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

# Circulants (column block, shift) of each layer, DOCSIS 3.1 long codeword (16200, 14400),
# from the DOCSIS 3.1 Physical Layer Specification, LDPC section.
# Row r of a layer meets bit (r + shift) mod 360 of the column block.
BASE_MATRIX = (
    # layer 0
    (
        (0, 93), (1, 271), (3, 83), (4, 26), (5, 208), (6, 245), (7, 200), (9, 175), (10, 331),
        (11, 17), (12, 86), (14, 337), (16, 238), (17, 81), (19, 307), (21, 165), (23, 47),
        (24, 76), (25, 73), (26, 150), (27, 349), (28, 139), (29, 331), (30, 118), (31, 345),
        (32, 27), (33, 294), (35, 145), (36, 279), (37, 97), (38, 106), (39, 160), (40, 143),
    ),
    # layer 1
    (
        (0, 274), (1, 115), (2, 329), (3, 338), (4, 124), (6, 293), (8, 69), (9, 64), (10, 342),
        (12, 88), (13, 139), (15, 137), (16, 212), (18, 157), (19, 195), (20, 357), (21, 81),
        (22, 194), (23, 1), (24, 159), (25, 56), (26, 72), (27, 126), (28, 277), (29, 156),
        (30, 32), (31, 111), (32, 175), (34, 306), (35, 224), (37, 206), (39, 29), (40, 106),
        (41, 334),
    ),
    # layer 2
    (
        (0, 134), (1, 355), (2, 175), (3, 24), (4, 253), (5, 242), (7, 187), (8, 94), (9, 26),
        (10, 87), (11, 302), (13, 191), (14, 323), (15, 22), (17, 245), (18, 294), (19, 240),
        (20, 84), (21, 76), (22, 342), (23, 345), (24, 174), (25, 269), (26, 329), (28, 214),
        (33, 218), (34, 104), (35, 40), (36, 197), (37, 73), (38, 229), (39, 63), (41, 270),
        (42, 72),
    ),
    # layer 3
    (
        (2, 184), (3, 70), (4, 247), (5, 14), (6, 22), (7, 7), (8, 285), (9, 54), (11, 352),
        (12, 26), (13, 108), (14, 10), (15, 298), (16, 123), (17, 139), (18, 117), (20, 336),
        (21, 49), (22, 202), (23, 359), (24, 342), (26, 224), (27, 106), (29, 273), (30, 177),
        (31, 245), (32, 98), (33, 355), (34, 178), (35, 176), (36, 147), (38, 280), (42, 221),
        (43, 208),
    ),
    # layer 4
    (
        (0, 253), (1, 273), (2, 90), (5, 151), (6, 311), (7, 320), (8, 339), (10, 295), (11, 148),
        (12, 48), (13, 91), (14, 62), (15, 100), (16, 232), (17, 146), (18, 200), (19, 135),
        (20, 12), (22, 179), (25, 232), (27, 21), (28, 331), (29, 313), (30, 349), (31, 34),
        (32, 97), (33, 187), (34, 38), (36, 235), (37, 52), (38, 170), (39, 58), (43, 257), (44, 0),
    ),
)


def check_base_matrix(matrix=BASE_MATRIX):
    """Raise ValueError unless the table has the shape of the long codeword's base matrix."""
    if len(matrix) != LAYERS:
        raise ValueError(f"{len(matrix)} layers, expected {LAYERS}")

    # count circulants per layer and per column
    degree = [0] * BLOCKS
    for layer, circulants in enumerate(matrix):
        expected = 33 if layer == 0 else 34
        if len(circulants) != expected:
            raise ValueError(f"layer {layer} has {len(circulants)} circulants, expected {expected}")
        columns = [column for column, shift in circulants]
        if len(set(columns)) != len(columns):
            raise ValueError(f"layer {layer} uses a column block twice")
        for column, shift in circulants:
            if not (0 <= column < BLOCKS and 0 <= shift < CIRCULANT):
                raise ValueError(f"layer {layer} circulant ({column}, {shift}) out of range")
            degree[column] += 1

    # check the column degrees
    for column in range(BLOCKS):
        expected = 4 if column < INFO_BLOCKS else 1 if column == BLOCKS - 1 else 2
        if degree[column] != expected:
            raise ValueError(f"column block {column} has degree {degree[column]}, expected {expected}")

    if sum(len(circulants) for circulants in matrix) != 169:
        raise ValueError("circulant count is not 169")


def edge_positions(matrix=BASE_MATRIX):
    """Per layer, an array [row, edge] of the codeword positions that check row meets."""
    rows = np.arange(CIRCULANT)
    tables = []
    for circulants in matrix:
        columns = [column * CIRCULANT + (rows + shift) % CIRCULANT for column, shift in circulants]
        tables.append(np.stack(columns, axis=1))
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
