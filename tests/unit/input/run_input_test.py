#!/usr/bin/env python3
"""Input unit test runner"""

import argparse
import random
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY))

from model.code import BCH_INFO_BITS, BLOCKS, CIRCULANT, LANES, LLR_MAX, PARITY_BITS_SENT, WORDS  # noqa: E402
from model.demapper import (  # noqa: E402
    PROFILES, SAMPLE_BITS, SUBCARRIERS, Subcarrier, axis_metrics, axis_split, bits_per_subcarrier, demap,
    effective_info_bits, frame, profile_words,
)

SUBCARRIER, BARRIER, PROFILE, RESET, MODE, WAIT_READY, SWEEP, END = 0, 1, 2, 3, 4, 5, 6, 15
MODE_BACK_TO_BACK, MODE_FAST_LOAD, MODE_BACKGROUND, MODE_HOLD_LOAD = 1, 2, 4, 8

SPECIAL_INFO_BITS = [1, 2, 7, 8, 63, 64, 65, 191, 192, 193, 359, 360, 361, 1000, 8000, 13000,
                     14039, 14040, 14231, 14232, 0, 14233, 16383]

SWEEP_RELIABILITIES = [0, 1, 2, 3, 15, 16, 64, 85, 127, 128, 129, 170, 192, 254, 255]
SWEEP_RELIABILITIES_QUICK = [0, 1, 127, 128, 255]
SWEEP_OTHER_AXIS = [-2048, -1, 0, 1, 2047]
SWEEP_PROFILE = 2
SWEEP_PASSES = 2
AMPLITUDES = range(-(1 << (SAMPLE_BITS - 1)), 1 << (SAMPLE_BITS - 1))

RTL = ["ds_fec_pkg.sv", "ds_fec_sram_256x256.sv", "ds_fec_profile_mem.sv", "ds_fec_demapper.sv",
       "ds_fec_transposer.sv", "ds_fec_chanbuf.sv", "ds_fec_input.sv"]


def pack(subcarrier):
    return ((subcarrier.i & 0xFFF) | (subcarrier.q & 0xFFF) << 12 | subcarrier.reliability << 24
            | subcarrier.index << 32 | subcarrier.profile << 45 | subcarrier.info_bits << 47
            | int(subcarrier.start) << 61)


def sweep_entries(profiles, reliabilities):
    """Subcarriers that take one axis through every amplitude for each loading code and
    reliability, with the other axis on a few values, framed into full codewords."""
    places = {code: [index for index in range(SUBCARRIERS) if profiles[SWEEP_PROFILE, index] == code]
              for code in range(4, 13)}
    plan = []
    for code in range(4, 13):
        for axis in range(2):
            for reliability in reliabilities:
                for number, amplitude in enumerate(AMPLITUDES):
                    other = SWEEP_OTHER_AXIS[number % len(SWEEP_OTHER_AXIS)]
                    i, q = (amplitude, other) if axis == 0 else (other, amplitude)
                    plan.append((code, i, q, reliability))

    # frame the plan into codewords of K = 14232, then fill the last one
    sent_total = BCH_INFO_BITS + PARITY_BITS_SENT
    entries = []
    used = {code: 0 for code in places}
    sent = 0
    number = 0
    while number < len(plan) or sent:
        if number < len(plan):
            code, i, q, reliability = plan[number]
        else:
            code = 12
            i = (number * 1237) % 4096 - 2048
            q = (number * 2731) % 4096 - 2048
            reliability = reliabilities[number % len(reliabilities)]
        index = places[code][used[code] % len(places[code])]
        used[code] += 1
        start = sent == 0
        subcarrier = Subcarrier(i, q, reliability, SWEEP_PROFILE, index, start, BCH_INFO_BITS if start else 0)
        entries.append((subcarrier, code, demap(i, q, reliability, code)))
        sent += code
        if sent >= sent_total:
            sent = 0
        number += 1
    codewords = sum(1 for subcarrier, _, _ in entries if subcarrier.start)
    return entries, codewords


def rounding_counts(entries):
    """LLRs of the sweep whose product falls exactly half way, and saturated LLRs."""
    metrics = {}
    halves = 0
    saturated = 0
    for subcarrier, code, llrs in entries:
        i_bits, q_bits = axis_split(code)
        for sample, bits in ((subcarrier.i, i_bits), (subcarrier.q, q_bits)):
            if (sample, bits) not in metrics:
                metrics[sample, bits] = axis_metrics(sample, bits)
            shift = 5 + bits
            for metric in metrics[sample, bits]:
                product = abs(metric) * subcarrier.reliability
                halves += product % (1 << shift) == 1 << (shift - 1)
        saturated += sum(abs(llr) == LLR_MAX for llr in llrs)
    return halves, saturated


def chanbuf_words(llr):
    """Channel-buffer words of one codeword, block-major."""
    words = []
    for block in range(BLOCKS):
        for word in range(WORDS):
            value = 0
            for lane in range(LANES):
                value |= (int(llr[block * CIRCULANT + word + WORDS * lane]) & 31) << (5 * lane)
            words.append(value)
    return words


class Stream:
    """Random subcarriers on a running index."""

    def __init__(self, rng, profiles):
        self.rng = rng
        self.profiles = profiles
        self.index = rng.randrange(SUBCARRIERS)

    def sample(self):
        kind = self.rng.random()
        if kind < 0.05:
            return self.rng.choice([-2048, -2047, -1, 0, 1, 2047])
        if kind < 0.15:
            return self.rng.choice([-1, 1]) * (self.rng.choice([64, 128, 256, 512, 1024])
                                               + self.rng.randint(-2, 2))
        return self.rng.randint(-2048, 2047)

    def reliability(self):
        kind = self.rng.random()
        if kind < 0.1:
            return 255
        if kind < 0.15:
            return self.rng.choice([0, 1])
        return self.rng.randint(0, 255)

    def subcarrier(self, profile, start=False, info_bits=0):
        value = Subcarrier(self.sample(), self.sample(), self.reliability(), profile, self.index,
                           start, info_bits)
        self.index = (self.index + 1) % SUBCARRIERS
        return value

    def bits_next(self, profile):
        return bits_per_subcarrier(int(self.profiles[profile, self.index]))

    def codeword(self, profile, info_field, cut=None, padding=0):
        """One codeword, optionally cut short before its last bit, then padding."""
        sent_total = effective_info_bits(info_field) + PARITY_BITS_SENT
        sent = self.bits_next(profile)
        result = [self.subcarrier(profile, True, info_field)]
        target = sent_total if cut is None else cut
        while sent < target:
            bits = self.bits_next(profile)
            if cut is not None and sent + bits >= sent_total:
                break
            result.append(self.subcarrier(profile))
            sent += bits
        for _ in range(padding):
            result.append(self.subcarrier(profile))
        return result

    def junk(self, count):
        return [self.subcarrier(self.rng.randrange(PROFILES)) for _ in range(count)]


def random_codewords(stream, rng, count, profiles_used):
    """Codewords with random K, early starts and padding; the last one is complete."""
    result = []
    for number in range(count):
        if rng.random() < 0.5:
            info_field = rng.choice(SPECIAL_INFO_BITS)
        else:
            info_field = rng.randint(1, BCH_INFO_BITS)
        sent_total = effective_info_bits(info_field) + PARITY_BITS_SENT
        cut = None
        if number < count - 1 and rng.random() < 0.25:
            cut = rng.choice([0, 1, rng.randrange(sent_total), sent_total - 1])
        padding = rng.randint(1, 20) if cut is None and rng.random() < 0.3 else 0
        result += stream.codeword(rng.choice(profiles_used), info_field, cut, padding)
    return result


def random_profiles(rng):
    profiles = np.zeros((PROFILES, SUBCARRIERS), dtype=np.int64)
    profiles[0, :] = 12
    profiles[1, :] = [rng.randrange(16) for _ in range(SUBCARRIERS)]
    profiles[2, :] = [rng.randint(4, 12) for _ in range(SUBCARRIERS)]
    profiles[3, :] = [rng.choice([0, 1, 2, 3, 13, 14, 15]) if rng.random() < 0.6 else rng.randint(4, 12)
                      for _ in range(SUBCARRIERS)]
    return profiles


def generate(seed, folder, quick):
    rng = random.Random(seed)
    profiles = random_profiles(rng)
    initial_words = profile_words(profiles)
    stream = Stream(rng, profiles)
    script = []
    expected = []

    # every amplitude of each order, at full rate and then with gaps
    reliabilities = SWEEP_RELIABILITIES_QUICK if quick else SWEEP_RELIABILITIES
    entries, sweep_codewords = sweep_entries(profiles, reliabilities)
    halves, saturated = rounding_counts(entries)
    llrs = sum(len(values) for _, _, values in entries)
    print(f"  sweep: loading codes 4 to 12, both axes, {len(AMPLITUDES)} amplitudes, "
          f"reliabilities {', '.join(map(str, reliabilities))}")
    print(f"  sweep: {len(entries)} subcarriers, {llrs} LLRs ({halves} rounding halves, {saturated} saturated), "
          f"{sweep_codewords} codewords a pass, {SWEEP_PASSES} passes")
    swept = SWEEP_PASSES * sweep_codewords
    for number, mode in enumerate([MODE_BACK_TO_BACK | MODE_FAST_LOAD, MODE_BACKGROUND]):
        script.append((MODE, mode, 0))
        script.append((SWEEP, number + 1, 0))
        script.append((BARRIER, (number + 1) * sweep_codewords, 0))

    def section(subcarriers, drop_last=False):
        codewords = frame(subcarriers, profile_words(profiles))
        if drop_last:
            codewords = codewords[:-1]
        expected.extend(codewords)
        script.extend((SUBCARRIER, 0, pack(subcarrier)) for subcarrier in subcarriers)
        print(f"  section: {len(subcarriers)} subcarriers, {len(codewords)} codewords "
              f"(K {', '.join(str(codeword.info_bits) for codeword in codewords)})")

    # full rate, every bit of profile 0
    script.append((MODE, MODE_BACK_TO_BACK | MODE_FAST_LOAD, 0))
    section(stream.junk(3) + sum((stream.codeword(0, BCH_INFO_BITS) for _ in range(2 if quick else 4)), []))
    script.append((BARRIER, swept + len(expected), 0))

    # random traffic with profile rewrites in the background
    script.append((MODE, MODE_BACKGROUND, 0))
    section(random_codewords(stream, rng, 3 if quick else 8, [0, 1, 2, 3]))
    script.append((BARRIER, swept + len(expected), 0))

    # change some profile words between codewords
    for _ in range(8 if quick else 24):
        address = rng.randrange(128, 512)
        profile, first = address // 128, (address % 128) * 64
        profiles[profile, first:first + 64] = [rng.randrange(16) for _ in range(64)]
        script.append((PROFILE, address, profile_words(profiles)[address]))
    section(random_codewords(stream, rng, 2 if quick else 5, [1, 2, 3]))
    script.append((BARRIER, swept + len(expected), 0))

    # reset with a complete codeword in the buffer and the next one blocked
    script.append((MODE, MODE_HOLD_LOAD | MODE_BACK_TO_BACK, 0))
    complete = stream.codeword(rng.choice([0, 2]), rng.choice([BCH_INFO_BITS, 5000, 1]))
    script.extend((SUBCARRIER, 0, pack(subcarrier)) for subcarrier in complete)
    script.append((WAIT_READY, 0, 0))
    partial = stream.codeword(2, BCH_INFO_BITS, cut=rng.randrange(1, 300))
    script.extend((SUBCARRIER, 0, pack(subcarrier)) for subcarrier in partial)
    script.append((RESET, rng.randrange(0, 40), 0))
    print(f"  reset: {len(complete) + len(partial)} subcarriers dropped")

    # back to back into a slow load
    script.append((MODE, MODE_BACK_TO_BACK | MODE_BACKGROUND, 0))
    section(stream.junk(5) + random_codewords(stream, rng, 2 if quick else 4, [0, 1, 2, 3]))
    script.append((END, 0, 0))

    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "script.hex", "w") as file:
        for command, argument, data in script:
            file.write(f"{command:01x}{argument:08x}{data:064x}\n")
    with open(folder / "profile.hex", "w") as file:
        for word in initial_words:
            file.write(f"{word:064x}\n")
    with open(folder / "expected.hex", "w") as file:
        for codeword in expected:
            for word in chanbuf_words(codeword.llr):
                file.write(f"{word:0{-(-LANES * 5 // 4)}x}\n")
    with open(folder / "expected_info.hex", "w") as file:
        for number in range(64):
            value = expected[number].info_bits if number < len(expected) else 0
            file.write(f"{value:04x}\n")
    with open(folder / "expected_count.hex", "w") as file:
        file.write(f"{len(expected):08x}\n")
    with open(folder / "sweep.hex", "w") as file:
        for subcarrier, code, values in entries:
            slots = sum((value & 31) << (5 * slot) for slot, value in enumerate(values))
            file.write(f"{(code << 60 | slots) << 62 | pack(subcarrier):032x}\n")
    with open(folder / "sweep_count.hex", "w") as file:
        file.write(f"{len(entries):08x}\n{SWEEP_PASSES:08x}\n{sweep_codewords:08x}\n")
    subcarriers = sum(1 for command, _, _ in script if command == SUBCARRIER)
    print(f"generated {subcarriers} subcarriers and {SWEEP_PASSES} x {len(entries)} in the sweep, "
          f"{len(expected)} expected codewords after the sweep's {swept}")
    return len(expected)


def build(folder, simulator):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(REPOSITORY / "rtl" / name) for name in RTL]
    sources += [str(REPOSITORY / "tb" / "models" / "fakeram7_256x256.v"),
                str(Path(__file__).resolve().parent / "input_tb.sv")]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "input_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(folder / "obj"),
                   "-o", "input_tb"] + sources
        binary = [str(folder / "obj" / "input_tb")]
    else:
        command = ["iverilog", "-g2012", "-o", str(folder / "input_tb.vvp"), "-s", "input_tb"] + sources
        binary = ["vvp", "-n", str(folder / "input_tb.vvp")]
    print("building:", " ".join(command[:6]), "...")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("FAIL: build failed")
    return binary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build" / "input" / "unit")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--quick", action="store_true", help="fewer codewords")
    arguments = parser.parse_args()

    arguments.build = arguments.build.resolve()
    folder = arguments.build / f"seed{arguments.seed}"
    if folder.exists():
        shutil.rmtree(folder)
    print(f"generating stimulus, seed {arguments.seed}")
    generate(arguments.seed, folder, arguments.quick)
    binary = build(arguments.build / arguments.simulator, arguments.simulator)

    print("running simulation")
    process = subprocess.Popen(binary + [f"+seed={arguments.seed}"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    passed = False
    for line in process.stdout:
        print(line, end="", flush=True)
        passed = passed or line.startswith("PASS")
    process.wait()
    if process.returncode != 0 or not passed:
        raise SystemExit("FAIL: input unit test")
    print("input unit test passed")


if __name__ == "__main__":
    main()
