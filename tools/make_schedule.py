#!/usr/bin/env python3
"""LDPC decoder schedule generator"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from model.code import (  # noqa: E402
    BASE_MATRIX, BLOCKS, CIRCULANT, INFO_BLOCKS, ITERATIONS, LANES, LAYERS, MISSING_EDGE,
)

# Pipeline figures of rtl/ds_fec_ldpc_core.sv
READ_TO_WRITE = 35
STALL_CYCLES = 2
ROW_GROUP_SLOTS = 28
SIGN_WORD_BITS = 256
COMMAND_STAGES = 3
LOAD_STAGES = 10
OUTPUT_STAGES = 14
DECODE_START_WAIT = 4
BANK_WORDS = 256
PAIR_SPACING = 2
MAX_PAIRS = 5
PAIR_BITS = (MAX_PAIRS - 1).bit_length()

# Lane counts whose cycle figures are printed beside the built one
RECORD_LANES = (45, 40)
CIRCULANTS = len(BASE_MATRIX[0])
EVEN_READS = (CIRCULANTS + 1) // 2


class Schedule:
    def __init__(self, lanes, bank_of, orders, gaps):
        self.lanes = lanes
        self.words = CIRCULANT // lanes
        self.sign_groups = sign_groups(lanes)
        self.bank_of = bank_of
        self.orders = orders
        self.gaps = gaps

        # index of each column inside its bank
        self.bank_index = {}
        counts = [0, 0]
        for column in range(BLOCKS):
            self.bank_index[column] = counts[bank_of[column]]
            counts[bank_of[column]] += 1
        self.bank_columns = counts

        # circulant pairs of one layer that read the same word in every row group
        self.pairs = {}
        for layer, circulants in enumerate(BASE_MATRIX):
            for first in circulants:
                for second in circulants:
                    if first < second and first[0] == second[0] and (first[1] - second[1]) % self.words == 0:
                        if layer in self.pairs:
                            raise SystemExit(f"{lanes} lanes: layer {layer} has two same-word pairs")
                        self.pairs[layer] = (first, second)
        if len(self.pairs) > MAX_PAIRS:
            raise SystemExit(f"{lanes} lanes: {len(self.pairs)} same-word pairs, the core has {MAX_PAIRS}")

    def split(self, shift):
        return shift // self.words, shift % self.words

    def layer_starts(self):
        starts = []
        position = 0
        for layer in range(LAYERS):
            position += self.gaps[layer]
            starts.append(position)
            position += self.words * ROW_GROUP_SLOTS
        return starts, position

    def iteration_slots(self):
        return self.layer_starts()[1]

    def position_of(self, layer, circulant):
        return self.orders[layer].index(circulant)

    def pair_role(self, layer, circulant):
        """0 outside a pair, 1 for the earlier read of a same-word pair, 2 for the later one."""
        if layer not in self.pairs or circulant not in self.pairs[layer]:
            return 0
        other = [c for c in self.pairs[layer] if c != circulant][0]
        return 1 if self.position_of(layer, circulant) < self.position_of(layer, other) else 2

    def pair_offset(self, layer):
        """Lane distance from the later read's lane of a bit to the earlier read's lane."""
        first, second = sorted(self.pairs[layer], key=lambda c: self.position_of(layer, c))
        return ((second[1] - first[1]) % CIRCULANT) // self.words

    def slots(self):
        """Slots of one iteration: None for an idle slot, else (layer, row group, position, circulant)."""
        stream = []
        for layer in range(LAYERS):
            stream += [None] * self.gaps[layer]
            for row_group in range(self.words):
                for position in range(ROW_GROUP_SLOTS):
                    circulant = self.orders[layer][position]
                    stream.append(None if circulant is None else (layer, row_group, position, circulant))
        return stream

    def word_of(self, row_group, shift):
        lane_shift, word_shift = self.split(shift)
        word = (row_group + word_shift) % self.words
        rotation = (lane_shift + (1 if row_group + word_shift >= self.words else 0)) % self.lanes
        return word, rotation

    def accesses(self):
        """Every read of one iteration as (slot, column, word, writes, layer, row group, position, shift),
        grouped by word and in slot order."""
        starts, _ = self.layer_starts()
        by_word = {}
        for layer, order in enumerate(self.orders):
            for position, circulant in enumerate(order):
                if circulant is None:
                    continue
                column, shift = circulant
                writes = self.pair_role(layer, circulant) != 1
                for row_group in range(self.words):
                    word, _ = self.word_of(row_group, shift)
                    slot = starts[layer] + row_group * ROW_GROUP_SLOTS + position
                    by_word.setdefault((column, word), []).append(
                        (slot, column, word, writes, layer, row_group, position, shift))
        for items in by_word.values():
            items.sort()
        return by_word


def sign_groups(lanes):
    """Slots whose signs share one sign-memory word: as many as the word holds."""
    return SIGN_WORD_BITS // lanes


def choose_banks(rng, lanes):
    """Column-to-bank map with EVEN_READS circulants of every layer in bank 0."""
    members = np.zeros((LAYERS, BLOCKS), dtype=int)
    for layer, circulants in enumerate(BASE_MATRIX):
        for column, _ in circulants:
            members[layer, column] += 1
    wanted = np.full(LAYERS, EVEN_READS)
    limit = BANK_WORDS // (CIRCULANT // lanes)

    def cost(bank):
        zeros = members @ (1 - bank)
        columns = BLOCKS - int(bank.sum())
        return int(np.abs(zeros - wanted).sum()) + max(0, columns - limit) + max(0, BLOCKS - columns - limit)

    for _ in range(200):
        bank = rng.integers(0, 2, BLOCKS)
        current = cost(bank)
        for _ in range(4000):
            if current == 0:
                return [int(b) for b in bank]
            column = rng.integers(BLOCKS)
            bank[column] ^= 1
            trial = cost(bank)
            if trial <= current:
                current = trial
            else:
                bank[column] ^= 1
    raise SystemExit("no column-to-bank map found")


def access_distances(schedule):
    """Slot distance from each read back to the last write-back of its word in schedule order, over
    the cyclic schedule: (distance, reader, writer) for every read."""
    _, period = schedule.layer_starts()
    result = []
    for items in schedule.accesses().values():
        writers = [item for item in items if item[3]]
        for reader in items:
            earlier = [w for w in writers if w[0] < reader[0]]
            writer = earlier[-1] if earlier else writers[-1]
            distance = reader[0] - writer[0] + (0 if earlier else period)
            result.append((distance, reader, writer))
    return result


def order_cost(schedule, target=None):
    cost = 0
    floor = READ_TO_WRITE - 1 if target is None else target
    hits = 0
    for distance, *_ in access_distances(schedule):
        if distance < floor:
            cost += 1000 + (floor - distance)
        elif target is None and distance <= READ_TO_WRITE:
            cost += 1
        hits += distance == target

    # the later read of a pair takes the earlier one's change one stage after that read's last adder
    for layer, pair in schedule.pairs.items():
        first, second = sorted(schedule.position_of(layer, c) for c in pair)
        if second - first < PAIR_SPACING:
            cost += 1000

    # a test schedule must meet its target distance a few times
    if target is not None:
        cost += 100 * max(0, 4 - hits)
    return cost


def choose_orders(rng, bank_of, lanes, gaps, target=None):
    """Circulant order per layer: bank 0 on even positions, bank 1 on odd ones after an idle position 1."""
    orders = []
    for circulants in BASE_MATRIX:
        even = [c for c in circulants if bank_of[c[0]] == 0]
        odd = [c for c in circulants if bank_of[c[0]] == 1]
        order = [None] * ROW_GROUP_SLOTS
        order[0::2] = even
        order[1::2] = [None] + odd
        if order[0] is None or order[-1] is None:
            raise SystemExit("a row group must read at its first and last position")
        orders.append(order)
    schedule = Schedule(lanes, bank_of, orders, gaps)
    current = order_cost(schedule, target)

    # swap circulants of one bank inside a layer while the cost does not rise
    for _ in range(6000):
        if current == 0:
            break
        layer = int(rng.integers(LAYERS))
        parity = int(rng.integers(2))
        places = [p for p in range(parity, ROW_GROUP_SLOTS, 2) if orders[layer][p] is not None]
        first, second = rng.choice(places, 2, replace=False)
        order = orders[layer]
        order[first], order[second] = order[second], order[first]
        trial = order_cost(schedule, target)
        if trial <= current or rng.random() < 0.002:
            current = trial
        else:
            order[first], order[second] = order[second], order[first]
    return schedule, current


def simulate_decode(schedule, iterations=ITERATIONS):
    """Cycle model of the decode pipeline: a freeze part of D - 1 stages, then two write stages.
    An item is (column, word, bank, writes)."""
    slots = []
    for _ in range(iterations):
        for slot in schedule.slots():
            if slot is None:
                slots.append(None)
                continue
            layer, row_group, _, circulant = slot
            word, _ = schedule.word_of(row_group, circulant[1])
            writes = schedule.pair_role(layer, circulant) != 1
            slots.append((circulant[0], word, schedule.bank_of[circulant[0]], writes))

    def writing(item):
        return item is not None and item[0][3]

    depth = READ_TO_WRITE - 1
    freeze = [None] * depth
    write1 = write2 = None
    last_read = {}
    index = cycle = stalls = conflicts = stale = 0
    frozen = 0
    tag = 0
    while index < len(slots) or any(x is not None for x in freeze) or write1 or write2:
        # write-back and read of this cycle
        if writing(write2):
            read_tag = last_read.get(write2[0][:2])
            if read_tag is not None and read_tag > write2[1]:
                stale += 1
            if freeze[0] is not None and freeze[0][0][2] == write2[0][2]:
                conflicts += 1

        # decide whether the next cycle freezes
        command = slots[index] if index < len(slots) else None
        if frozen >= 2:
            next_frozen = frozen - 1
        else:
            hazard = False
            if command is not None:
                for item in (write1, freeze[depth - 1]):
                    if writing(item) and item[0][:2] == command[:2]:
                        hazard = True
                if writing(write1) and write1[0][2] == command[2]:
                    hazard = True
            if hazard and frozen == 1:
                raise AssertionError("stall longer than the write stages")
            next_frozen = STALL_CYCLES if hazard else 0

        # advance one cycle
        write2 = write1
        if frozen:
            stalls += 1
            write1 = None
        else:
            write1 = freeze[depth - 1]
            freeze = [None] + freeze[:-1]
        freeze[0] = None
        if not next_frozen and index < len(slots):
            if command is not None:
                tag += 1
                freeze[0] = (command, tag)
                last_read[command[:2]] = tag
            index += 1
        frozen = next_frozen
        cycle += 1
    return {"cycles": cycle, "stalls": stalls, "conflicts": conflicts, "stale": stale,
            "slots": len(slots)}


def simulate_transfer(schedule, output=True, load=True):
    """Cycles from the start of a transfer until the first decode read can be issued. The load
    writes the information blocks behind the output pass and then reads the parity blocks."""
    words = schedule.words
    queues = [[c for c in range(INFO_BLOCKS) if schedule.bank_of[c] == b] for b in (0, 1)]
    queue_word = [0, 0]
    queue_index = [0, 0]
    out_block = out_word = 0
    out_done = not output
    parity_reads = 0 if load else (BLOCKS - INFO_BLOCKS) * words
    cycle = 0
    while True:
        info_done = not load or (queue_index[0] >= len(queues[0]) and queue_index[1] >= len(queues[1]))
        if out_done and info_done and parity_reads == (BLOCKS - INFO_BLOCKS) * words:
            break

        def ready(bank):
            if not load or queue_index[bank] >= len(queues[bank]):
                return False
            block = queues[bank][queue_index[bank]]
            word = queue_word[bank]
            return out_done or block < out_block or (block == out_block and word < out_word)

        out_bank = None
        if not out_done:
            out_bank = schedule.bank_of[out_block]
        pick = None
        if info_done and out_done:
            parity_reads += 1
        elif out_bank is not None:
            if ready(1 - out_bank):
                pick = 1 - out_bank
        elif ready(0):
            pick = 0
        elif ready(1):
            pick = 1
        if pick is not None:
            queue_word[pick] += 1
            if queue_word[pick] == words:
                queue_word[pick] = 0
                queue_index[pick] += 1
        if not out_done:
            out_word += 1
            if out_word == words:
                out_word = 0
                out_block += 1
                out_done = out_block == INFO_BLOCKS
        cycle += 1
    return cycle + (LOAD_STAGES if load else OUTPUT_STAGES)


def codeword_figures(schedule):
    decode = simulate_decode(schedule)
    drain = 2
    transfer_both = simulate_transfer(schedule, output=True, load=True)
    transfer_load = simulate_transfer(schedule, output=False, load=True)
    transfer_output = simulate_transfer(schedule, output=True, load=False)
    body = DECODE_START_WAIT + COMMAND_STAGES + decode["cycles"] + drain
    return {
        "decode": decode,
        "sustained": transfer_both + body,
        "lone": transfer_load + body + transfer_output,
        "transfer": transfer_both,
    }


def last_writers(schedule, layer, circulant):
    """Writer of the word that each row group of a read finds in the banks, as (lane shift, word shift),
    in the first iteration and in later ones. The load stores every word at rotation 0."""
    by_word = schedule.accesses()
    first, later = [], []
    for row_group in range(schedule.words):
        word, _ = schedule.word_of(row_group, circulant[1])
        items = by_word[(circulant[0], word)]
        here = [i for i, item in enumerate(items) if item[4] == layer and item[5] == row_group
                and item[7] == circulant[1]][0]
        before = [item for item in items[:here] if item[3]]
        writers = [item for item in items if item[3]]
        first.append(schedule.split(before[-1][7]) if before else (0, 0))
        later.append(schedule.split((before or writers)[-1][7]))
    return first, later


def rotation_fields(schedule, layer, circulant):
    """Two candidate writers {rotation difference, word shift}, the row groups that take the second,
    and the row groups that find the load's rotation 0 in the first iteration."""
    lane_shift, _ = schedule.split(circulant[1])
    _, later = last_writers(schedule, layer, circulant)
    candidates = []
    for writer in later:
        if writer not in candidates:
            candidates.append(writer)
    if len(candidates) > 2:
        raise SystemExit(f"layer {layer} circulant {circulant}: {len(candidates)} previous writers")
    candidates += candidates[-1:] * (2 - len(candidates))
    fields = [((lane_shift - writer_lane) % schedule.lanes, writer_word) for writer_lane, writer_word in candidates]
    second_mask = sum(1 << g for g, writer in enumerate(later) if writer == candidates[1] != candidates[0])

    # row groups whose word is met first in the first iteration
    by_word = schedule.accesses()
    load_mask = 0
    for row_group in range(schedule.words):
        word, _ = schedule.word_of(row_group, circulant[1])
        items = by_word[(circulant[0], word)]
        here = [i for i, item in enumerate(items) if item[4] == layer and item[5] == row_group
                and item[7] == circulant[1]][0]
        if not any(item[3] for item in items[:here]):
            load_mask |= 1 << row_group
    return fields, second_mask, load_mask


def output_fields(schedule, column):
    """Last writer of each word of a column in an iteration: two candidates {lane shift, word shift}
    and the words that take the second."""
    by_word = schedule.accesses()
    writers = []
    for word in range(schedule.words):
        last = [item for item in by_word[(column, word)] if item[3]][-1]
        writers.append(schedule.split(last[7]))
    candidates = []
    for writer in writers:
        if writer not in candidates:
            candidates.append(writer)
    if len(candidates) > 2:
        raise SystemExit(f"column {column}: {len(candidates)} last writers")
    candidates += candidates[-1:] * (2 - len(candidates))
    mask = sum(1 << word for word, writer in enumerate(writers) if writer == candidates[1] != candidates[0])
    return candidates, mask


def sv_table(name, width, selector_width, values, comment):
    lines = [f"  // {comment}",
             f"  function automatic logic [{width - 1}:0] {name}(input logic [{selector_width - 1}:0] index);",
             "    case (index)"]
    for index, value in values:
        lines.append(f"      {selector_width}'d{index}: return {width}'h{value:x};")
    lines += [f"      default: return {width}'h0;", "    endcase", "  endfunction", ""]
    return lines


def pack(fields):
    value = 0
    for width, field in fields:
        if not 0 <= int(field) < 1 << width:
            raise SystemExit(f"schedule field value {int(field)} does not fit {width} bits")
        value = (value << width) | int(field)
    return value


def entry_fields(schedule):
    word = (schedule.words - 1).bit_length()
    lane = (schedule.lanes - 1).bit_length()
    rows = schedule.words
    return (
        ("valid", 1), ("last", 1), ("bank", 1), ("bank_index", 5), ("word_shift", word), ("lane_shift", lane),
        ("pair_first", 1), ("pair_second", 1), ("pair", PAIR_BITS), ("mask", 1), ("rotation_a", lane),
        ("previous_word_a", word), ("rotation_b", lane), ("previous_word_b", word), ("second_rows", rows),
        ("load_rows", rows),
    )


def column_fields(schedule):
    word = (schedule.words - 1).bit_length()
    lane = (schedule.lanes - 1).bit_length()
    return (
        ("bank", 1), ("bank_index", 5), ("lane_shift_a", lane), ("word_shift_a", word), ("lane_shift_b", lane),
        ("word_shift_b", word), ("second_words", schedule.words),
    )


def entry_values(schedule):
    """Layer entries, indexed by layer * 32 + position."""
    values = []
    for layer in range(LAYERS):
        order = schedule.orders[layer]
        last_position = max(p for p, c in enumerate(order) if c is not None)
        for position, circulant in enumerate(order):
            if circulant is None:
                continue
            column, shift = circulant
            lane_shift, word_shift = schedule.split(shift)
            role = schedule.pair_role(layer, circulant)
            (first, second), second_rows, load_rows = rotation_fields(schedule, layer, circulant)
            fields = dict(valid=1, last=position == last_position, bank=schedule.bank_of[column],
                          bank_index=schedule.bank_index[column], word_shift=word_shift, lane_shift=lane_shift,
                          pair_first=role == 1, pair_second=role == 2,
                          pair=sorted(schedule.pairs).index(layer) if role else 0,
                          mask=(layer, circulant) == MISSING_EDGE[:2],
                          rotation_a=first[0], previous_word_a=first[1], rotation_b=second[0],
                          previous_word_b=second[1], second_rows=second_rows, load_rows=load_rows)
            values.append((layer * 32 + position,
                           pack([(width, fields[name]) for name, width in entry_fields(schedule)])))
    return values


def column_values(schedule):
    values = []
    for column in range(BLOCKS):
        (first, second), mask = output_fields(schedule, column)
        fields = dict(bank=schedule.bank_of[column], bank_index=schedule.bank_index[column],
                      lane_shift_a=first[0], word_shift_a=first[1], lane_shift_b=second[0],
                      word_shift_b=second[1], second_words=mask)
        values.append((column, pack([(width, fields[name]) for name, width in column_fields(schedule)])))
    return values


def queue_values(schedule):
    """Load order of the information blocks of each bank."""
    values = []
    for bank in (0, 1):
        blocks = [c for c in range(INFO_BLOCKS) if schedule.bank_of[c] == bank]
        for index, block in enumerate(blocks):
            values.append((bank * 32 + index, block))
    return values


def struct_lines(name, fields):
    lines = ["  typedef struct packed {"]
    for field, width in fields:
        kind = "logic" if width == 1 else f"logic [{width - 1}:0]"
        lines.append(f"    {kind:<11} {field};")
    return lines + [f"  }} {name};", ""]


def emit_package(schedule, command):
    lanes = schedule.lanes
    pair_layers = sorted(schedule.pairs)
    lines = [
        "// LDPC decoder schedule",
        f"// Generated by tools/make_schedule.py, do not edit. Command: {command}",
        "",
        "package ds_fec_schedule_pkg;",
        "",
        "  import ds_fec_pkg::*;",
        "",
        f"  localparam int SCHEDULE_LANES  = {lanes};",
        f"  localparam int READ_TO_WRITE   = {READ_TO_WRITE};",
        f"  localparam int STALL_CYCLES    = {STALL_CYCLES};",
        f"  localparam int ROW_GROUP_SLOTS = {ROW_GROUP_SLOTS};",
        f"  localparam int SIGN_GROUPS     = {schedule.sign_groups};",
        f"  localparam int SIGN_WORDS      = {schedule.iteration_slots() // schedule.sign_groups};",
        f"  localparam int MAX_PAIRS       = {MAX_PAIRS};",
        f"  localparam int PAIRS           = {len(pair_layers)};",
        f"  localparam int PAIR_BITS       = {PAIR_BITS};",
        f"  localparam int POSITION_BITS   = {(ROW_GROUP_SLOTS - 1).bit_length()};",
        "  localparam int RESULT_BITS     = POSITION_BITS + 2 * MAG_BITS;",
        "",
        "  // A pair's change R_new - R_old lies in -28..28",
        "  localparam int DELTA_BITS      = MAG_BITS + 2;",
        "",
        "  // Missing edge of the parity chain: layer, row group and lane",
        f"  localparam int MASK_LAYER      = {MISSING_EDGE[0]};",
        f"  localparam int MASK_ROW_GROUP  = {MISSING_EDGE[2] % schedule.words};",
        f"  localparam int MASK_LANE       = {MISSING_EDGE[2] // schedule.words};",
        "",
    ]
    for bank in (0, 1):
        queue = sum(schedule.bank_of[c] == bank for c in range(INFO_BLOCKS))
        lines.append(f"  localparam int BANK{bank}_QUEUE     = {queue};")
    lines.append("")
    lines += struct_lines("layer_entry_t", entry_fields(schedule))
    lines += struct_lines("column_entry_t", column_fields(schedule))
    entry_width = sum(width for _, width in entry_fields(schedule))
    column_width = sum(width for _, width in column_fields(schedule))
    lines += sv_table("pair_layer", 3, PAIR_BITS, list(enumerate(pair_layers)), "Layer of each same-word pair")
    lines += sv_table("pair_offset", 6, PAIR_BITS,
                      [(index, schedule.pair_offset(layer)) for index, layer in enumerate(pair_layers)],
                      "Lane of a bit in a pair's earlier read, counted from its lane in the later one")
    lines += sv_table("layer_gap", 4, 3, list(enumerate(schedule.gaps)), "Idle slots before a layer")
    lines += sv_table("layer_entry", entry_width, 8, entry_values(schedule),
                      "Read entry of a layer position, indexed by layer * 32 + position")
    lines += sv_table("column_entry", column_width, 6, column_values(schedule),
                      "Bank, index in the bank and last writers of a column block")
    lines += sv_table("load_queue", 6, 6, queue_values(schedule),
                      "Information-block load order of each bank, indexed by bank * 32 + place")
    lines += ["endpackage", ""]
    return "\n".join(lines)


def build(lanes, seed, target=None, odd_gaps=False):
    rng = np.random.default_rng(seed)
    bank_of = choose_banks(rng, lanes)
    words = CIRCULANT // lanes
    if (BLOCKS - sum(bank_of)) * words > BANK_WORDS or sum(bank_of) * words > BANK_WORDS:
        raise SystemExit(f"{lanes} lanes: a bank holds more than {BANK_WORDS} words")

    # pad each iteration to whole sign words with idle slots before layer 0
    base = LAYERS * words * ROW_GROUP_SLOTS
    gaps = [0] * LAYERS
    if odd_gaps:
        gaps[2] = gaps[3] = 1
    while (base + sum(gaps)) % sign_groups(lanes):
        gaps[0] += 2
    schedule, cost = choose_orders(rng, bank_of, lanes, gaps, target)
    if target is None:
        # add idle slots where the order alone leaves a read too close to its write-back
        for _ in range(20):
            if cost < 1000:
                break
            for distance, reader, _ in access_distances(schedule):
                if distance <= READ_TO_WRITE - 2:
                    gaps[reader[4]] += 6
            schedule, cost = choose_orders(rng, bank_of, lanes, gaps)
        if cost >= 1000:
            raise SystemExit(f"{lanes} lanes: a read stays inside the freeze part of its write-back")

    sign_words = schedule.iteration_slots() // schedule.sign_groups
    if sign_words > BANK_WORDS:
        raise SystemExit(f"{lanes} lanes: {sign_words} sign words, the sign memory has {BANK_WORDS}")
    return schedule


def report(schedule, testing):
    """Check the rules in the cycle model and print the figures; False if the model stopped."""
    lanes = schedule.lanes
    distances = [distance for distance, *_ in access_distances(schedule)]
    smallest = min(distances)
    if smallest < READ_TO_WRITE - 1 and not testing:
        raise SystemExit(f"{lanes} lanes: a read {smallest} slots after its write-back's read")
    try:
        figures = codeword_figures(schedule)
    except AssertionError as error:
        if not testing:
            raise SystemExit(f"{lanes} lanes: {error}")
        print(f"{lanes} lanes: cycle model stopped: {error}")
        return False
    decode = figures["decode"]
    if decode["conflicts"] or decode["stale"]:
        message = f"{lanes} lanes: {decode['conflicts']} bank conflicts, {decode['stale']} stale reads"
        if not testing:
            raise SystemExit(message)
        print(message)
    if testing:
        print(f"{lanes} lanes: test schedule, {distances.count(smallest)} reads "
              f"at the smallest distance {smallest}")
    pairs = ", ".join(f"layer {layer} column {pair[0][0]} offset {schedule.pair_offset(layer)}"
                      for layer, pair in sorted(schedule.pairs.items()))
    print(f"{lanes} lanes: D {READ_TO_WRITE}, bank columns {schedule.bank_columns}, "
          f"layer gaps {schedule.gaps}, slots per iteration {schedule.iteration_slots()}, "
          f"sign words {schedule.iteration_slots() // schedule.sign_groups} of {schedule.sign_groups} slots")
    print(f"{lanes} lanes: same-word pairs: {pairs}")
    print(f"{lanes} lanes: smallest read distance {smallest}, "
          f"stalls {decode['stalls']}, bank conflicts {decode['conflicts']}, stale reads {decode['stale']}")
    print(f"{lanes} lanes: decode {decode['cycles']} cycles, transfer {figures['transfer']} cycles, "
          f"codeword {figures['sustained']} cycles sustained, {figures['lone']} cycles alone", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="rtl/ds_fec_schedule_pkg.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=LANES,
                        help="lane count of the written package, for a core built with another LANES")
    parser.add_argument("--distance", type=int,
                        help="test schedule: place reads exactly this many slots after a write-back's read")
    parser.add_argument("--odd-gaps", action="store_true",
                        help="test schedule: one idle slot before layers 2 and 3, so reads meet write-backs in their bank")
    arguments = parser.parse_args()
    testing = arguments.distance is not None or arguments.odd_gaps
    if CIRCULANT % arguments.lanes:
        parser.error(f"{arguments.lanes} lanes do not divide a {CIRCULANT}-bit block")

    # build and check the written schedule
    print(f"{arguments.lanes} lanes: searching bank map and circulant orders", flush=True)
    schedule = build(arguments.lanes, arguments.seed, arguments.distance, arguments.odd_gaps)
    report(schedule, testing)

    # give the other lane counts' figures for comparison, without writing them
    if not testing and arguments.lanes == LANES:
        for lanes in RECORD_LANES:
            print(f"{lanes} lanes: figures only", flush=True)
            report(build(lanes, arguments.seed), testing)

    options = [f"--seed {arguments.seed}"] if arguments.seed != 1 else []
    options += [f"--lanes {arguments.lanes}"] if arguments.lanes != LANES else []
    options += [f"--distance {arguments.distance}"] if arguments.distance is not None else []
    options += ["--odd-gaps"] if arguments.odd_gaps else []
    command = " ".join(["python3 tools/make_schedule.py"] + options)
    pathlib.Path(arguments.output).write_text(emit_package(schedule, command))
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
