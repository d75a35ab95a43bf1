#!/usr/bin/env python3
"""Writes rtl/lane/enc_lane_schedule_pkg.sv, the lane's stage schedules for 1, 2 and 3 butterflies."""

import argparse
import itertools
import math

# Stage kinds, in table order.
KINDS = ["CROSS", "ROW8", "ROW4", "ROW2", "ROW1", "LIFT", "OUT"]
ROW_STRIDE = {"ROW8": 8, "ROW4": 4, "ROW2": 2, "ROW1": 1}
GROUPS = {"CROSS": 128, "ROW8": 256, "ROW4": 256, "ROW2": 256, "ROW1": 256, "LIFT": 256, "OUT": 256}

# Operation classes of a butterfly slot.
CLASSES = {"CROSS": 0, "INROW": 1, "LIFT": 2, "S2": 3, "S1": 4, "PW": 5}

# Staging SRAMs: X0..X2, Y0..Y2.
READ_CODES = {"CAPTURE": 1, "DIRECT": 2, "HOLD": 3}
WRITE_CODES = {"A": 1, "B": 2}

PERIOD_MAX = 32
OFFSET_BITS = 5
DELAY_MAX = 7
DELAY_BITS = 3
PIPELINE = 7            # op request cycle to the cycle its results are formed
WORD_SIZES = [6, 6, 4]


def ram_of(position):
    return 0 if position < 6 else (1 if position < 12 else 2)


class Schedule:
    """Activities of one stage kind, each at a group delay and an offset in the period."""

    def __init__(self, kind, period):
        self.kind = kind
        self.period = period
        self.items = []

    def add(self, cycle, **activity):
        activity["delay"], activity["offset"] = divmod(cycle, self.period)
        self.items.append(activity)

    def normalise(self):
        first = min(a["delay"] * self.period + a["offset"] for a in self.items)
        for a in self.items:
            a["delay"], a["offset"] = divmod(a["delay"] * self.period + a["offset"] - first, self.period)
        last = max(a["delay"] * self.period + a["offset"] for a in self.items)
        self.end = divmod(last, self.period)
        if max(a["delay"] for a in self.items) > DELAY_MAX:
            raise SystemExit(f"{self.kind}: group delay above {DELAY_MAX}")


def in_row(butterflies, stride):
    """Orders the eight pairs of a row and places each word's read and write."""
    lowers = [p for p in range(16) if not p & stride]
    shortest = math.ceil(8 / butterflies)
    for period in range(shortest, shortest + 3):
        best = None
        seen = set()
        slots = list(range(8)) + [None] * (period * butterflies - 8)
        for order in itertools.permutations(slots):
            assignment = [0] * 8
            for slot, pair in enumerate(order):
                if pair is not None:
                    assignment[pair] = slot // butterflies
            assignment = tuple(assignment)
            if assignment in seen:
                continue
            seen.add(assignment)
            plan = place_words(period, lowers, stride, assignment)
            if plan is None:
                continue
            score = (max(plan["latency"]), sum(plan["latency"]), assignment)
            if best is None or score < best[0]:
                best = (score, assignment, plan)
        if best is not None:
            break
    assignment, plan = best[1], best[2]
    schedule = Schedule(f"ROW{stride}", period)
    slot = [0] * period
    for pair in sorted(range(8), key=lambda i: (assignment[i], lowers[i])):
        cycle = assignment[pair]
        schedule.add(cycle, what="op", butterfly=slot[cycle], cls="INROW", position=lowers[pair])
        slot[cycle] += 1
    add_words(schedule, plan)
    schedule.add(-2, what="twiddle", select=0)
    return schedule, plan


def place_words(period, lowers, stride, assignment):
    first = [None] * 3
    last = [None] * 3
    for pair, cycle in enumerate(assignment):
        for position in (lowers[pair], lowers[pair] + stride):
            k = ram_of(position)
            first[k] = cycle if first[k] is None else min(first[k], cycle)
            last[k] = cycle if last[k] is None else max(last[k], cycle)
    return place_reads_writes(period, first, last)


def place_reads_writes(period, first, last):
    reads, writes, latency = [], [], []
    for k in range(3):
        best = None
        for read in range(first[k] - 2, first[k] - 2 - period, -1):
            if last[k] > read + period + 2:
                break
            write = last[k] + PIPELINE
            while write % period == read % period:
                write += 1
            if write > first[k] + period + 6:
                continue
            if best is None or write - read < best[1] - best[0]:
                best = (read, write)
        if best is None:
            return None
        reads.append(best[0])
        writes.append(best[1])
        latency.append(best[1] - best[0])
    return {"reads": reads, "writes": writes, "latency": latency, "first": first}


def add_words(schedule, plan, gang="MAIN"):
    for k in range(3):
        read = plan["reads"][k]
        schedule.add(read, what="read", gang=gang, ram=k, code="CAPTURE", row="A")
        if read + 2 == plan["first"][k]:
            schedule.add(read + 2, what="view", ram=k, a_direct=True, b_direct=True)
        schedule.add(plan["writes"][k], what="write", gang=gang, ram=k, code="A")


def cross_row(butterflies):
    """Places the two reads, the issue cycles and the two writes of each word pair."""
    cycles = [math.ceil(n / butterflies) for n in WORD_SIZES]
    best = None
    for period in range(sum(cycles), sum(cycles) + 4):
        for order in itertools.permutations(range(3)):
            starts = {}
            cycle = 0
            for k in order:
                starts[k] = cycle
                cycle += cycles[k]
            words = []
            for k in range(3):
                option = cross_word(period, starts[k], starts[k] + cycles[k] - 1)
                if option is None:
                    break
                words.append(option)
            else:
                score = (max(max(w["latency"]) for w in words), period, order)
                if best is None or score < best[0]:
                    best = (score, period, starts, words)
        if best is not None:
            break
    period, starts, words = best[1], best[2], best[3]
    schedule = Schedule("CROSS", period)
    for k in range(3):
        for issue in range(cycles[k]):
            for b in range(butterflies):
                slot = issue * butterflies + b
                if slot < WORD_SIZES[k]:
                    position = [0, 6, 12][k] + slot
                    schedule.add(starts[k] + issue, what="op", butterfly=b, cls="CROSS", position=position)
        w = words[k]
        first_row, second_row = w["first_row"], "B" if w["first_row"] == "A" else "A"
        schedule.add(w["first"], what="read", gang="MAIN", ram=k, code="CAPTURE", row=first_row)
        schedule.add(w["second"], what="read", gang="MAIN", ram=k, code="DIRECT", row=second_row)
        for issue in range(cycles[k]):
            schedule.add(starts[k] + issue, what="view", ram=k,
                         a_direct=(first_row == "B"), b_direct=(first_row == "A"))
        schedule.add(w["write_a"], what="write", gang="MAIN", ram=k, code="A")
        schedule.add(w["write_b"], what="write", gang="MAIN", ram=k, code="B")
    schedule.add(-2, what="twiddle", select=0)
    return schedule, {"latency": [l for w in words for l in w["latency"]]}


def cross_word(period, first_op, last_op):
    best = None
    for second in range(first_op - 2, first_op - period - 2, -1):
        for first in range(second - 1, second - period, -1):
            if first_op < first + 3 or last_op > first + period + 2:
                continue
            for write_a in range(last_op + PIPELINE, last_op + PIPELINE + period):
                for write_b in range(max(write_a + 1, last_op + PIPELINE + 1), write_a + period):
                    if write_b > first_op + period + 6:
                        continue
                    access = [first, second, write_a, write_b]
                    if len({a % period for a in access}) != 4:
                        continue
                    # The second word is used straight from the read data, so no
                    # other access may reach the port until its last issue.
                    if any(second < a + m * period <= last_op - 2 for a in access for m in range(-3, 4)
                           if not (a == second and m == 0)):
                        continue
                    for first_row in ("A", "B"):
                        read_a = first if first_row == "A" else second
                        read_b = second if first_row == "A" else first
                        latency = (write_a - read_a, write_b - read_b)
                        score = (max(latency), sum(latency))
                        if best is None or score < best[0]:
                            best = (score, {"first": first, "second": second, "write_a": write_a,
                                            "write_b": write_b, "first_row": first_row, "latency": latency})
    return None if best is None else best[1]


def lift(butterflies):
    period = math.ceil(16 / butterflies)
    schedule = Schedule("LIFT", period)
    first = [None] * 3
    last = [None] * 3
    for position in range(16):
        cycle, b = divmod(position, butterflies)
        schedule.add(cycle, what="op", butterfly=b, cls="LIFT", position=position)
        k = ram_of(position)
        first[k] = cycle if first[k] is None else first[k]
        last[k] = cycle
    plan = place_reads_writes(period, first, last)
    add_words(schedule, plan, gang="Y")
    for k in range(3):
        schedule.add(-2, what="read", gang="X", ram=k, code="DIRECT", row="A")
    return schedule, plan


def output(butterflies):
    """Strides 2 and 1 on one butterfly and c = pk U + A on the other, one row each 16 steps."""
    dilate = 2 if butterflies == 1 else 1
    product_start = 22 if butterflies == 1 else 25
    shift = product_start - 25
    transform = 0 if butterflies == 1 else 1
    schedule = Schedule("OUT", 16 * dilate)

    def step(s, odd=False):
        return dilate * s + (1 if odd and dilate == 2 else 0)

    schedule.add(step(-6), what="twiddle", select=0)
    # With one butterfly the transform issues on odd cycles, so the Y reads and the
    # stride-2 twiddles that feed it move to odd cycles too: each read or capture must
    # come after the last issue that needs the old word, even when a hold stops the
    # phase between the two.
    schedule.add(step(-2, True), what="twcap2")
    schedule.add(step(14, True), what="twiddle", select=1)
    schedule.add(step(16), what="twcap1")
    for k, s in enumerate((-4, -3, -2)):
        schedule.add(step(s, True), what="read", gang="Y", ram=k, code="CAPTURE", row="A")
    for i in range(8):
        block, half = divmod(i, 2)
        schedule.add(step(2 * i, True), what="op", butterfly=transform, cls="S2", position=4 * block + half)
        schedule.add(step(17 + 2 * i, True), what="op", butterfly=transform, cls="S1", position=2 * i)
    for s in range(0, 16):
        schedule.add(step(s, True), what="view", ram=None, a_direct=False, b_direct=False)
    for k, s in enumerate((14, 20, 24)):
        schedule.add(step(s + shift), what="read", gang="X", ram=k, code="HOLD", row="A")
    for j, s in enumerate((20, 21, 22, 23, 24)):
        schedule.add(step(s + shift), what="key", ram=j)
    for m in range(8):
        schedule.add(step(27 + m + shift), what="e1", pair=m)
    for p in range(16):
        schedule.add(step(product_start + p), what="op", butterfly=0, cls="PW", position=p)
    schedule.add(step(product_start + 15) + PIPELINE, what="end")
    return schedule, {"latency": []}


def check(schedule):
    """Fails on two accesses to one SRAM port in one offset of the period."""
    ports = {}
    for a in schedule.items:
        if a["what"] in ("read", "write"):
            key = (a["gang"], a["ram"])
        elif a["what"] == "twiddle":
            key = ("T", 0)
        elif a["what"] == "key":
            key = ("K", a["ram"])
        elif a["what"] == "op":
            key = ("BF", a["butterfly"])
        else:
            continue
        slot = (key, a["offset"])
        if slot in ports:
            raise SystemExit(f"{schedule.kind}: two uses of {key} at offset {a['offset']}")
        ports[slot] = a


def build(butterflies):
    schedules = {}
    notes = []
    builders = [("CROSS", lambda: cross_row(butterflies))]
    builders += [(k, lambda s=s: in_row(butterflies, s)) for k, s in ROW_STRIDE.items()]
    builders += [("LIFT", lambda: lift(butterflies)), ("OUT", lambda: output(butterflies))]
    for kind, make in builders:
        schedule, plan = make()
        schedule.normalise()
        check(schedule)
        schedules[kind] = schedule
        latency = max(plan["latency"]) if plan["latency"] else 0
        length = (GROUPS[kind] - 1 + schedule.end[0]) * schedule.period + schedule.end[1] + 1
        notes.append((kind, schedule.period, latency, length))
    return schedules, notes


# Entry layout, least significant field first.
FIELDS = []
for b in range(3):
    FIELDS += [(f"OP{b}_VALID", 1), (f"OP{b}_CLASS", 3), (f"OP{b}_POSITION", 4), (f"OP{b}_DELAY", DELAY_BITS)]
FIELDS += [("VIEW_A_DIRECT", 3), ("VIEW_B_DIRECT", 3)]
for s in range(6):
    FIELDS += [(f"RAM{s}_READ", 2), (f"RAM{s}_READ_ROW", 1), (f"RAM{s}_READ_DELAY", DELAY_BITS),
               (f"RAM{s}_WRITE", 2), (f"RAM{s}_WRITE_DELAY", DELAY_BITS)]
FIELDS += [("TWIDDLE_READ", 1), ("TWIDDLE_SELECT", 1), ("TWIDDLE_DELAY", DELAY_BITS)]
FIELDS += [("TWCAP2_LOAD", 1), ("TWCAP2_DELAY", DELAY_BITS), ("TWCAP1_LOAD", 1), ("TWCAP1_DELAY", DELAY_BITS)]
for j in range(5):
    FIELDS += [(f"KEY{j}_READ", 1), (f"KEY{j}_DELAY", DELAY_BITS)]
FIELDS += [("E1_VALID", 1), ("E1_PAIR", 3), ("E1_DELAY", DELAY_BITS)]

FIELD_AT = {}
_bit = 0
for _name, _width in FIELDS:
    FIELD_AT[_name] = (_bit, _width)
    _bit += _width
ENTRY_BITS = _bit


def pack(schedules):
    """Returns the table as a list of entries, one per kind and offset."""
    entries = []
    for kind in KINDS:
        schedule = schedules[kind]
        rows = [dict() for _ in range(PERIOD_MAX)]
        for a in schedule.items:
            e = rows[a["offset"]]
            d = a["delay"]

            def put(name, value):
                if name in e and e[name] != value:
                    raise SystemExit(f"{kind}: {name} set twice at offset {a['offset']}")
                e[name] = value

            w = a["what"]
            if w == "op":
                b = a["butterfly"]
                put(f"OP{b}_VALID", 1)
                put(f"OP{b}_CLASS", CLASSES[a["cls"]])
                put(f"OP{b}_POSITION", a["position"])
                put(f"OP{b}_DELAY", d)
            elif w == "view":
                rams = range(3) if a["ram"] is None else [a["ram"]]
                for k in rams:
                    e["VIEW_A_DIRECT"] = e.get("VIEW_A_DIRECT", 0) | (int(a["a_direct"]) << k)
                    e["VIEW_B_DIRECT"] = e.get("VIEW_B_DIRECT", 0) | (int(a["b_direct"]) << k)
            elif w in ("read", "write"):
                gangs = ["X", "Y"] if a["gang"] == "MAIN" else [a["gang"]]
                for g in gangs:
                    s = (0 if g == "X" else 3) + a["ram"]
                    if w == "read":
                        put(f"RAM{s}_READ", READ_CODES[a["code"]])
                        put(f"RAM{s}_READ_ROW", 1 if a["row"] == "B" else 0)
                        put(f"RAM{s}_READ_DELAY", d)
                    else:
                        put(f"RAM{s}_WRITE", WRITE_CODES[a["code"]])
                        put(f"RAM{s}_WRITE_DELAY", d)
            elif w == "twiddle":
                put("TWIDDLE_READ", 1)
                put("TWIDDLE_SELECT", a["select"])
                put("TWIDDLE_DELAY", d)
            elif w == "twcap2":
                put("TWCAP2_LOAD", 1)
                put("TWCAP2_DELAY", d)
            elif w == "twcap1":
                put("TWCAP1_LOAD", 1)
                put("TWCAP1_DELAY", d)
            elif w == "key":
                put(f"KEY{a['ram']}_READ", 1)
                put(f"KEY{a['ram']}_DELAY", d)
            elif w == "e1":
                put("E1_VALID", 1)
                put("E1_PAIR", a["pair"])
                put("E1_DELAY", d)
        for e in rows:
            value = 0
            for name, field in e.items():
                at, width = FIELD_AT[name]
                assert field < (1 << width), (kind, name, field)
                value |= field << at
            entries.append(value)
    return entries


def masks(schedules):
    """Positions that each butterfly's operands and results can reach, for pruning the crossbars."""
    m = {}
    names = ["A_VIEW", "A_NOISE", "A_MIDDLE", "A_FINISHED", "B_VIEW", "B_MIDDLE", "B_COLLECTED",
             "W_TWIDDLE", "W_TWCAP2", "W_TWCAP1", "W_KEY", "LO_WORD", "HI_WORD", "HI_COLLECT", "LO_MIDDLE", "HI_MIDDLE"]
    for name in names:
        m[name] = [0, 0, 0]
    for kind, schedule in schedules.items():
        stride = ROW_STRIDE.get(kind, 0)
        for a in schedule.items:
            if a["what"] != "op":
                continue
            b, p, cls = a["butterfly"], a["position"], a["cls"]
            if cls == "CROSS":
                m["A_VIEW"][b] |= 1 << p
                m["B_VIEW"][b] |= 1 << p
                m["LO_WORD"][b] |= 1 << p
                m["HI_COLLECT"][b] |= 1 << p
                m["W_TWIDDLE"][b] = 0xFFFF
            elif cls == "INROW":
                m["A_VIEW"][b] |= 1 << p
                m["B_VIEW"][b] |= 1 << (p + stride)
                m["LO_WORD"][b] |= 1 << p
                m["HI_WORD"][b] |= 1 << (p + stride)
                m["W_TWIDDLE"][b] = 0xFFFF
            elif cls == "LIFT":
                m["A_NOISE"][b] |= 1 << p
                m["B_VIEW"][b] |= 1 << p
                m["LO_WORD"][b] |= 1 << p
            elif cls == "S2":
                m["A_VIEW"][b] |= 1 << p
                m["B_VIEW"][b] |= 1 << (p + 2)
                m["W_TWCAP2"][b] |= 1 << (p >> 2)
                m["LO_MIDDLE"][b] |= 1 << p
                m["HI_MIDDLE"][b] |= 1 << (p + 2)
            elif cls == "S1":
                m["A_MIDDLE"][b] |= 1 << p
                m["B_MIDDLE"][b] |= 1 << (p + 1)
                m["W_TWCAP1"][b] |= 1 << (p >> 1)
            elif cls == "PW":
                m["A_FINISHED"][b] |= 1 << (p & 1)
                m["B_COLLECTED"][b] |= 1 << p
                m["W_KEY"][b] = 0xFFFF
    return m


def emit(path, tables):
    out = []
    out.append("// Generated by tools/lane_schedule.py from the lane's scheduling rules; do not edit.")
    out.append("package enc_lane_schedule_pkg;")
    out.append("")
    out.append("  import enc_lane_pkg::*;")
    out.append("")
    out.append(f"  localparam int ENTRY_BITS = {ENTRY_BITS};")
    out.append(f"  localparam int OFFSET_BITS = {OFFSET_BITS};")
    out.append(f"  localparam int KIND_COUNT = {len(KINDS)};")
    out.append("")
    out.append("  // Stage kinds")
    for i, k in enumerate(KINDS):
        out.append(f"  localparam logic [2:0] KIND_{k} = 3'd{i};")
    out.append("")
    out.append("  // Operation classes")
    for k, v in CLASSES.items():
        out.append(f"  localparam logic [2:0] CLASS_{k} = 3'd{v};")
    out.append("")
    out.append("  // Staging access codes")
    for k, v in READ_CODES.items():
        out.append(f"  localparam logic [1:0] READ_{k} = 2'd{v};")
    for k, v in WRITE_CODES.items():
        out.append(f"  localparam logic [1:0] WRITE_{k} = 2'd{v};")
    out.append("")
    out.append("  // Entry fields")
    for name, (at, width) in FIELD_AT.items():
        out.append(f"  localparam int {name} = {at};")
    out.append("")
    for b, (schedules, entries, mask, notes) in tables.items():
        out.append(f"  // {b} butterfl{'y' if b == 1 else 'ies'}: " +
                   ", ".join(f"{k} period {p}, latency {l}, {n} cycles" if l else f"{k} period {p}, {n} cycles"
                             for k, p, l, n in notes))
        periods = " ".join(f"5'd{schedules[k].period - 1}" for k in reversed(KINDS))
        ends = " ".join(f"3'd{schedules[k].end[0]}" for k in reversed(KINDS))
        offsets = " ".join(f"5'd{schedules[k].end[1]}" for k in reversed(KINDS))
        out.append(f"  localparam int MAX_DELAY_{b} = {max(a['delay'] for s in schedules.values() for a in s.items)};")
        out.append(f"  localparam logic [KIND_COUNT*5-1:0] LAST_OFFSET_{b} = {{{', '.join(periods.split())}}};")
        out.append(f"  localparam logic [KIND_COUNT*3-1:0] END_DELAY_{b} = {{{', '.join(ends.split())}}};")
        out.append(f"  localparam logic [KIND_COUNT*5-1:0] END_OFFSET_{b} = {{{', '.join(offsets.split())}}};")
        for name, values in mask.items():
            width = 2 if name in ("A_FINISHED",) else (4 if name == "W_TWCAP2" else (8 if name == "W_TWCAP1" else 16))
            items = ", ".join(f"{width}'h{v:0{(width + 3) // 4}x}" for v in reversed(values))
            out.append(f"  localparam logic [{3 * width - 1}:0] MASK_{name}_{b} = {{{items}}};")
        out.append(f"  localparam logic [KIND_COUNT*(1<<OFFSET_BITS)*ENTRY_BITS-1:0] SCHEDULE_{b} = {{")
        lines = []
        for index in reversed(range(len(entries))):
            lines.append(f"    {ENTRY_BITS}'h{entries[index]:0{(ENTRY_BITS + 3) // 4}x}")
        out.append(",\n".join(lines))
        out.append("  };")
        out.append("")
    out.append("  // Selected by the butterfly count")
    sel = "BUTTERFLIES == 1 ? {0}_1 : (BUTTERFLIES == 2 ? {0}_2 : {0}_3)"
    out.append(f"  localparam int MAX_DELAY = {sel.format('MAX_DELAY')};")
    out.append(f"  localparam logic [KIND_COUNT*5-1:0] LAST_OFFSET = {sel.format('LAST_OFFSET')};")
    out.append(f"  localparam logic [KIND_COUNT*3-1:0] END_DELAY = {sel.format('END_DELAY')};")
    out.append(f"  localparam logic [KIND_COUNT*5-1:0] END_OFFSET = {sel.format('END_OFFSET')};")
    for name in next(iter(tables.values()))[2]:
        width = 2 if name in ("A_FINISHED",) else (4 if name == "W_TWCAP2" else (8 if name == "W_TWCAP1" else 16))
        out.append(f"  localparam logic [{3 * width - 1}:0] MASK_{name} = {sel.format('MASK_' + name)};")
    out.append(f"  localparam logic [KIND_COUNT*(1<<OFFSET_BITS)*ENTRY_BITS-1:0] SCHEDULE = {sel.format('SCHEDULE')};")
    out.append("")
    out.append("endpackage")
    with open(path, "w") as f:
        f.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="rtl/lane/enc_lane_schedule_pkg.sv")
    parser.add_argument("--late-write", metavar="KIND",
                        help="delay the first write of KIND by two cycles, to see the latency check fail")
    parser.add_argument("--early-end", metavar="KIND",
                        help="end each stage of KIND four cycles early, to see the pending-write check fail")
    args = parser.parse_args()
    tables = {}
    for butterflies in (1, 2, 3):
        schedules, notes = build(butterflies)
        if args.late_write:
            for a in schedules[args.late_write].items:
                if a["what"] == "write":
                    cycle = a["delay"] * schedules[args.late_write].period + a["offset"] + 2
                    a["delay"], a["offset"] = divmod(cycle, schedules[args.late_write].period)
                    break
        if args.early_end:
            schedule = schedules[args.early_end]
            schedule.end = divmod(schedule.end[0] * schedule.period + schedule.end[1] - 4, schedule.period)
        for kind, period, latency, length in notes:
            print(f"{butterflies} butterflies {kind:5} period {period:2} latency {latency:2} cycles {length}")
        tables[butterflies] = (schedules, pack(schedules), masks(schedules), notes)
    emit(args.output, tables)


if __name__ == "__main__":
    main()
