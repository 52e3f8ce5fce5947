"""Receive chain from subcarriers to MAC beats"""

from dataclasses import dataclass

import numpy as np

from model import bch, ldpc
from model.code import BCH_BITS
from model.demapper import Received, frame

BEAT_BITS = 64


def beats(word, info_bits, corrected, failed):
    """MAC beats of a codeword as 72-bit values: data 63:0, corrected 68:65, failed 69,
    last 70, first 71."""
    values = []
    count = -(-info_bits // BEAT_BITS)
    for beat in range(count):
        chunk = word[beat * BEAT_BITS:min((beat + 1) * BEAT_BITS, info_bits)]
        data = sum(int(bit) << i for i, bit in enumerate(chunk))
        last = beat == count - 1
        status = (corrected << 65 | int(failed) << 69) if last else 0
        values.append(data | status | int(last) << 70 | int(beat == 0) << 71)
    return values


@dataclass
class Decoded:
    received: Received
    app: np.ndarray
    hard: np.ndarray
    result: bch.Result
    beats: list
    snapshots: list


def decode_codeword(received, keep_snapshots=False):
    snapshots = [] if keep_snapshots else None
    app = ldpc.decode(received.llr, snapshots=snapshots)
    hard = ldpc.hard_decisions(app)[:BCH_BITS]
    result = bch.decode(hard, received.info_bits)
    mac = beats(result.word, received.info_bits, result.corrected, result.failed)
    return Decoded(received, app, hard, result, mac, snapshots)


def receive(subcarriers, words, keep_snapshots=False):
    """Decode every codeword of a subcarrier stream."""
    return [decode_codeword(received, keep_snapshots) for received in frame(subcarriers, words)]
