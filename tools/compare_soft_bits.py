#!/usr/bin/env python3
"""Decoding with simplified and max-log soft bits"""

import argparse
import sys
import time
from multiprocessing import Pool
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import bch, channel, ldpc  # noqa: E402
from model.code import BCH_INFO_BITS, CODEWORD_BITS  # noqa: E402
from model.demapper import (  # noqa: E402
    PROFILES, SAMPLE_BITS, SUBCARRIERS, Received, axis_metrics, axis_split, bits_per_subcarrier, frame,
    profile_words, scale,
)
from model.receiver import decode_codeword  # noqa: E402

ORDER_NAMES = {code: f"{1 << code}-QAM" for code in range(4, 13)}
FORMS = ("simplified", "max-log")
CHUNK = 20


def simplified_metrics(sample, bits):
    """The released demapper's form: L_0 = y, L_j = 2^(m-j) u - |L_(j-1)|."""
    if bits == 0:
        return []
    unit = 1 << (SAMPLE_BITS - 1 - bits)
    metrics = [int(sample)]
    for j in range(1, bits):
        metrics.append((unit << (bits - j)) - abs(metrics[-1]))
    return metrics


METRICS = {"simplified": simplified_metrics, "max-log": axis_metrics}


def profiles_of(code):
    profiles = np.zeros((PROFILES, SUBCARRIERS), dtype=np.int64)
    profiles[0] = code
    return profiles


def channel_llrs(subcarriers, code, metrics):
    """LLRs of one full codeword (K = 14232, so transmit index equals position) from its stream."""
    i_bits, q_bits = axis_split(bits_per_subcarrier(code))
    values = []
    for subcarrier in subcarriers:
        values += [scale(metric, subcarrier.reliability, i_bits) for metric in metrics(subcarrier.i, i_bits)]
        values += [scale(metric, subcarrier.reliability, q_bits) for metric in metrics(subcarrier.q, q_bits)]
    return np.array(values[:CODEWORD_BITS], dtype=np.int64)


def codeword_stream(code, noise, seed):
    """A random full codeword and its noisy subcarriers, both drawn from the seed."""
    rng = np.random.default_rng(seed)
    info = rng.integers(0, 2, BCH_INFO_BITS).astype(np.uint8)
    codeword = ldpc.encode(bch.encode(info))
    transmitter = channel.Transmitter(profiles_of(code), seed)
    transmitter.send(channel.transmit_order(codeword, BCH_INFO_BITS), BCH_INFO_BITS, 0, noise)
    return codeword, transmitter.subcarriers


def run_chunk(task):
    """Counts of one chunk: codewords, channel errors, changed LLRs, codewords whose LDPC outcome
    differs between the forms, and per form the LDPC output wrong, its wrong bits, BCH failures
    and wrong information bits that BCH did not flag."""
    code, noise_index, noise, first, count, base_seed = task
    counts = {"codewords": 0, "channel_errors": 0, "changed": 0, "differs": 0}
    for form in FORMS:
        counts.update({(form, key): 0 for key in ("ldpc_wrong", "ldpc_bits", "bch_failed", "unflagged")})
    for number in range(first, first + count):
        codeword, subcarriers = codeword_stream(code, noise, [base_seed, code, noise_index, number])
        llrs = {form: channel_llrs(subcarriers, code, METRICS[form]) for form in FORMS}
        counts["codewords"] += 1
        counts["channel_errors"] += int(np.count_nonzero((llrs["max-log"] < 0) != (codeword == 1)))
        counts["changed"] += int(np.count_nonzero(llrs["max-log"] != llrs["simplified"]))
        outcomes = []
        for form in FORMS:
            decoded = decode_codeword(Received(BCH_INFO_BITS, 0, len(subcarriers), llrs[form], CODEWORD_BITS))
            wrong_bits = int(np.count_nonzero(ldpc.hard_decisions(decoded.app) != codeword))
            outcomes.append(wrong_bits > 0)
            counts[form, "ldpc_wrong"] += int(wrong_bits > 0)
            counts[form, "ldpc_bits"] += wrong_bits
            counts[form, "bch_failed"] += int(decoded.result.failed)
            wrong = not np.array_equal(decoded.result.word[:BCH_INFO_BITS], codeword[:BCH_INFO_BITS])
            counts[form, "unflagged"] += int(wrong and not decoded.result.failed)
        counts["differs"] += int(outcomes[0] != outcomes[1])
    return code, noise_index, counts


def check_framing(code, noise, base_seed):
    """Hold the study's own framing to the model's for one codeword."""
    _, subcarriers = codeword_stream(code, noise, [base_seed, code, 0, 0])
    received = frame(subcarriers, profile_words(profiles_of(code)))[0]
    if not np.array_equal(received.llr, channel_llrs(subcarriers, code, axis_metrics)):
        raise SystemExit(f"FAIL: the study's LLRs differ from the model's frame at code {code}")


def table(results, noises, codes):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["Order", "Noise", "Codewords", "Channel bit errors", "LLRs changed",
              "LDPC wrong, simplified", "LDPC wrong, max-log", "BCH failed, simplified",
              "BCH failed, max-log", "LDPC outcome differs"]
    lines += ["   * - " + header[0]] + ["     - " + cell for cell in header[1:]]
    for code in codes:
        for noise_index, noise in enumerate(noises):
            counts = results[code, noise_index]
            bits = counts["codewords"] * CODEWORD_BITS
            cells = [ORDER_NAMES[code], f"{noise}", f"{counts['codewords']:,}",
                     f"{counts['channel_errors'] / bits:.2e}", f"{100 * counts['changed'] / bits:.1f}%"]
            cells += [f"{counts[form, 'ldpc_wrong']}" for form in FORMS]
            cells += [f"{counts[form, 'bch_failed']}" for form in FORMS]
            cells.append(f"{counts['differs']}")
            lines += ["   * - " + cells[0]] + ["     - " + cell for cell in cells[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Decode the same noisy codewords with both soft-bit forms "
                                                 "and print the table of runs/soft_bits.rst.")
    parser.add_argument("--codes", type=int, nargs="+", default=[12, 8], help="loading codes")
    parser.add_argument("--noise", type=float, nargs="+", default=[0.51, 0.53, 0.55],
                        help="noise deviation in level units of the I axis")
    parser.add_argument("--codewords", type=int, default=3000, help="codewords at each order and noise")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for code in arguments.codes:
        check_framing(code, arguments.noise[0], arguments.seed)
    print("framing matches the model's", flush=True)

    # split every order and noise level into chunks of codewords
    tasks = []
    for code in arguments.codes:
        for noise_index, noise in enumerate(arguments.noise):
            for first in range(0, arguments.codewords, CHUNK):
                count = min(CHUNK, arguments.codewords - first)
                tasks.append((code, noise_index, noise, first, count, arguments.seed))

    results = {}
    start = time.perf_counter()
    with Pool(arguments.processes) as pool:
        for done, (code, noise_index, counts) in enumerate(pool.imap_unordered(run_chunk, tasks), 1):
            total = results.setdefault((code, noise_index), {})
            for key, value in counts.items():
                total[key] = total.get(key, 0) + value
            print(f"chunk {done}/{len(tasks)}: {ORDER_NAMES[code]} noise {arguments.noise[noise_index]}, "
                  f"{total['codewords']} codewords, {time.perf_counter() - start:.0f} s", flush=True)

    # list the counts that the table leaves out
    for (code, index), counts in sorted(results.items()):
        print(f"{ORDER_NAMES[code]} noise {arguments.noise[index]}: "
              + ", ".join(f"{form} LDPC bits wrong {counts[form, 'ldpc_bits']}, "
                          f"BCH output wrong and not flagged {counts[form, 'unflagged']}" for form in FORMS))
    print("\n".join(table(results, arguments.noise, arguments.codes)))


if __name__ == "__main__":
    main()
