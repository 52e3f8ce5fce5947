"""LDPC encoder and layered min-sum decoder"""

import numpy as np

from model.code import (
    ABSENT_LLR, APP_MAX, BASE_MATRIX, CIRCULANT, CODEWORD_BITS, INFO_BLOCKS, ITERATIONS,
    LDPC_INFO_BITS, MESSAGE_MAX, edge_positions,
)

EDGES = edge_positions()


def syndrome(codeword, matrix=BASE_MATRIX):
    """Parity of every check row, layer-major (1800 values)."""
    codeword = np.asarray(codeword, dtype=np.uint8)
    tables = EDGES if matrix is BASE_MATRIX else edge_positions(matrix)
    return np.concatenate([np.bitwise_xor.reduce(codeword[table], axis=1) for table in tables])


def encode(info):
    """Systematic codeword of 16200 bits from the 14400 bits of a BCH codeword."""
    info = np.asarray(info, dtype=np.uint8)
    if info.shape != (LDPC_INFO_BITS,):
        raise ValueError("LDPC information must be 14400 bits")
    codeword = np.zeros(CODEWORD_BITS, dtype=np.uint8)
    codeword[:LDPC_INFO_BITS] = info
    solved = set(range(INFO_BLOCKS))
    rows = np.arange(CIRCULANT)

    # solve one parity block per layer down the staircase
    for layer, circulants in enumerate(BASE_MATRIX):
        unknown = [(column, shift) for column, shift in circulants if column not in solved]
        if len(unknown) != 1:
            raise ValueError(f"layer {layer} does not add exactly one parity block")
        column, shift = unknown[0]
        known = [position for position, (c, s) in zip(EDGES[layer].T, circulants) if c in solved]
        parity = np.bitwise_xor.reduce(codeword[np.stack(known, axis=1)], axis=1)
        codeword[column * CIRCULANT + (rows + shift) % CIRCULANT] = parity
        solved.add(column)

    return codeword


def load(channel_llr):
    """APP values after the load: LLR sign-extended, absent bits at +63."""
    channel_llr = np.asarray(channel_llr, dtype=np.int64)
    if channel_llr.shape != (CODEWORD_BITS,):
        raise ValueError("channel LLRs must cover 16200 positions")
    if channel_llr.min() < ABSENT_LLR or channel_llr.max() > -ABSENT_LLR - 1:
        raise ValueError("channel LLR outside 5 bits")
    return np.where(channel_llr == ABSENT_LLR, APP_MAX, channel_llr)


def update_layer(app, messages, layer):
    """One layer of offset min-sum on all 360 rows at once; updates app and messages in place."""
    positions = EDGES[layer]
    q = app[positions] - messages[layer]
    if np.abs(q).max() > 77:
        raise AssertionError("Q outside -77..77")

    # find both minima and the sign product
    magnitude = np.minimum(np.abs(q), MESSAGE_MAX)
    negative = q < 0
    smallest_edge = np.argmin(magnitude, axis=1)
    rows = np.arange(positions.shape[0])
    minimum1 = magnitude[rows, smallest_edge]
    masked = magnitude.copy()
    masked[rows, smallest_edge] = MESSAGE_MAX + 1
    minimum2 = masked.min(axis=1)
    parity = np.bitwise_xor.reduce(negative, axis=1)

    # form the new messages with one LSB of offset
    edge = np.arange(positions.shape[1])
    chosen = np.where(edge[None, :] == smallest_edge[:, None], minimum2[:, None], minimum1[:, None])
    new_magnitude = np.maximum(chosen - 1, 0)
    new_negative = parity[:, None] ^ negative
    new_messages = np.where(new_negative, -new_magnitude, new_magnitude)

    app[positions] = np.clip(q + new_messages, -APP_MAX, APP_MAX)
    messages[layer] = new_messages


def decode(channel_llr, iterations=ITERATIONS, snapshots=None):
    """Final APP of all 16200 positions. With a list for snapshots, a copy of the APP is
    appended after every layer (iteration-major)."""
    app = load(channel_llr)
    messages = [np.zeros(table.shape, dtype=np.int64) for table in EDGES]
    for iteration in range(iterations):
        for layer in range(len(EDGES)):
            update_layer(app, messages, layer)
            if snapshots is not None:
                snapshots.append(app.copy())
    return app


def hard_decisions(app):
    return (np.asarray(app) < 0).astype(np.uint8)
