#!/usr/bin/env python3
"""Model self-test"""

import importlib.util
import sys
import time
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import bch, channel, code, demapper, ldpc, receiver  # noqa: E402

spec = importlib.util.spec_from_file_location("make_cases", ROOT / "tools" / "make_cases.py")
make_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(make_cases)


def expect_failure(function, *arguments, error=(ValueError, AssertionError)):
    try:
        function(*arguments)
    except error:
        return
    raise AssertionError(f"{function.__name__} accepted a bad input")


def random_codeword(rng, info_bits=code.BCH_INFO_BITS):
    return make_cases.random_codeword(rng, info_bits)


def test_base_matrix():
    code.check_base_matrix()
    assert sum(len(layer) for layer in code.BASE_MATRIX) == 135

    # corrupt the table three ways
    dropped = (code.BASE_MATRIX[0][1:],) + code.BASE_MATRIX[1:]
    expect_failure(code.check_base_matrix, dropped)
    doubled = (code.BASE_MATRIX[0][:-1] + (code.BASE_MATRIX[0][0],),) + code.BASE_MATRIX[1:]
    expect_failure(code.check_base_matrix, doubled)
    moved = ((((2, 0),) + code.BASE_MATRIX[0][1:]),) + code.BASE_MATRIX[1:]
    expect_failure(code.check_base_matrix, moved)

    # check the quasi-cyclic form against the accumulator table, bit by bit
    rows = {}
    for group, addresses in enumerate(code.PARITY_ADDRESSES):
        for m in range(code.CIRCULANT):
            for address in addresses:
                rows.setdefault((address + 5 * m) % code.CHECK_BITS, set()).add(group * code.CIRCULANT + m)
    for j in range(code.CHECK_BITS):
        rows.setdefault(j, set()).add(code.LDPC_INFO_BITS + j)
        if j:
            rows[j].add(code.LDPC_INFO_BITS + j - 1)
    transmit_of = np.argsort(ldpc.DECODER_ORDER)
    for layer, table in enumerate(ldpc.EDGES):
        for row in range(code.CIRCULANT):
            bits = set(int(b) for b in transmit_of[table[row][table[row] >= 0]])
            assert bits == rows[5 * row + layer], (layer, row)
    assert code.decoder_position(code.LDPC_INFO_BITS + 7) == code.LDPC_INFO_BITS + 2 * 360 + 1


def test_field_and_generator():
    assert code.GF_EXP[code.GF_ORDER] == 1 and code.GF_EXP[14] == 0b101011
    assert code.gf_multiply(code.gf_inverse(12345), 12345) == 1

    # compare with the DVB-S2 short-frame BCH table (g1 to g4)
    expected = {1: [0, 1, 3, 5, 14], 3: [0, 6, 8, 11, 14], 5: [0, 1, 2, 6, 9, 10, 14],
                7: [0, 4, 7, 8, 10, 12, 14]}
    for power, exponents in expected.items():
        assert code.minimal_polynomial(power) == sum(1 << e for e in exponents), power
    assert code.BCH_GENERATOR.bit_length() == 169


def test_ldpc_encoder():
    rng = np.random.default_rng(11)
    for _ in range(3):
        codeword = ldpc.encode(rng.integers(0, 2, code.LDPC_INFO_BITS))
        assert not ldpc.syndrome(codeword).any()

    # flip an information bit of a degree-3 column, then the last parity bit
    codeword[5000] ^= 1
    assert ldpc.syndrome(codeword).sum() == 3
    codeword[16199] ^= 1
    assert ldpc.syndrome(codeword).sum() == 4

    # parity bit j is the running sum of accumulators 0 to j
    single = np.zeros(code.LDPC_INFO_BITS, dtype=np.uint8)
    single[0] = 1
    parity = ldpc.encode(single)[code.LDPC_INFO_BITS:]
    assert list(np.flatnonzero(parity ^ np.concatenate([[0], parity[:-1]]))) == [0, 712, 805, 1558]


def test_bch_encoder():
    rng = np.random.default_rng(12)
    info = rng.integers(0, 2, code.BCH_INFO_BITS).astype(np.uint8)
    word = bch.encode(info)
    assert np.array_equal(word[:code.BCH_INFO_BITS], info)
    assert not any(bch.syndromes(word))

    # check divisibility by g(x) with plain integer arithmetic
    value = int("".join(str(bit) for bit in word), 2)
    while value.bit_length() > code.BCH_PARITY_BITS:
        value ^= code.BCH_GENERATOR << (value.bit_length() - 1 - code.BCH_PARITY_BITS)
    assert value == 0

    # encode the last message bit alone
    single = np.zeros(code.BCH_INFO_BITS, dtype=np.uint8)
    single[-1] = 1
    parity = bch.encode(single)[code.BCH_INFO_BITS:]
    low = code.BCH_GENERATOR ^ (1 << code.BCH_PARITY_BITS)
    assert [int(bit) for bit in parity] == [low >> (167 - i) & 1 for i in range(168)]

    word[100] ^= 1
    assert any(bch.syndromes(word))


def reference_row(app_values, messages):
    """Scalar form of the offset min-sum rule for one check row."""
    q = [a - r for a, r in zip(app_values, messages)]
    magnitudes = [min(abs(v), 15) for v in q]
    smallest = magnitudes.index(min(magnitudes))
    minimum1 = magnitudes[smallest]
    minimum2 = min(magnitudes[:smallest] + magnitudes[smallest + 1:])
    sign = 0
    for v in q:
        sign ^= int(v < 0)
    new_app, new_messages = [], []
    for edge, v in enumerate(q):
        magnitude = max((minimum2 if edge == smallest else minimum1) - 1, 0)
        message = -magnitude if sign ^ int(v < 0) else magnitude
        new_messages.append(message)
        new_app.append(max(-63, min(63, v + message)))
    return new_app, new_messages


def test_min_sum_rule():
    rng = np.random.default_rng(13)
    for layer in range(code.LAYERS):
        app = rng.integers(-63, 64, code.CODEWORD_BITS)
        messages = [rng.integers(-14, 15, table.shape) for table in ldpc.EDGES]
        before = app.copy()
        old = messages[layer].copy()
        row_group = int(rng.integers(code.WORDS))
        ldpc.update_row_group(app, messages, layer, row_group)
        rows = row_group + code.WORDS * np.arange(code.LANES)
        single = [p for p, n in zip(*np.unique(ldpc.EDGES[layer][rows], return_counts=True)) if n == 1 and p >= 0]
        for row in rng.choice(rows, 20, replace=False):
            if layer == 0 and row == 0:
                continue
            positions = ldpc.EDGES[layer][row]
            new_app, new_messages = reference_row(list(before[positions]), list(old[row]))
            assert list(messages[layer][row]) == new_messages
            for position, value in zip(positions, new_app):
                if position in single:
                    assert app[position] == value

    # work one row by hand: minima 3 and 3, two negative signs
    new_app, new_messages = reference_row([9, -3, 20, -3], [0, 0, 0, 0])
    assert new_messages == [2, -2, 2, -2] and new_app == [11, -5, 22, -5]


def test_load_and_absent():
    llr = np.zeros(code.CODEWORD_BITS, dtype=np.int64)
    llr[:4] = [-16, -15, 15, 0]
    assert list(ldpc.load(llr)[:4]) == [-64, -15, 15, 0]
    llr[0] = -17
    expect_failure(ldpc.load, llr)


def test_ldpc_round_trip():
    rng = np.random.default_rng(14)
    codeword = random_codeword(rng)
    clean = np.where(codeword == 0, 15, -15)
    assert np.array_equal(ldpc.hard_decisions(ldpc.decode(clean)), codeword)

    # decode noisy LLRs and time it
    noisy = np.clip(np.round(np.where(codeword == 0, 6, -6) + rng.normal(0, 2.3, codeword.size)), -15, 15)
    raw = np.count_nonzero((noisy < 0) != codeword)
    start = time.perf_counter()
    snapshots = []
    app = ldpc.decode(noisy.astype(np.int64), snapshots=snapshots)
    elapsed = time.perf_counter() - start
    print(f"  raw errors {raw}, left {np.count_nonzero(ldpc.hard_decisions(app) != codeword)}, "
          f"decode {elapsed * 1000:.1f} ms")
    assert raw > 50 and np.array_equal(ldpc.hard_decisions(app), codeword)
    assert len(snapshots) == 25 and np.array_equal(snapshots[-1], app)
    assert elapsed < 1.0


def test_absent_check():
    rng = np.random.default_rng(15)
    info_bits = 1000
    codeword = random_codeword(rng, info_bits)
    absent, wrong = make_cases.find_absent_checks(codeword, info_bits)
    llr = np.where(codeword == 0, 15, -15)
    llr[info_bits:code.BCH_INFO_BITS] = code.ABSENT_LLR
    llr[wrong] = -15

    # keep the absent bit at -64 after every layer, and read it as 0
    snapshots = []
    app = ldpc.decode(llr, snapshots=snapshots)
    assert all(snapshot[absent] == ldpc.ABSENT_APP for snapshot in snapshots)
    assert np.array_equal(ldpc.hard_decisions(app), codeword)
    print(f"  absent bit {absent}, wrong bits {wrong}")


def test_absent_saturation():
    # work the saturation case: +63 with four stored +14 messages, then four -14
    app = np.zeros(code.CODEWORD_BITS, dtype=np.int64)
    absent = 1000
    layer_rows = [(layer, np.flatnonzero((table == absent).any(axis=1))) for layer, table in enumerate(ldpc.EDGES)]
    layer_rows = [(layer, row) for layer, rows in layer_rows for row in rows]
    assert len(layer_rows) == 4
    for start in (63, ldpc.ABSENT_APP):
        app[:] = 20
        app[absent] = start
        messages = [np.zeros(table.shape, dtype=np.int64) for table in ldpc.EDGES]
        for layer, row in layer_rows:
            edges = ldpc.EDGES[layer][row]
            messages[layer][row, list(edges).index(absent)] = 14
            # hold one other bit of the row at -63, so that every message to the absent bit is negative
            # whatever the row groups before it do to that bit
            other = [p for p in edges if p >= 0 and p != absent][0]
            app[other] = -63
        seen = []
        for layer in sorted({layer for layer, _ in layer_rows}):
            for row_group in range(code.WORDS):
                ldpc.update_row_group(app, messages, layer, row_group)
            seen.append(int(app[absent]))
        print(f"  start {start}: absent bit after each of its layers {seen}")
        if start == 63:
            assert seen[:2] == [35, 7] and seen[-1] < 0, seen
        else:
            assert seen == [ldpc.ABSENT_APP] * 3, seen


def test_double_edge():
    # layer 0 meets every bit of block 35 twice in one row group (shifts 0 and 160)
    rng = np.random.default_rng(24)
    app = rng.integers(-40, 41, code.CODEWORD_BITS)
    messages = [rng.integers(-14, 15, table.shape) for table in ldpc.EDGES]
    before = app.copy()
    old = [m.copy() for m in messages]
    ldpc.update_row_group(app, messages, 0, 3)
    rows = 3 + code.WORDS * np.arange(code.LANES)
    positions = ldpc.EDGES[0][rows]
    bit = 35 * code.CIRCULANT + 3 + code.WORDS * 10
    hits = np.argwhere(positions == bit)
    assert len(hits) == 2
    change = sum(int(messages[0][rows[r], e] - old[0][rows[r], e]) for r, e in hits)
    assert app[bit] == np.clip(before[bit] + change, -63, 63)


def test_missing_edge():
    # row 0 of layer 0 does not meet bit 359 of block 44
    layer, (column, shift), row = code.MISSING_EDGE
    bit = column * code.CIRCULANT + (row + shift) % code.CIRCULANT
    assert (ldpc.EDGES[layer] == -1).sum() == 1 and bit not in ldpc.EDGES[layer][row]
    app = np.full(code.CODEWORD_BITS, -5, dtype=np.int64)
    messages = [np.zeros(table.shape, dtype=np.int64) for table in ldpc.EDGES]
    ldpc.update_row_group(app, messages, layer, 0)
    assert app[bit] == -5 and app[code.LDPC_INFO_BITS] != -5


def test_bch_decoder():
    rng = np.random.default_rng(16)
    info = rng.integers(0, 2, code.BCH_INFO_BITS).astype(np.uint8)
    word = bch.encode(info)
    result = bch.decode(word, code.BCH_INFO_BITS)
    assert result.corrected == 0 and not result.failed

    # correct 1..12 errors, some in the parity, and fail on 13 to 16
    for count in range(1, 17):
        for trial in range(3):
            errors = rng.choice(code.BCH_BITS, count, replace=False)
            if trial == 0:
                errors[0] = code.BCH_BITS - 1 - count
            received = word.copy()
            received[errors] ^= 1
            result = bch.decode(received, code.BCH_INFO_BITS)
            if count <= code.BCH_T:
                assert result.corrected == count and not result.failed, (count, trial)
                assert np.array_equal(result.word, word)
            else:
                assert result.failed and result.corrected == 0, (count, trial)
                assert np.array_equal(result.word, received)


def test_bch_shortened():
    rng = np.random.default_rng(17)
    for info_bits in (1, 64, 65, 8000):
        info = np.zeros(code.BCH_INFO_BITS, dtype=np.uint8)
        info[:info_bits] = rng.integers(0, 2, info_bits)
        word = bch.encode(info)
        errors = rng.choice(bch.transmitted_positions(info_bits), 12, replace=False)
        received = word.copy()
        received[errors] ^= 1
        result = bch.decode(received, info_bits)
        assert result.corrected == 12 and np.array_equal(result.word, word)

        # an error on an absent position is not searched, so the word fails
        received = word.copy()
        received[[0, info_bits + 5]] ^= 1
        result = bch.decode(received, info_bits)
        assert result.failed and result.corrected == 0


# (code, I, Q, reliability, LLRs)
DEMAPPER_EXAMPLES = [
    (0, 700, -300, 200, []),
    (1, 700, -300, 200, []),
    (2, -2048, 2047, 255, []),
    (3, 5, 5, 1, []),
    (4, 300, -700, 2, [5, 11, -11, 5]),
    (5, -100, 1800, 3, [-1, 15, -5, 15, -15]),
    (6, 640, -128, 4, [12, 6, 2, -2, 15, -6]),
    (7, -1000, 96, 5, [-15, 0, 7, -2, 2, 15, -8]),
    (8, 1152, -1920, 6, [15, -2, 6, -2, -15, -15, -6, -2]),
    (9, 2047, -2048, 255, [15, -15, -15, -15, -15, -15, -15, -15, -15]),
    (10, 0, 33, 16, [0, 15, -15, -6, -2, 1, 15, -15, -5, -1]),
    (11, -1500, 700, 100, [-15, -15, 2, 15, -6, -1, 15, 15, 15, 7, 6]),
    (12, 1000, -37, 255, [15, 3, 15, -15, -15, -5, -5, 15, -15, -15, -15, -3]),
    (13, 100, 100, 100, []),
    (14, 0, 0, 0, []),
    (15, -1, -1, 255, []),
]

# (m, y, reliability, L_0..L_(m-1), LLRs), rows of the specification's worked cases
AXIS_EXAMPLES = [
    (2, 1536, 1, [2048, -512], [15, -4]),
    (6, 2016, 1, [32768, -8192, -2048, -512, -128, -32], [15, -4, -1, 0, 0, 0]),
    (6, 512, 255, [2304, 2304, 0, 640, -192, -64], [15, 15, 0, 15, -15, -8]),
    (2, 64, 1, [64, 960], [1, 8]),
    (2, -64, 1, [-64, 960], [-1, 8]),
    (2, 63, 1, [63, 961], [0, 8]),
    (6, -2048, 255, [-33792, -8704, -2304, -640, -192, -64], [-15, -15, -15, -15, -15, -8]),
    (6, -2048, 0, [-33792, -8704, -2304, -640, -192, -64], [0] * 6),
]


def test_demapper_examples():
    for loading, i, q, reliability, expected in DEMAPPER_EXAMPLES:
        assert demapper.demap(i, q, reliability, loading) == expected, loading
    assert demapper.demap(-2048, -2048, 0, 12) == [0] * 12
    for bits, sample, reliability, metrics, llrs in AXIS_EXAMPLES:
        assert demapper.axis_metrics(sample, bits) == metrics, (bits, sample)
        assert [demapper.scale(metric, reliability, bits) for metric in metrics] == llrs, (bits, sample)


def test_max_log():
    samples = range(-(1 << (demapper.SAMPLE_BITS - 1)), 1 << (demapper.SAMPLE_BITS - 1))

    # work the 16-QAM axis by hand: L_0 = y, or 2y -+ 2u outside 2u, and L_1 = 2u - |y|
    for sample in samples:
        first = sample if abs(sample) <= 1024 else 2 * sample - (1024 if sample > 0 else -1024)
        assert demapper.axis_metrics(sample, 2) == [first, 1024 - abs(sample)], sample

    # compare the integer form with the search for every input, axis size and bit
    for bits in range(1, 7):
        largest = 0
        for sample in samples:
            steps = demapper.folded_metrics(sample, bits)
            metrics = [metric for _, _, metric in steps]
            assert metrics == demapper.axis_metrics(sample, bits), (bits, sample, metrics)
            assert all(abs(fold) <= 2048 and index <= 31 for fold, index, _ in steps)
            largest = max([largest] + [abs(metric) for metric in metrics])
        assert largest <= 33792 and largest * 255 < 1 << 24
        print(f"  {bits} bits: integer form equals max-log at {len(samples)} inputs, largest |L| {largest}")


def test_modulator_round_trip():
    rng = np.random.default_rng(18)
    for loading in range(4, 13):
        for _ in range(50):
            bits = list(rng.integers(0, 2, loading))
            i, q = channel.modulate(bits, loading)
            llrs = demapper.demap(i, q, 255, loading)
            assert [int(v < 0) for v in llrs] == bits and 0 not in llrs


def test_profile_memory():
    rng = np.random.default_rng(19)
    profiles = rng.integers(0, 16, (4, 8192))
    words = demapper.profile_words(profiles)
    assert len(words) == 512 and max(words).bit_length() <= 256
    for _ in range(200):
        profile, index = int(rng.integers(0, 4)), int(rng.integers(0, 8192))
        assert demapper.profile_lookup(words, profile, index) == profiles[profile, index]

    # profile 2, index 70: word 257, bits 27:24
    profiles[:] = 0
    profiles[2, 70] = 9
    words = demapper.profile_words(profiles)
    assert words[257] == 9 << 24 and sum(words) == 9 << 24


def test_framing():
    rng = np.random.default_rng(20)
    profiles = np.zeros((4, 8192), dtype=np.int64)
    profiles[1] = rng.choice([0, 4, 7, 12, 14], 8192)
    words = demapper.profile_words(profiles)
    transmitter = channel.Transmitter(profiles, 21, first_index=8000)
    sent = [random_codeword(rng, k) for k in (100, 14232, 300)]

    # send idle subcarriers, a short codeword, one with field 0 and a cut one
    transmitter.idle(3, 1)
    transmitter.send(channel.transmit_order(sent[0], 100), 100, 1, 0, reliability=255)
    transmitter.idle(2, 1)
    transmitter.send(channel.transmit_order(sent[1], 14232), 0, 1, 0, reliability=255, missing=30)
    transmitter.send(channel.transmit_order(sent[2], 300), 300, 1, 0, reliability=255)
    received = demapper.frame(transmitter.subcarriers, words)

    assert [r.info_bits for r in received] == [100, 14232, 300]
    assert received[0].first_subcarrier >= 3
    assert all(s.index < 8192 for s in transmitter.subcarriers)
    assert transmitter.subcarriers[-1].index < 8000
    for item, codeword in zip(received, sent):
        absent = np.arange(item.info_bits, code.BCH_INFO_BITS)
        assert np.all(item.llr[absent] == code.ABSENT_LLR)
        present = np.setdiff1d(np.arange(code.CODEWORD_BITS), absent)
        missing = item.info_bits + code.PARITY_BITS_SENT - item.bits_received
        if missing:
            assert np.all(item.llr[-missing:] == 0)
            present = present[:-30]
        assert np.array_equal((item.llr[present] < 0).astype(np.uint8), codeword[present])
    assert 0 < received[1].info_bits + code.PARITY_BITS_SENT - received[1].bits_received <= 30

    # drop a codeword cut by the end of the stream
    transmitter.send(channel.transmit_order(sent[2], 300), 300, 1, 0, reliability=255, missing=200)
    assert len(demapper.frame(transmitter.subcarriers, words)) == 3


def test_receive_chain():
    rng = np.random.default_rng(22)
    profiles = np.zeros((4, 8192), dtype=np.int64)
    profiles[0] = 10
    transmitter = channel.Transmitter(profiles, 23)
    sent = [random_codeword(rng, k) for k in (65, 2000)]
    for codeword, info_bits in zip(sent, (65, 2000)):
        transmitter.send(channel.transmit_order(codeword, info_bits), info_bits, 0, 0.3)
    decoded = receiver.receive(transmitter.subcarriers, demapper.profile_words(profiles))
    for item, codeword in zip(decoded, sent):
        info_bits = item.received.info_bits
        data = [(beat >> i) & 1 for beat in item.beats for i in range(64)]
        assert data[:info_bits] == list(codeword[:info_bits]) and not any(data[info_bits:])

    # check the beat layout of K = 65
    beats = decoded[0].beats
    assert len(beats) == 2 and beats[0] >> 70 == 0b10 and beats[1] >> 70 == 0b01
    assert beats[1] & ((1 << 64) - 1) == int(sent[0][64])
    assert receiver.beats(np.zeros(64, dtype=np.uint8), 1, 12, False)[0] == 0b11 << 70 | 12 << 65
    assert receiver.beats(np.zeros(64, dtype=np.uint8), 1, 0, True)[0] == 0b111 << 69


def test_vector_formats():
    subcarrier = demapper.Subcarrier(i=-1, q=0x123, reliability=0xAB, profile=3, index=8191, start=True,
                                     info_bits=14232)
    value = make_cases.sc_value(subcarrier)
    assert value & 0xFFF == 0xFFF and value >> 12 & 0xFFF == 0x123 and value >> 24 & 0xFF == 0xAB
    assert value >> 32 & 0x1FFF == 8191 and value >> 45 & 3 == 3
    assert value >> 47 & 0x3FFF == 14232 and value >> 61 == 1

    # check lane placement in the channel buffer words
    llr = np.zeros(code.CODEWORD_BITS, dtype=np.int64)
    last_lane = code.LANES - 1
    llr[360 * 2 + 3 + code.WORDS * last_lane] = -16
    llr[360 * 2 + 3] = 5
    lines = make_cases.llr_words(llr)
    assert len(lines) == code.BLOCKS * code.WORDS
    assert lines[2 * code.WORDS + 3] == (0b10000 << (5 * last_lane)) | 5
    assert sum(1 for line in lines if line) == 1

    hard = np.zeros(code.BCH_BITS, dtype=np.uint8)
    hard[[0, 129, 14399]] = 1
    words = make_cases.hard_decision_words(hard)
    assert len(words) == 113 and words[0] == 1 and words[1] == 2 and words[112] == 1 << 63


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    assert lines[0].startswith("// generated by tools/make_cases.py")
    return [int(line, 16) for line in lines[1:]]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def test_cases_match_model():
    cases = ROOT / "tests" / "cases"
    for name in ("workload", "loadings", "shortened", "bch", "lone"):
        words = read_hex(cases / name / "profile.hex")
        stream = [demapper.Subcarrier(i=signed(v & 0xFFF, 12), q=signed(v >> 12 & 0xFFF, 12),
                                      reliability=v >> 24 & 0xFF, profile=v >> 45 & 3,
                                      index=v >> 32 & 0x1FFF, start=bool(v >> 61 & 1),
                                      info_bits=v >> 47 & 0x3FFF)
                  for v in read_hex(cases / name / "sc.hex")]
        beats = [beat for item in receiver.receive(stream, words) for beat in item.beats]
        assert beats == read_hex(cases / name / "mac.hex"), name
        info = (cases / name / "info.txt").read_text().split("\n")
        assert f"beats {len(beats)}" in info and f"subcarriers {len(stream)}" in info
        print(f"  {name}: {len(stream)} subcarriers, {len(beats)} beats match")

    # rebuild the decoder case from its channel buffer image
    folder = cases / "decoder"
    llr = np.zeros(code.CODEWORD_BITS, dtype=np.int64)
    for line, value in enumerate(read_hex(folder / "llr.hex")):
        block, word = divmod(line, code.WORDS)
        for lane in range(code.LANES):
            llr[block * code.CIRCULANT + word + code.WORDS * lane] = signed(value >> (5 * lane) & 0x1F, 5)
    snapshots = []
    app = ldpc.decode(llr, snapshots=snapshots)
    for iteration in (1, 2):
        for layer in range(code.LAYERS):
            stored = [signed(v, 7) for v in read_hex(folder / f"app_i{iteration}_l{layer}.hex")]
            assert stored == list(snapshots[(iteration - 1) * code.LAYERS + layer]), (iteration, layer)
    assert read_hex(folder / "hd.hex") == make_cases.hard_decision_words(ldpc.hard_decisions(app))
    print("  decoder: llr, app and hd files match")


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_")]


def main():
    passed = failed = 0
    for test in TESTS:
        print(f"{test.__name__} ...", flush=True)
        try:
            test()
        except Exception:
            traceback.print_exc()
            print(f"{test.__name__} FAILED", flush=True)
            failed += 1
        else:
            print(f"{test.__name__} ok", flush=True)
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
