#!/usr/bin/env python3
"""Build and run the BCH unit testbench against the bit-true model."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model import bch  # noqa: E402

INFO = 14232
BITS = 14400
PARITY_START = 14232
RTL = [
    "rtl/ds_fec_pkg.sv",
    "rtl/ds_fec_sram_256x128.sv",
    "rtl/ds_fec_hd_mem.sv",
    "rtl/ds_fec_bch_gf_constant.sv",
    "rtl/ds_fec_bch_gf_multiply.sv",
    "rtl/ds_fec_bch_gf_square.sv",
    "rtl/ds_fec_bch_syndrome.sv",
    "rtl/ds_fec_bch_locator.sv",
    "rtl/ds_fec_bch_chien.sv",
    "rtl/ds_fec_mac_slice.sv",
    "rtl/ds_fec_mac_out.sv",
    "rtl/ds_fec_bch.sv",
    "tb/models/fakeram_256x128.v",
    "tests/unit/bch/bch_unit_tb.sv",
]


def transmitted(info_bits):
    return list(range(info_bits)) + list(range(PARITY_START, BITS))


def make_codeword(rng, info_bits, error_positions):
    info = np.zeros(INFO, dtype=np.uint8)
    info[:info_bits] = np.frombuffer(rng.randbytes(info_bits), dtype=np.uint8)[:info_bits] & 1
    word = bch.encode(info)
    word[list(error_positions)] ^= 1
    return word


def pick_errors(rng, info_bits, count, parity_tail=0, cluster=False):
    positions = transmitted(info_bits)
    chosen = set(rng.sample(range(BITS - 128, BITS), parity_tail))
    if cluster and count - len(chosen) > 0 and info_bits > 16:
        start = rng.randrange(0, info_bits - 16)
        chosen.update(range(start, start + min(count - len(chosen), 8)))
    while len(chosen) < count:
        chosen.add(rng.choice(positions))
    return sorted(chosen)


def beats_of(decoded, info_bits):
    """Expected MAC beats, 72-bit values as in the test-vector format."""
    result = bch.decode(decoded, info_bits)
    data = result.word[:info_bits]
    count = (info_bits + 63) // 64
    values = []
    for beat in range(count):
        chunk = data[64 * beat:64 * beat + 64]
        value = 0
        for index, bit in enumerate(chunk):
            value |= int(bit) << index
        first = beat == 0
        last = beat == count - 1
        failed = int(last and result.failed)
        corrected = result.corrected if last else 0
        value |= corrected << 65 | failed << 69 | int(last) << 70 | int(first) << 71
        values.append(value)
    return values, result


def write_vectors(directory, cases):
    directory.mkdir(parents=True, exist_ok=True)
    beats = []
    lines = []
    for word, info_bits in cases:
        padded = np.concatenate([word, np.zeros(113 * 128 - BITS, dtype=np.uint8)])
        for index in range(113):
            chunk = padded[128 * index:128 * index + 128]
            value = sum(int(bit) << bit_index for bit_index, bit in enumerate(chunk))
            lines.append(f"{value:032x}")
    summary = []
    failures = 0
    corrected = 0
    for word, info_bits in cases:
        values, result = beats_of(word, info_bits)
        beats.extend(values)
        summary.append(f"{info_bits} {len(values)}")
        failures += result.failed
        corrected += result.corrected
    (directory / "hd.hex").write_text("\n".join(lines) + "\n")
    (directory / "mac.hex").write_text("\n".join(f"{value:018x}" for value in beats) + "\n")
    (directory / "info.txt").write_text(f"{len(cases)} {len(beats)}\n" + "\n".join(summary) + "\n")
    return failures, corrected


def main_cases(rng):
    cases = []
    # every error count at full length
    for count in range(0, 13):
        cases.append((INFO, pick_errors(rng, INFO, count)))
    # twelve errors with 0, 1 and 2 in the last 128 parity positions
    for tail in (0, 1, 2, 3):
        cases.append((INFO, pick_errors(rng, INFO, 12, parity_tail=tail)))
    # beyond the correction capability
    for count in (13, 13, 14, 14, 20):
        cases.append((INFO, pick_errors(rng, INFO, count, parity_tail=rng.randrange(3))))
    # shortened lengths
    for info_bits in (1, 1, 64, 64, 65, 65, 127, 128, 129, 4000, 9999, 14231):
        count = rng.choice([0, 1, 3, 12, 13])
        cases.append((info_bits, pick_errors(rng, info_bits, min(count, info_bits + 168))))
    # errors next to each other and in one beat
    for count in (4, 8, 12):
        cases.append((INFO, pick_errors(rng, INFO, count, cluster=True)))
    cases.append((1, [0]))
    cases.append((1, [0] + list(range(14390, 14400))))
    cases.append((64, list(range(0, 12))))
    cases.append((65, [64, 63, 14232, 14399]))
    cases.append((INFO, list(range(PARITY_START, PARITY_START + 12))))
    cases.append((INFO, list(range(BITS - 12, BITS))))
    return [(make_codeword(rng, info_bits, errors), info_bits) for info_bits, errors in cases]


def random_cases(rng, count):
    cases = []
    for _ in range(count):
        info_bits = rng.choice([INFO, INFO, rng.randrange(1, INFO + 1)])
        errors = rng.choice([0, 2, 6, 11, 12, 12, 13, 15])
        cases.append((make_codeword(rng, info_bits, pick_errors(rng, info_bits, errors)), info_bits))
    return cases


def run(command, log):
    print("  $", " ".join(command), flush=True)
    with open(log, "w") as handle:
        process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(process.stdout)
    return process.returncode, process.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(REPOSITORY / "build" / "bch" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40, help="random codewords in the soak suite")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    # Generate the vectors
    print("generating vectors from the model", flush=True)
    suites = {}
    main = main_cases(rng)
    suites["main"] = main
    suites["soak"] = random_cases(rng, arguments.random)
    suites["reset"] = [(make_codeword(rng, INFO, pick_errors(rng, INFO, count)), INFO) for count in (3, 12, 5, 0)]
    suites["rate"] = random_cases(rng, 8)
    for name, cases in suites.items():
        failures, corrected = write_vectors(build / name, cases)
        print(f"  {name}: {len(cases)} codewords, model: {failures} failed, {corrected} corrected bits", flush=True)

    # A copy of the main vectors with one wrong data bit and one wrong count, which must fail
    bad = build / "bad"
    bad.mkdir(exist_ok=True)
    for name in ("hd.hex", "info.txt"):
        (bad / name).write_text((build / "main" / name).read_text())
    beats = (build / "main" / "mac.hex").read_text().split()
    beats[5] = f"{int(beats[5], 16) ^ 1:018x}"
    (bad / "mac.hex").write_text("\n".join(beats) + "\n")

    # Build
    print("building with Verilator", flush=True)
    sources = [str(REPOSITORY / name) for name in RTL]
    status, _ = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--top-module", "bch_unit_tb", "-Mdir", str(build / "obj"), "-o", "bch_unit_tb"] + sources,
                    build / "build.log")
    if status != 0:
        print("FAIL: build, see", build / "build.log")
        return 1
    binary = str(build / "obj" / "bch_unit_tb")

    # Run the suites
    runs = [
        ("main", ["+ready=70", "+write=40"], True),
        ("main", ["+ready=100", "+write=100"], True),
        ("soak", ["+ready=50", "+write=90"], True),
        ("reset", ["+ready=60", "+write=50", "+reset_codeword=1", "+reset_beat=100"], True),
        ("rate", ["+ready=100", "+write=35", "+gap=6900"], True),
        ("bad", ["+ready=70", "+write=40"], False),
    ]
    failed = 0
    for name, options, should_pass in runs:
        print(f"running {name} {' '.join(options)}", flush=True)
        log = build / f"{name}{len(options)}{options[0][1:].replace('=', '')}.log"
        status, output = run([binary, f"+vectors={build / name}", f"+verilator+seed+{arguments.seed}"] + options,
                             log)
        for line in output.splitlines():
            if line.startswith(("  ", "FIGURE", "PASS", "FAIL", "ERROR", "bch unit")):
                print("   ", line.strip(), flush=True)
        passed = status == 0 and "PASS bch unit" in output
        if passed != should_pass:
            print(f"FAIL: {name} {'did not pass' if should_pass else 'passed with wrong expected data'}")
            failed += 1

    print("PASS" if failed == 0 else f"FAIL: {failed} runs", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
