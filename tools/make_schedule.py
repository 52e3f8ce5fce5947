#!/usr/bin/env python3
"""LDPC decoder schedule generator"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from model.code import BASE_MATRIX, BLOCKS, CIRCULANT, INFO_BLOCKS, ITERATIONS, LAYERS  # noqa: E402

# Pipeline figures of rtl/ds_fec_ldpc_core.sv
READ_TO_WRITE = 41
STALL_CYCLES = 2
ROW_GROUP_SLOTS = 34
SIGN_GROUPS = 6
COMMAND_STAGES = 3
LOAD_STAGES = 6
DECODE_START_WAIT = 4
BANK_WORDS = 256

LANE_CHOICES = (45, 40)
INFO_BYTES_PER_BLOCK = CIRCULANT // 8


class Schedule:
    def __init__(self, lanes, bank_of, orders, gaps):
        self.lanes = lanes
        self.words = CIRCULANT // lanes
        self.bank_of = bank_of
        self.orders = orders
        self.gaps = gaps
        self.shift = {(layer, column): shift
                      for layer, circulants in enumerate(BASE_MATRIX) for column, shift in circulants}
        self.uses = {column: [layer for layer in range(LAYERS) if (layer, column) in self.shift]
                     for column in range(BLOCKS)}

        # index of each column inside its bank
        self.bank_index = {}
        counts = [0, 0]
        for column in range(BLOCKS):
            self.bank_index[column] = counts[bank_of[column]]
            counts[bank_of[column]] += 1
        self.bank_columns = counts

    def split(self, shift):
        return shift // self.words, shift % self.words

    def previous_layer(self, layer, column):
        uses = self.uses[column]
        return uses[uses.index(layer) - 1]

    def first_use(self, layer, column):
        return self.uses[column][0] == layer

    def iteration_slots(self):
        return sum(self.gaps) + LAYERS * self.words * ROW_GROUP_SLOTS

    def slots(self):
        """Slots of one iteration: None for an idle slot, else (layer, row group, position, column)."""
        stream = []
        for layer in range(LAYERS):
            stream += [None] * self.gaps[layer]
            for row_group in range(self.words):
                for position in range(ROW_GROUP_SLOTS):
                    column = self.orders[layer][position]
                    stream.append(None if column is None else (layer, row_group, position, column))
        return stream

    def word_of(self, layer, row_group, column):
        lane_shift, word_shift = self.split(self.shift[(layer, column)])
        word = (row_group + word_shift) % self.words
        rotation = (lane_shift + (1 if row_group + word_shift >= self.words else 0)) % self.lanes
        return word, rotation


def choose_banks(rng):
    """Column-to-bank map: layer 0 splits 17/16, layers 1 to 4 split 17/17."""
    members = np.zeros((LAYERS, BLOCKS), dtype=int)
    for layer, circulants in enumerate(BASE_MATRIX):
        for column, _ in circulants:
            members[layer, column] = 1
    wanted = np.array([len(c) // 2 for c in BASE_MATRIX])

    def cost(bank):
        ones = members @ bank
        return int(np.abs(ones - wanted).sum()) + max(0, abs(2 * int(bank.sum()) - BLOCKS) - 1)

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


def pair_distances(schedule):
    """Smallest read-to-read slot distance for each consecutive use of a column block."""
    starts = []
    position = 0
    for layer in range(LAYERS):
        position += schedule.gaps[layer]
        starts.append(position)
        position += schedule.words * ROW_GROUP_SLOTS
    period = position

    where = [{column: index for index, column in enumerate(order) if column is not None}
             for order in schedule.orders]
    result = []
    for column in range(BLOCKS):
        uses = schedule.uses[column]
        for index, layer in enumerate(uses):
            writer = uses[index - 1]
            wrap = period if index == 0 else 0
            smallest = None
            for word in range(schedule.words):
                writer_group = (word - schedule.split(schedule.shift[(writer, column)])[1]) % schedule.words
                reader_group = (word - schedule.split(schedule.shift[(layer, column)])[1]) % schedule.words
                write_slot = starts[writer] + writer_group * ROW_GROUP_SLOTS + where[writer][column]
                read_slot = starts[layer] + reader_group * ROW_GROUP_SLOTS + where[layer][column] + wrap
                distance = read_slot - write_slot
                smallest = distance if smallest is None else min(smallest, distance)
            result.append((column, writer, layer, smallest))
    return result


def order_cost(schedule, target=None):
    cost = 0
    distances = [distance for *_, distance in pair_distances(schedule)]
    floor = READ_TO_WRITE - 1 if target is None else target
    for distance in distances:
        if distance < floor:
            cost += 1000 + (floor - distance)
        elif target is None and distance <= READ_TO_WRITE:
            cost += 1

    # a test schedule must meet its target distance a few times
    if target is not None:
        cost += 100 * max(0, 4 - distances.count(target))
    return cost


def choose_orders(rng, bank_of, lanes, gaps, target=None):
    """Column order per layer: bank 0 on even positions, bank 1 on odd ones."""
    orders = []
    for circulants in BASE_MATRIX:
        columns = [column for column, _ in circulants]
        even = [c for c in columns if bank_of[c] == 0]
        odd = [c for c in columns if bank_of[c] == 1]
        # leave a short bank's idle slot at position 1 or 0, so that every row group ends at position 33
        order = [None] * ROW_GROUP_SLOTS
        order[0::2] = [None] * (ROW_GROUP_SLOTS // 2 - len(even)) + even
        order[1::2] = [None] * (ROW_GROUP_SLOTS // 2 - len(odd)) + odd
        if order[0] is None or order[-1] is None:
            raise SystemExit("a row group must read at its first and last position")
        orders.append(order)
    schedule = Schedule(lanes, bank_of, orders, gaps)
    current = order_cost(schedule, target)

    # swap columns of one bank inside a layer while the cost does not rise
    for step in range(20000):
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


def simulate_decode(schedule, iterations=ITERATIONS, perturb=None):
    """Cycle model of the decode pipeline: a freeze part of D - 1 stages, then two write stages."""
    slots = []
    for iteration in range(iterations):
        for slot in schedule.slots():
            if slot is None:
                slots.append(None)
                continue
            layer, row_group, position, column = slot
            word, _ = schedule.word_of(layer, row_group, column)
            slots.append((column, word, schedule.bank_of[column]))
    if perturb:
        slots = perturb(slots)

    depth = READ_TO_WRITE - 1
    freeze = [None] * depth
    write1 = write2 = None
    last_read = {}
    index = cycle = stalls = conflicts = stale = 0
    frozen = 0
    tag = 0
    while index < len(slots) or any(x is not None for x in freeze) or write1 or write2:
        # write-back and read of this cycle
        if write2 is not None:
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
                    if item is not None and item[0][:2] == command[:2]:
                        hazard = True
                if write1 is not None and write1[0][2] == command[2]:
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
    """Cycles from the start of a transfer until the first decode read can be issued."""
    words = schedule.words
    queues = [[c for c in range(INFO_BLOCKS, BLOCKS) if schedule.bank_of[c] == b]
              + [c for c in range(INFO_BLOCKS) if schedule.bank_of[c] == b] for b in (0, 1)]
    queue_word = [0, 0]
    queue_index = [0, 0]
    out_block = out_word = 0
    out_done = not output
    cycle = 0
    loaded = 0
    while True:
        load_done = not load or (queue_index[0] >= len(queues[0]) and queue_index[1] >= len(queues[1]))
        if out_done and load_done:
            break

        def ready(bank):
            if not load or queue_index[bank] >= len(queues[bank]):
                return False
            block = queues[bank][queue_index[bank]]
            word = queue_word[bank]
            return (block >= INFO_BLOCKS or out_done or block < out_block
                    or (block == out_block and word < out_word))

        out_bank = None
        if not out_done:
            out_bank = schedule.bank_of[out_block]
        pick = None
        if out_bank is not None:
            if ready(1 - out_bank):
                pick = 1 - out_bank
        elif ready(0):
            pick = 0
        elif ready(1):
            pick = 1
        if pick is not None:
            loaded += 1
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
    return cycle + LOAD_STAGES + 1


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
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def entry_values(schedule):
    """Layer entries {valid, last, first_use, bank, bank_index, word_shift, lane_shift,
    rotation_later, previous_word_shift}, indexed by layer * 64 + position."""
    values = []
    for layer in range(LAYERS):
        order = schedule.orders[layer]
        last_position = max(p for p, c in enumerate(order) if c is not None)
        for position, column in enumerate(order):
            if column is None:
                continue
            lane_shift, word_shift = schedule.split(schedule.shift[(layer, column)])
            previous = schedule.previous_layer(layer, column)
            previous_lane, previous_word = schedule.split(schedule.shift[(previous, column)])
            later = (lane_shift - previous_lane) % schedule.lanes
            value = pack([(1, 1), (1, position == last_position), (1, schedule.first_use(layer, column)),
                          (1, schedule.bank_of[column]), (5, schedule.bank_index[column]),
                          (4, word_shift), (6, lane_shift), (6, later), (4, previous_word)])
            values.append((layer * 64 + position, value))
    return values


def column_values(schedule):
    """Column entries {bank, bank_index, last lane shift, last word shift}."""
    values = []
    for column in range(BLOCKS):
        last = schedule.uses[column][-1]
        lane_shift, word_shift = schedule.split(schedule.shift[(last, column)])
        values.append((column, pack([(1, schedule.bank_of[column]), (5, schedule.bank_index[column]),
                                     (6, lane_shift), (4, word_shift)])))
    return values


def queue_values(schedule):
    """Load order of each bank: parity blocks first, then information blocks."""
    values = []
    for bank in (0, 1):
        blocks = ([c for c in range(INFO_BLOCKS, BLOCKS) if schedule.bank_of[c] == bank]
                  + [c for c in range(INFO_BLOCKS) if schedule.bank_of[c] == bank])
        for index, block in enumerate(blocks):
            values.append((bank * 32 + index, block))
    return values


def emit_package(schedules, command):
    lines = [
        "// LDPC decoder schedule",
        f"// Generated by tools/make_schedule.py, do not edit. Command: {command}",
        "",
        "package ds_fec_schedule_pkg;",
        "",
        "  import ds_fec_pkg::*;",
        "",
        f"  localparam int READ_TO_WRITE   = {READ_TO_WRITE};",
        f"  localparam int STALL_CYCLES    = {STALL_CYCLES};",
        f"  localparam int ROW_GROUP_SLOTS = {ROW_GROUP_SLOTS};",
        f"  localparam int SIGN_GROUPS     = {SIGN_GROUPS};",
        "  localparam int WORD_BITS       = (WORDS > 8) ? 4 : 3;",
        "",
        "  typedef struct packed {",
        "    logic       valid;",
        "    logic       last;",
        "    logic       first_use;",
        "    logic       bank;",
        "    logic [4:0] bank_index;",
        "    logic [3:0] word_shift;",
        "    logic [5:0] lane_shift;",
        "    logic [5:0] rotation_later;",
        "    logic [3:0] previous_word_shift;",
        "  } layer_entry_t;",
        "",
        "  typedef struct packed {",
        "    logic       bank;",
        "    logic [4:0] bank_index;",
        "    logic [5:0] lane_shift;",
        "    logic [3:0] word_shift;",
        "  } column_entry_t;",
        "",
    ]
    for lanes, schedule in schedules.items():
        lines.append(f"  // {lanes} lanes")
        lines.append(f"  localparam int SIGN_WORDS_{lanes}   = {schedule.iteration_slots() // SIGN_GROUPS};")
        lines.append(f"  localparam int BANK0_BLOCKS_{lanes} = {schedule.bank_columns[0]};")
        lines.append(f"  localparam int BANK1_BLOCKS_{lanes} = {schedule.bank_columns[1]};")
        lines.append("")
        lines += sv_table(f"layer_gap_{lanes}", 4, 3, list(enumerate(schedule.gaps)),
                          "Idle slots before a layer")
        lines += sv_table(f"layer_entry_{lanes}", 29, 9, entry_values(schedule),
                          "Read entry of a layer position, indexed by layer * 64 + position")
        lines += sv_table(f"column_entry_{lanes}", 16, 6, column_values(schedule),
                          "Bank, index in the bank and last shift of a column block")
        lines += sv_table(f"load_queue_{lanes}", 6, 6, queue_values(schedule),
                          "Load order of each bank, indexed by bank * 32 + place")
    lines += [
        "  // Selection by lane count",
        "  localparam int SIGN_WORDS   = (LANES == 40) ? SIGN_WORDS_40 : SIGN_WORDS_45;",
        "  localparam int BANK0_BLOCKS = (LANES == 40) ? BANK0_BLOCKS_40 : BANK0_BLOCKS_45;",
        "  localparam int BANK1_BLOCKS = (LANES == 40) ? BANK1_BLOCKS_40 : BANK1_BLOCKS_45;",
        "",
        "  function automatic logic [3:0] layer_gap(input logic [2:0] layer);",
        "    return (LANES == 40) ? layer_gap_40(layer) : layer_gap_45(layer);",
        "  endfunction",
        "",
        "  function automatic layer_entry_t layer_entry(input logic [8:0] index);",
        "    return (LANES == 40) ? layer_entry_40(index) : layer_entry_45(index);",
        "  endfunction",
        "",
        "  function automatic column_entry_t column_entry(input logic [5:0] index);",
        "    return (LANES == 40) ? column_entry_40(index) : column_entry_45(index);",
        "  endfunction",
        "",
        "  function automatic logic [5:0] load_queue(input logic [5:0] index);",
        "    return (LANES == 40) ? load_queue_40(index) : load_queue_45(index);",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def build(lanes, seed, target=None, odd_gaps=False):
    rng = np.random.default_rng(seed)
    bank_of = choose_banks(rng)
    words = CIRCULANT // lanes
    if (BLOCKS - sum(bank_of)) * words > BANK_WORDS or sum(bank_of) * words > BANK_WORDS:
        raise SystemExit(f"{lanes} lanes: a bank holds more than {BANK_WORDS} words")

    # pad each iteration to whole sign words with idle slots before layer 0
    base = LAYERS * words * ROW_GROUP_SLOTS
    gaps = [0] * LAYERS
    if odd_gaps:
        gaps[2] = gaps[3] = 1
    while (base + sum(gaps)) % SIGN_GROUPS:
        gaps[0] += 2
    schedule, cost = choose_orders(rng, bank_of, lanes, gaps, target)
    if target is not None:
        return schedule

    # add idle slots where the order alone leaves a read too close to its write-back
    for _ in range(20):
        if cost < 1000:
            break
        for column, writer, layer, distance in pair_distances(schedule):
            if distance <= READ_TO_WRITE - 2:
                gaps[layer] += 6
        schedule, cost = choose_orders(rng, bank_of, lanes, gaps)
    if cost >= 1000:
        raise SystemExit(f"{lanes} lanes: a read stays inside the freeze part of its write-back")
    return schedule


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="rtl/ds_fec_schedule_pkg.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--distance", type=int,
                        help="test schedule: place reads exactly this many slots after a read of the same word")
    parser.add_argument("--odd-gaps", action="store_true",
                        help="test schedule: one idle slot before layers 2 and 3, so reads meet write-backs in their bank")
    arguments = parser.parse_args()
    testing = arguments.distance is not None or arguments.odd_gaps

    schedules = {}
    for lanes in LANE_CHOICES:
        print(f"{lanes} lanes: searching bank map and column orders", flush=True)
        schedule = build(lanes, arguments.seed, arguments.distance, arguments.odd_gaps)
        schedules[lanes] = schedule

        # check the rules and report the figures
        distances = pair_distances(schedule)
        try:
            figures = codeword_figures(schedule)
        except AssertionError as error:
            if not testing:
                raise SystemExit(f"{lanes} lanes: {error}")
            print(f"{lanes} lanes: cycle model stopped: {error}")
            continue
        decode = figures["decode"]
        if decode["conflicts"] or decode["stale"]:
            message = f"{lanes} lanes: {decode['conflicts']} bank conflicts, {decode['stale']} stale reads"
            if not testing:
                raise SystemExit(message)
            print(message)
        if testing:
            smallest = min(d for *_, d in distances)
            print(f"{lanes} lanes: test schedule, {sum(d == smallest for *_, d in distances)} read pairs "
                  f"at the smallest distance {smallest}")
        print(f"{lanes} lanes: D {READ_TO_WRITE}, bank columns {schedule.bank_columns}, "
              f"layer gaps {schedule.gaps}, slots per iteration {schedule.iteration_slots()}")
        print(f"{lanes} lanes: smallest read distance {min(d for *_, d in distances)}, "
              f"stalls {decode['stalls']}, bank conflicts {decode['conflicts']}, stale reads {decode['stale']}")
        print(f"{lanes} lanes: decode {decode['cycles']} cycles, transfer {figures['transfer']} cycles, "
              f"codeword {figures['sustained']} cycles sustained, {figures['lone']} cycles alone")

    options = [f"--seed {arguments.seed}"] if arguments.seed != 1 else []
    options += [f"--distance {arguments.distance}"] if arguments.distance is not None else []
    options += ["--odd-gaps"] if arguments.odd_gaps else []
    command = " ".join(["python3 tools/make_schedule.py"] + options)
    pathlib.Path(arguments.output).write_text(emit_package(schedules, command))
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
