#!/usr/bin/env python3
# ============================================================================
# frame_schedule.py
# Builds, checks and writes the lane frame schedule
# ============================================================================
"""Write rtl/frame_schedule_pkg.sv, the static frame schedule of the lanes.

Usage: frame_schedule.py [--check] [--report LANES] [OUTPUT]

The schedule is searched with a fixed seed, checked against every resource
and timing rule below, and written as SystemVerilog functions of LANES.
With --check the script compares the file with a fresh build instead.
"""

import copy
import random
import sys
from itertools import permutations
from dataclasses import dataclass, field
from pathlib import Path

STREAMS = 4
EQ_DELAYS = 16
NB_DELAYS = 8

# ============================================================================
# Pipeline offsets, in rows after the row that issues a slot
# ============================================================================

WRITE_DELAY = 5        # update write issued this many rows after its read
HOLD_DELAY = 6         # group sum is collected from the lane accumulator
COLLECT_LATENCY = 3    # collection row to rounded result
ERROR_LATENCY = 4      # collection row to error register
SHIFT_READY = 21       # first row with the normalized shift valid
UPDATE_ROUND = 5       # update slot to its round and saturate row
RMW_GAP = 4            # tap-window read row to its earliest write row

# Window positions of chip pairs, see the frame schedule section
CANCEL_POSITIONS = 17
RAW_POSITIONS = 10
REGEN_POSITIONS = 9

WINDOW_CANCEL = 0
WINDOW_RAW = 1
WINDOW_REGEN = 2

REGION_EQ = 0
REGION_MATCHED = 1
REGION_REGEN = 2

KIND_Y = 0
KIND_Z = 1
KIND_R = 2

# ============================================================================
# Lane shares
# ============================================================================

# Per pair: lanes, equalizer taps per lane, regeneration streams per lane
SHARES = {
    5: [((0, 1), 12, {0: 4, 2: 3}),
        ((2, 3), 12, {1: 4, 3: 3}),
        ((4,), 16, {2: 2, 3: 2})],
    6: [((0, 1), 11, {0: 4, 3: 1}),
        ((2, 3), 11, {1: 4, 3: 1}),
        ((4, 5), 10, {2: 4, 3: 2})],
    7: [((0, 1), 10, {0: 4}),
        ((2, 3), 10, {1: 4}),
        ((4, 5), 10, {2: 4}),
        ((6,), 4, {3: 8})],
}

# Lanes in the order that they take the equalizer taps, by index 16s + k.
# Pair 2 is dealt second because its lanes hang above the window spine over
# lanes 1 and 2, so a stream that two pairs share is read by two lanes that
# stand one above the other (lanes 1 and 4, then 5 and 2, at six lanes).
EQUALIZER_ORDER = {
    5: (0, 1, 4, 2, 3),
    6: (0, 1, 4, 5, 2, 3),
    7: (0, 1, 4, 5, 2, 3, 6),
}

SEED = 7
ATTEMPTS = 2000
NODES = 60000

# Hand-placed orders tried ahead of the search: (idle, gap uses, uses)
PREFERRED = {
    6: [(1, 3, ["mf", "mf", 3, 0, 0, 0, 0, "mf", "mf", "mf"]),
        (1, 3, ["mf", "mf", 3, "mf", 1, 1, 1, 1, "mf", "mf"]),
        (0, 4, ["mf", "mf", 3, 3, "mf", "mf", "mf", 2, 2, 2, 2, "mf"])],
}


@dataclass
class Slot:
    op: str              # fa, fb, update, mf, regen
    tap: int             # index in the lane's equalizer or neighbor list
    chip: int = 0        # 0 for chip a, 1 for chip b
    read: bool = False
    stream: int = 0      # regeneration stream of the group
    first: bool = False
    last: bool = False


@dataclass
class Pair:
    lanes: tuple
    eq_count: int
    streams: dict
    eq_taps: dict = field(default_factory=dict)      # lane -> [(s, k)]
    nb_taps: dict = field(default_factory=dict)      # lane -> [(s, k)]
    slots: list = field(default_factory=list)
    start_update: int = 0
    writes: dict = field(default_factory=dict)      # row -> word


def frame_cycles(lanes):
    return -(-320 // lanes)


def build_shares(lanes):
    pairs = [Pair(lanes=entry[0], eq_count=entry[1], streams=dict(entry[2]))
             for entry in SHARES[lanes]]
    pair_of = {lane: pair for pair in pairs for lane in pair.lanes}
    assert sorted(EQUALIZER_ORDER[lanes]) == sorted(pair_of)
    order = [(stream, delay) for stream in range(STREAMS) for delay in range(EQ_DELAYS)]
    position = 0
    for lane in EQUALIZER_ORDER[lanes]:
        pair = pair_of[lane]
        pair.eq_taps[lane] = order[position:position + pair.eq_count]
        position += pair.eq_count
    assert position == STREAMS * EQ_DELAYS

    # Neighbor taps: each stream's delays go in order to the lanes that take it
    next_delay = [0] * STREAMS
    for pair in pairs:
        for lane in pair.lanes:
            pair.nb_taps[lane] = []
            for stream in sorted(pair.streams):
                for _ in range(pair.streams[stream]):
                    pair.nb_taps[lane].append((stream, next_delay[stream]))
                    next_delay[stream] += 1
    assert next_delay == [NB_DELAYS] * STREAMS
    return pairs


def layout(pair, frame, idle, gap, tokens):
    """Place one pair's slots: filter a, idle, gap uses, update, rest."""
    slots = []
    for index in range(pair.eq_count):
        slots.append(Slot("fa", index, 0, True))
    slots.extend([None] * idle)

    matched = 0
    regen_next = {stream: [] for stream in pair.streams}
    lane = pair.lanes[0]
    for index, (stream, _) in enumerate(pair.nb_taps[lane]):
        regen_next[stream].append(index)

    def use(token):
        nonlocal matched
        if token == "mf":
            tap = matched
            matched += 1
            return [Slot("mf", tap, 0, True), Slot("mf", tap, 1)]
        tap = regen_next[token].pop(0)
        return [Slot("regen", tap, 0, True, token), Slot("regen", tap, 1, False, token)]

    for token in tokens[:gap]:
        slots.extend(use(token))
    pair.start_update = len(slots)
    for index in range(pair.eq_count):
        slots.append(Slot("update", index, 0, True))
        slots.append(Slot("fb", index, 1))
    for token in tokens[gap:]:
        slots.extend(use(token))
    if len(slots) > frame:
        return False
    slots.extend([None] * (frame - len(slots)))
    pair.slots = slots
    pair.writes = {}
    for row, slot in enumerate(slots):
        if slot is not None and slot.op == "update":
            pair.writes[row + WRITE_DELAY] = slot.tap
    return True


def output_of(slot):
    if slot.op in ("fa", "fb"):
        return (KIND_Y, 0, slot.chip)
    if slot.op == "mf":
        return (KIND_Z, 0, slot.chip)
    return (KIND_R, slot.stream, slot.chip)


def mark_groups(pair):
    """Set first and last on runs of one output in each accumulator."""
    for chip in (0, 1):
        rows = [row for row, slot in enumerate(pair.slots)
                if slot is not None and slot.op != "update" and slot.chip == chip]
        for position, row in enumerate(rows):
            slot = pair.slots[row]
            before = pair.slots[rows[position - 1]] if position > 0 else None
            after = pair.slots[rows[position + 1]] if position + 1 < len(rows) else None
            slot.first = before is None or output_of(before) != output_of(slot)
            slot.last = after is None or output_of(after) != output_of(slot)


def check(pairs, frame):
    """Return the collection table, or None when a rule is broken."""
    # One access per tap memory per row
    for pair in pairs:
        for row in pair.writes:
            if row >= frame:
                return None
            slot = pair.slots[row]
            if slot is not None and slot.read:
                return None

    # Filter a results must reach the error before the first update
    last_fa = max(pair.eq_count - 1 for pair in pairs)
    error_row = last_fa + HOLD_DELAY + ERROR_LATENCY
    for pair in pairs:
        if pair.start_update + 3 < error_row:
            return None
        if pair.start_update + UPDATE_ROUND < SHIFT_READY:
            return None

    # Collections: one output per row
    collect = {}
    for pair in pairs:
        mark_groups(pair)
        for row, slot in enumerate(pair.slots):
            if slot is None or slot.op == "update" or not slot.last:
                continue
            when = row + HOLD_DELAY
            output = output_of(slot)
            if when in collect:
                if collect[when]["output"] != output:
                    return None
                collect[when]["lanes"] |= set(pair.lanes)
            else:
                collect[when] = {"output": output, "lanes": set(pair.lanes)}

    # Frames must not overlap in the reduction
    rows = sorted(collect)
    if rows[-1] - frame >= rows[0] - 1:
        return None

    # Both chips of z and y leave in order
    spans = {}
    for row in rows:
        spans.setdefault(collect[row]["output"], []).append(row)
    for kind in (KIND_Y, KIND_Z):
        if spans[(kind, 0, 0)][-1] >= spans[(kind, 0, 1)][-1]:
            return None

    # Regenerated samples of a frame complete well before the next frame's
    regen_rows = [row for row in rows if collect[row]["output"][0] == KIND_R]
    if regen_rows[-1] + COLLECT_LATENCY + 4 >= regen_rows[0] + frame:
        return None

    # Accumulators for outputs collected more than once
    intervals = sorted((span[0], span[-1], output) for output, span in spans.items()
                       if len(span) > 1)
    free_at = []
    assign = {}
    for first, last, output in intervals:
        for index, end in enumerate(free_at):
            if end < first:
                free_at[index] = last
                assign[output] = index
                break
        else:
            assign[output] = len(free_at)
            free_at.append(last)
    for row in rows:
        output = collect[row]["output"]
        span = spans[output]
        collect[row]["first"] = row == span[0]
        collect[row]["last"] = row == span[-1]
        collect[row]["index"] = assign.get(output, 0)
    return {"collect": collect, "accumulators": max(1, len(free_at))}


def compositions(total, parts):
    if parts == 1:
        yield (total,)
        return
    for head in range(1, total - parts + 2):
        for rest in compositions(total - head, parts - 1):
            yield (head,) + rest


def token_orders(pair):
    """Use sequences built from whole stream blocks and up to three MF runs."""
    lane = pair.lanes[0]
    count = len(pair.nb_taps[lane])
    orders = set()
    for parts in (1, 2, 3):
        for sizes in compositions(count, parts):
            blocks = [("mf",) * size for size in sizes]
            blocks += [(stream,) * number for stream, number in pair.streams.items()]
            for order in permutations(range(len(blocks))):
                orders.add(sum((blocks[index] for index in order), ()))
    return sorted(orders, key=str)


def pair_options(pair, frame, earliest):
    uses = 2 * len(pair.nb_taps[pair.lanes[0]])
    options = []
    for tokens in token_orders(pair):
        for idle in range(0, 4):
            for gap in range(0, uses + 1):
                start = pair.eq_count + idle + 2 * gap
                end = start + 2 * pair.eq_count + 2 * (uses - gap)
                if start >= earliest and end <= frame:
                    options.append((idle, gap, list(tokens)))
    return options


def collisions(pairs):
    """True when two pairs hand different outputs to one collection row."""
    seen = {}
    for pair in pairs:
        mark_groups(pair)
        for row, slot in enumerate(pair.slots):
            if slot is None or slot.op == "update" or not slot.last:
                continue
            output = output_of(slot)
            if seen.setdefault(row + HOLD_DELAY, output) != output:
                return True
    return False


def search(lanes):
    frame = frame_cycles(lanes)
    generator = random.Random(SEED * 100 + lanes)
    pairs = build_shares(lanes)
    last_fa = max(pair.eq_count - 1 for pair in pairs)
    earliest = max(last_fa + HOLD_DELAY + ERROR_LATENCY - 3, SHIFT_READY - UPDATE_ROUND)
    options = []
    for number, pair in enumerate(pairs):
        choices = pair_options(pair, frame, earliest)
        generator.shuffle(choices)
        if lanes in PREFERRED:
            choices.insert(0, PREFERRED[lanes][number])
        options.append(choices)
    tried = 0
    nodes = 0
    best = None

    def place(depth):
        nonlocal tried, best, nodes
        nodes += 1
        if depth == len(pairs):
            tried += 1
            result = check(pairs, frame)
            if result is not None and result["accumulators"] <= 4:
                score = (result["accumulators"], len(result["collect"]))
                if best is None or score < best[0]:
                    best = (score, [copy.deepcopy(pair) for pair in pairs], result)
            return
        for idle, gap, tokens in options[depth]:
            if tried > ATTEMPTS or nodes > NODES or (best is not None and best[0][0] <= 2):
                return
            if not layout(pairs[depth], frame, idle, gap, tokens):
                continue
            if collisions(pairs[:depth + 1]):
                continue
            place(depth + 1)

    place(0)
    if best is None:
        raise SystemExit(f"no schedule found for {lanes} lanes")
    pairs = best[1]
    for pair in pairs:
        mark_groups(pair)
    return pairs, best[2]


# ============================================================================
# Derived tables
# ============================================================================

def candidates_of(pair, lane):
    """Window samples that a lane reads, and the index of each slot's sample."""
    found = []
    select = []
    for slot in pair.slots:
        if slot is None:
            select.append(0)
            continue
        if slot.op in ("fa", "fb", "update"):
            stream, delay = pair.eq_taps[lane][slot.tap]
            offset = 1 if slot.op == "fb" else 0
            location = (WINDOW_CANCEL, stream, 15 - delay + offset)
        elif slot.op == "mf":
            stream, delay = pair.nb_taps[lane][slot.tap]
            location = (WINDOW_RAW, stream, delay + slot.chip)
        else:
            stream, delay = pair.nb_taps[lane][slot.tap]
            location = (WINDOW_REGEN, 0, 7 - delay + slot.chip)
        if location not in found:
            found.append(location)
        select.append(found.index(location))
    return found, select


def word_of(pair, slot):
    if slot.op in ("fa", "fb", "update"):
        return REGION_EQ, slot.tap
    if slot.op == "mf":
        return REGION_MATCHED, slot.tap
    return REGION_REGEN, slot.tap


def tap_locations(pairs):
    """Tap-window address to (pair, half, word)."""
    table = {}
    for number, pair in enumerate(pairs):
        for half, lane in enumerate(pair.lanes):
            for index, (stream, delay) in enumerate(pair.eq_taps[lane]):
                table[16 * stream + delay] = (number, half, index)
            for index, (stream, delay) in enumerate(pair.nb_taps[lane]):
                for bank in (0, 1):
                    address = 64 + 32 * bank + 8 * stream + delay
                    table[address] = (number, half, 16 + 16 * bank + index)
    assert sorted(table) == list(range(128))
    return table


def window_rows(pair, frame):
    """Free rows, and free rows that may start an equalizer tap read-modify-write."""
    busy = set(pair.writes)
    busy |= {row for row, slot in enumerate(pair.slots) if slot is not None and slot.read}
    free = [row for row in range(frame) if row not in busy]
    last_write = max(pair.writes)
    equalizer = [row for row in free if row > last_write
                 and any(other >= row + RMW_GAP for other in free)]
    return free, equalizer


# ============================================================================
# SystemVerilog output
# ============================================================================

def bits(value, width):
    return f"{width}'d{value}"


def emit(all_plans):
    lines = []
    out = lines.append
    out("// " + "=" * 76)
    out("// frame_schedule_pkg.sv")
    out("// Lane frame schedule tables, generated")
    out("// " + "=" * 76)
    out("")
    out("// Written by scripts/frame_schedule.py. Edit that script, not this file.")
    out("")
    out("package frame_schedule_pkg;")
    out("")
    out("    typedef struct packed {")
    out("        logic       read;")
    out("        logic       write;")
    out("        logic [1:0] region;")
    out("        logic [3:0] word;")
    out("        logic       free;")
    out("        logic       equalizer_window;")
    out("    } memory_row_t;")
    out("")
    out("    typedef struct packed {")
    out("        logic valid;")
    out("        logic read;")
    out("        logic update;")
    out("        logic conj_sample;")
    out("        logic matched;")
    out("        logic chip_b;")
    out("        logic first;")
    out("    } slot_row_t;")
    out("")
    out("    typedef struct packed {")
    out("        logic       valid;")
    out("        logic [6:0] lanes;")
    out("        logic [1:0] kind;")
    out("        logic [1:0] stream;")
    out("        logic       chip_b;")
    out("        logic [1:0] index;")
    out("        logic       first;")
    out("        logic       last;")
    out("    } collect_row_t;")
    out("")
    out("    typedef struct packed {")
    out("        logic [1:0] window;")
    out("        logic [1:0] stream;")
    out("        logic [4:0] position;")
    out("    } candidate_t;")
    out("")
    out("    typedef struct packed {")
    out("        logic [1:0] pair;")
    out("        logic       half;")
    out("        logic [5:0] word;")
    out("    } tap_location_t;")
    out("")

    def scalar_function(name, values):
        out(f"    function automatic int {name}(input int lanes);")
        out("        case (lanes)")
        for lanes, value in values.items():
            out(f"            {lanes}: return {value};")
        out(f"            default: return {values[6]};")
        out("        endcase")
        out("    endfunction")
        out("")

    scalar_function("frame_cycles", {l: p["frame"] for l, p in all_plans.items()})
    scalar_function("pair_count", {l: len(p["pairs"]) for l, p in all_plans.items()})
    scalar_function("candidate_count",
                    {l: max(len(c) for c in p["candidates"].values()) for l, p in all_plans.items()})
    scalar_function("accumulator_count",
                    {l: p["result"]["accumulators"] for l, p in all_plans.items()})
    scalar_function("last_write_row",
                    {l: max(max(pair.writes) for pair in p["pairs"]) for l, p in all_plans.items()})
    scalar_function("regen_outputs",
                    {l: 2 * STREAMS for l in all_plans})
    scalar_function("windowed_pairs",
                    {l: sum(1 << number for number, pair in enumerate(p["pairs"])
                            if window_rows(pair, p["frame"])[1])
                     for l, p in all_plans.items()})

    # Memory rows
    out("    function automatic memory_row_t memory_row(input int lanes, input int pair,")
    out("                                               input logic [6:0] row);")
    out("        memory_row_t entry;")
    out("        entry = '0;")
    for lanes, plan in all_plans.items():
        out(f"        if (lanes == {lanes}) begin")
        for number, pair in enumerate(plan["pairs"]):
            free, equalizer = window_rows(pair, plan["frame"])
            out(f"            if (pair == {number}) begin")
            out("                case (row)")
            for row in range(plan["frame"]):
                fields = []
                slot = pair.slots[row]
                if slot is not None and slot.read:
                    region, word = word_of(pair, slot)
                    fields.append("entry.read = 1'b1;")
                    fields.append(f"entry.region = {bits(region, 2)};")
                    fields.append(f"entry.word = {bits(word, 4)};")
                elif row in pair.writes:
                    fields.append("entry.write = 1'b1;")
                    fields.append(f"entry.word = {bits(pair.writes[row], 4)};")
                if row in free:
                    fields.append("entry.free = 1'b1;")
                if row in equalizer:
                    fields.append("entry.equalizer_window = 1'b1;")
                if fields:
                    out(f"                    7'd{row}: begin " + " ".join(fields) + " end")
            out("                    default: ;")
            out("                endcase")
            out("            end")
        out("        end")
    out("        return entry;")
    out("    endfunction")
    out("")

    # Slot rows
    out("    function automatic slot_row_t slot_row(input int lanes, input int pair,")
    out("                                           input logic [6:0] row);")
    out("        slot_row_t entry;")
    out("        entry = '0;")
    for lanes, plan in all_plans.items():
        out(f"        if (lanes == {lanes}) begin")
        for number, pair in enumerate(plan["pairs"]):
            out(f"            if (pair == {number}) begin")
            out("                case (row)")
            for row in range(plan["frame"]):
                slot = pair.slots[row]
                if slot is None:
                    continue
                value = "1'b1, " + ", ".join([
                    "1'b1" if slot.read else "1'b0",
                    "1'b1" if slot.op == "update" else "1'b0",
                    "1'b1" if slot.op in ("update", "mf") else "1'b0",
                    "1'b1" if slot.op == "mf" else "1'b0",
                    "1'b1" if slot.chip else "1'b0",
                    "1'b1" if slot.first else "1'b0"])
                out(f"                    7'd{row}: entry = '{{{value}}};")
            out("                    default: ;")
            out("                endcase")
            out("            end")
        out("        end")
    out("        return entry;")
    out("    endfunction")
    out("")

    # Operand selects
    out("    function automatic logic [4:0] select_row(input int lanes, input int lane,")
    out("                                              input logic [6:0] row);")
    out("        logic [4:0] select;")
    out("        select = '0;")
    for lanes, plan in all_plans.items():
        out(f"        if (lanes == {lanes}) begin")
        for lane, select in sorted(plan["selects"].items()):
            out(f"            if (lane == {lane}) begin")
            out("                case (row)")
            for row, value in enumerate(select):
                if value:
                    out(f"                    7'd{row}: select = 5'd{value};")
            out("                    default: ;")
            out("                endcase")
            out("            end")
        out("        end")
    out("        return select;")
    out("    endfunction")
    out("")

    # Collections
    out("    function automatic collect_row_t collect_row(input int lanes, input logic [6:0] row);")
    out("        collect_row_t entry;")
    out("        entry = '0;")
    for lanes, plan in all_plans.items():
        out(f"        if (lanes == {lanes}) begin")
        out("            case (row)")
        for row, item in sorted(plan["result"]["collect"].items()):
            slot_row = row - HOLD_DELAY
            mask = sum(1 << lane for lane in item["lanes"])
            kind, stream, chip = item["output"]
            value = ", ".join(["1'b1", bits(mask, 7), bits(kind, 2), bits(stream, 2),
                               f"1'b{chip}", bits(item["index"], 2),
                               "1'b1" if item["first"] else "1'b0",
                               "1'b1" if item["last"] else "1'b0"])
            out(f"                7'd{slot_row}: entry = '{{{value}}};")
        out("                default: ;")
        out("            endcase")
        out("        end")
    out("        return entry;")
    out("    endfunction")
    out("")

    # Candidates
    out("    function automatic candidate_t candidate(input int lanes, input int lane, input int index);")
    out("        candidate_t entry;")
    out("        entry = '0;")
    for lanes, plan in all_plans.items():
        out(f"        if (lanes == {lanes}) begin")
        for lane, found in sorted(plan["candidates"].items()):
            out(f"            if (lane == {lane}) begin")
            out("                case (index)")
            for index, (window, stream, position) in enumerate(found):
                out(f"                    {index}: entry = '{{{bits(window, 2)}, {bits(stream, 2)}, {bits(position, 5)}}};")
            out("                    default: ;")
            out("                endcase")
            out("            end")
        out("        end")
    out("        return entry;")
    out("    endfunction")
    out("")

    # Tap window locations
    out("    function automatic tap_location_t tap_location(input int lanes, input logic [6:0] address);")
    out("        tap_location_t entry;")
    out("        entry = '0;")
    for lanes, plan in all_plans.items():
        out(f"        if (lanes == {lanes}) begin")
        out("            case (address)")
        for address, (pair, half, word) in sorted(plan["taps"].items()):
            out(f"                7'd{address}: entry = '{{{bits(pair, 2)}, 1'b{half}, {bits(word, 6)}}};")
        out("                default: ;")
        out("            endcase")
        out("        end")
    out("        return entry;")
    out("    endfunction")
    out("")
    out("endpackage")
    return "\n".join(lines) + "\n"


def plan_all():
    plans = {}
    for lanes in (5, 6, 7):
        pairs, result = search(lanes)
        frame = frame_cycles(lanes)
        candidates = {}
        selects = {}
        for pair in pairs:
            for lane in pair.lanes:
                found, select = candidates_of(pair, lane)
                assert len(found) <= 32
                candidates[lane] = found
                selects[lane] = select
        plans[lanes] = {"frame": frame, "pairs": pairs, "result": result,
                        "candidates": candidates, "selects": selects,
                        "taps": tap_locations(pairs)}
    return plans


def report(plan):
    names = {"fa": "A", "fb": "B", "update": "U", "mf": "M", "regen": "R"}
    for number, pair in enumerate(plan["pairs"]):
        text = ""
        for row, slot in enumerate(pair.slots):
            if row in pair.writes:
                mark = "w"
            else:
                mark = ""
            if slot is None:
                text += "." + mark
            else:
                tag = names[slot.op]
                if slot.op == "regen":
                    tag += str(slot.stream)
                text += tag + mark
            text += " "
        print(f"pair {number} lanes {pair.lanes} update from {pair.start_update}:")
        print("  " + text)
    for row, item in sorted(plan["result"]["collect"].items()):
        print(f"  collect row {row}: output {item['output']} lanes {sorted(item['lanes'])}"
              f" index {item['index']} first {item['first']} last {item['last']}")
    print(f"  accumulators {plan['result']['accumulators']}")
    print(f"  candidates {[len(c) for c in plan['candidates'].values()]}")


def main(argv):
    output = Path(__file__).resolve().parent.parent / "rtl" / "frame_schedule_pkg.sv"
    checking = False
    report_lanes = None
    arguments = list(argv)
    while arguments:
        argument = arguments.pop(0)
        if argument == "--check":
            checking = True
        elif argument == "--report":
            report_lanes = int(arguments.pop(0))
        else:
            output = Path(argument)
    plans = plan_all()
    if report_lanes is not None:
        report(plans[report_lanes])
        return 0
    text = emit(plans)
    if checking:
        if not output.exists() or output.read_text() != text:
            print(f"{output} differs from the generator")
            return 1
        print(f"{output} matches the generator")
        return 0
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
