#!/usr/bin/python3
"""Model codewords against GNU Radio's DVB encoders"""

# GNU Radio's gr-dtv implements the DVB-S2 short-frame BCH and LDPC encoders at rate 8/9,
# the code that the DOCSIS 3.1 downstream takes from DVB-C2. Its Python modules are built
# for the system Python, so this test runs there.

import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import bch, code, ldpc  # noqa: E402

try:
    from gnuradio import blocks, dtv, gr
except ImportError as error:
    print(f"FAIL: GNU Radio is not installed ({error}); apt-get install gnuradio")
    sys.exit(1)

CODEWORDS = 4


def reference_codewords(info):
    """BCH and LDPC codewords from GNU Radio for a list of 14232-bit messages."""
    graph = gr.top_block()
    source = blocks.vector_source_b([int(bit) for bit in np.concatenate(info)], False)
    bch_encoder = dtv.dvb_bch_bb(dtv.STANDARD_DVBS2, dtv.FECFRAME_SHORT, dtv.C8_9)
    ldpc_encoder = dtv.dvb_ldpc_bb(dtv.STANDARD_DVBS2, dtv.FECFRAME_SHORT, dtv.C8_9, dtv.MOD_OTHER)
    bch_sink = blocks.vector_sink_b()
    ldpc_sink = blocks.vector_sink_b()
    graph.connect(source, bch_encoder, bch_sink)
    graph.connect(bch_encoder, ldpc_encoder, ldpc_sink)
    graph.run()
    bch_words = np.array(bch_sink.data(), dtype=np.uint8).reshape(-1, code.BCH_BITS)
    codewords = np.array(ldpc_sink.data(), dtype=np.uint8).reshape(-1, code.CODEWORD_BITS)
    return bch_words, codewords


def main():
    rng = np.random.default_rng(31)
    info = [rng.integers(0, 2, code.BCH_INFO_BITS).astype(np.uint8) for _ in range(CODEWORDS)]
    info[0][:] = 0
    info[0][-1] = 1

    # encode with GNU Radio and with the model
    print(f"encoding {CODEWORDS} codewords with GNU Radio gr-dtv", flush=True)
    bch_words, codewords = reference_codewords(info)
    if len(codewords) != CODEWORDS:
        print(f"FAIL: GNU Radio returned {len(codewords)} codewords")
        return 1
    failures = 0
    for number, message in enumerate(info):
        word = bch.encode(message)
        codeword = ldpc.encode(word)
        bch_differ = int(np.count_nonzero(word != bch_words[number]))
        ldpc_differ = int(np.count_nonzero(codeword != codewords[number]))
        checks = int(ldpc.syndrome(codewords[number]).sum())
        print(f"codeword {number}: BCH bits differing {bch_differ}, LDPC bits differing {ldpc_differ}, "
              f"failed checks of the reference codeword {checks}")
        failures += int(bch_differ != 0 or ldpc_differ != 0 or checks != 0)

    # a corrupted matrix must fail the reference codewords
    corrupted = (code.BASE_MATRIX[0][:1] + ((1, 71),) + code.BASE_MATRIX[0][2:],) + code.BASE_MATRIX[1:]
    corrupted_checks = int(ldpc.syndrome(codewords[1], corrupted).sum())
    print(f"corrupted matrix: failed checks of reference codeword 1: {corrupted_checks}")
    failures += int(corrupted_checks == 0)

    if failures:
        print(f"FAIL: {failures} mismatches")
        return 1
    print("PASS: the model encodes exactly as GNU Radio's DVB-S2 short-frame rate 8/9 encoders")
    return 0


if __name__ == "__main__":
    sys.exit(main())
