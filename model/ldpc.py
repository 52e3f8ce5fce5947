"""LDPC encoder and layered min-sum decoder"""

import numpy as np

from model.code import (
    ABSENT_LLR, APP_MAX, BASE_MATRIX, CHECK_BITS, CIRCULANT, CODEWORD_BITS, ITERATIONS, LANES,
    LDPC_INFO_BITS, MESSAGE_MAX, PARITY_ADDRESSES, PARITY_ROWS, WORDS, decoder_position,
    edge_positions,
)

EDGES = edge_positions()

# APP code of an absent bit of a shortened codeword, outside the saturated range
ABSENT_APP = -APP_MAX - 1

DECODER_ORDER = decoder_position(np.arange(CODEWORD_BITS))


def to_decoder(values):
    """Values in transmit order rearranged into decoder positions."""
    values = np.asarray(values)
    result = np.empty_like(values)
    result[DECODER_ORDER] = values
    return result


def to_transmit(values):
    """Values in decoder positions rearranged into transmit order."""
    return np.asarray(values)[DECODER_ORDER]


def syndrome(codeword, matrix=BASE_MATRIX):
    """Parity of every check row of a transmit-order codeword, layer-major (1800 values)."""
    permuted = np.append(to_decoder(np.asarray(codeword, dtype=np.uint8)), 0)
    tables = EDGES if matrix is BASE_MATRIX else edge_positions(matrix)
    return np.concatenate([np.bitwise_xor.reduce(permuted[table], axis=1) for table in tables])


def encode(info):
    """Systematic codeword of 16200 bits in transmit order from the 14400 bits of a BCH codeword."""
    info = np.asarray(info, dtype=np.uint8)
    if info.shape != (LDPC_INFO_BITS,):
        raise ValueError("LDPC information must be 14400 bits")

    # add each information bit into its accumulators, then run the accumulator chain
    accumulator = np.zeros(CHECK_BITS, dtype=np.uint8)
    offsets = PARITY_ROWS * np.arange(CIRCULANT)
    for group, addresses in enumerate(PARITY_ADDRESSES):
        bits = info[group * CIRCULANT:(group + 1) * CIRCULANT]
        for address in addresses:
            np.bitwise_xor.at(accumulator, (address + offsets) % CHECK_BITS, bits)
    return np.concatenate([info, np.bitwise_xor.accumulate(accumulator)])


def load(channel_llr):
    """APP values in decoder positions after the load: LLR sign-extended, absent bits at -64."""
    channel_llr = np.asarray(channel_llr, dtype=np.int64)
    if channel_llr.shape != (CODEWORD_BITS,):
        raise ValueError("channel LLRs must cover 16200 positions")
    if channel_llr.min() < ABSENT_LLR or channel_llr.max() > -ABSENT_LLR - 1:
        raise ValueError("channel LLR outside 5 bits")
    return to_decoder(np.where(channel_llr == ABSENT_LLR, ABSENT_APP, channel_llr))


def update_row_group(app, messages, layer, row_group):
    """Offset min-sum on the LANES rows of one row group; updates app and messages in place.
    An absent bit and the missing edge enter as +15 and keep their APP value."""
    rows = row_group + WORDS * np.arange(LANES)
    positions = EDGES[layer][rows]
    edge_present = positions >= 0
    values = app[np.where(edge_present, positions, 0)]
    neutral = ~edge_present | (values == ABSENT_APP)
    old_messages = messages[layer][rows]
    q = values - old_messages
    if np.abs(q[~neutral]).max() > APP_MAX + MESSAGE_MAX - 1:
        raise AssertionError("Q outside -77..77")

    # find both minima and the sign product
    magnitude = np.where(neutral, MESSAGE_MAX, np.minimum(np.abs(q), MESSAGE_MAX))
    negative = (q < 0) & ~neutral
    smallest_edge = np.argmin(magnitude, axis=1)
    lanes = np.arange(LANES)
    minimum1 = magnitude[lanes, smallest_edge]
    masked = magnitude.copy()
    masked[lanes, smallest_edge] = MESSAGE_MAX + 1
    minimum2 = masked.min(axis=1)
    parity = np.bitwise_xor.reduce(negative, axis=1)

    # form the new messages with one LSB of offset
    edge = np.arange(positions.shape[1])
    chosen = np.where(edge[None, :] == smallest_edge[:, None], minimum2[:, None], minimum1[:, None])
    new_magnitude = np.maximum(chosen - 1, 0)
    new_negative = parity[:, None] ^ negative
    new_messages = np.where(new_negative, -new_magnitude, new_magnitude)

    # add every edge's change once, so that a bit met twice in the row group gets both, then saturate
    live = ~neutral
    change = np.zeros(app.shape, dtype=np.int64)
    np.add.at(change, positions[live], (new_messages - old_messages)[live])
    touched = np.unique(positions[live])
    app[touched] = np.clip(app[touched] + change[touched], -APP_MAX, APP_MAX)
    messages[layer][rows] = new_messages


def decode(channel_llr, iterations=ITERATIONS, snapshots=None):
    """Final APP of all 16200 decoder positions. Row groups run in order inside each layer.
    With a list for snapshots, a copy of the APP is appended after every layer (iteration-major)."""
    return decode_app(load(channel_llr), iterations, snapshots)


def decode_app(app, iterations=ITERATIONS, snapshots=None):
    """Decode from APP values already in decoder positions; app is updated in place."""
    messages = [np.zeros(table.shape, dtype=np.int64) for table in EDGES]
    for iteration in range(iterations):
        for layer in range(len(EDGES)):
            for row_group in range(WORDS):
                update_row_group(app, messages, layer, row_group)
            if snapshots is not None:
                snapshots.append(app.copy())
    return app


def hard_decisions(app):
    """Hard decisions in transmit order from APP values in decoder positions; absent bits are 0."""
    app = np.asarray(app)
    return to_transmit(((app < 0) & (app != ABSENT_APP)).astype(np.uint8))
