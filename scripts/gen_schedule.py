#!/usr/bin/env python3
"""Generate and check the static schedule of the partition's precoding datapath."""

import argparse
import sys
from pathlib import Path

LINES = 8
FEEDBACK = 28
PRODUCTS = 92
SLOTS = 5
WORDS = 19
POSITIONS = WORDS * SLOTS
COEF_MACROS = 6
READ_SPACING = 6
INTERVAL = 36
RESULT_CYCLE = 36
ROWS = 36
LOAD_READ = 1
FIRST_FOLD = 3

# pipeline offsets, relative to the product's multiply stage m1
ROM_BEFORE_M1 = 2
SELECT_BEFORE_M1 = 1
M2_AFTER_M1 = 1
WRITE_AFTER_M1 = 2
FOLD_AFTER_M1 = 2
# the fold's load byte and step are selected in the cycle before the fold
FOLD_ROM_BEFORE = 2
# a word requested in cycle r is held in the stream register from r + 2
LAND_AFTER_READ = 2

ROM_PATH = "rtl/thp_schedule_rom.v"
ORDER_PATH = "model/thp_coef_order.py"


class ScheduleError(Exception):
    pass


class Product:
    def __init__(self, kind, first, second):
        self.kind = kind
        if kind == "B":
            self.row = first
            self.line = second
            self.dest = first
            self.coef = first * (first - 1) // 2 + second
        else:
            self.row = first
            self.line = second
            self.dest = LINES + first
            self.coef = FEEDBACK + LINES * first + second
        self.critical = kind == "B" and self.line == self.row - 1

    @property
    def name(self):
        return "%s%d%d" % (self.kind, self.row, self.line)

    def __repr__(self):
        return self.name


def all_products():
    products = []
    for k in range(1, LINES):
        for j in range(k):
            products.append(Product("B", k, j))
    for i in range(LINES):
        for k in range(LINES):
            products.append(Product("F", i, k))
    products.sort(key=lambda p: p.coef)
    return products


def coef_name(c):
    if c < FEEDBACK:
        for k in range(1, LINES):
            base = k * (k - 1) // 2
            if c < base + k:
                return "B[%d][%d]" % (k, c - base)
    i, k = divmod(c - FEEDBACK, LINES)
    return "F[%d][%d]" % (i, k)


def plan_order(macs):
    """List schedule for one MAC count; its issue sequence is the storage order."""
    products = all_products()
    remaining = list(products)
    issued_at = {}
    x_ready = {0: FIRST_FOLD + 1}
    order = []
    previous = []
    cycle = FIRST_FOLD + 1
    while remaining:
        if cycle > 200:
            raise ScheduleError("planner made no progress")
        ready = []
        for p in remaining:
            if p.line not in x_ready or x_ready[p.line] > cycle:
                continue
            if p.dest in previous:
                continue
            if p.critical:
                siblings = [q for q in products if q.kind == "B" and q.row == p.row and q is not p]
                if any(q not in issued_at or issued_at[q] >= cycle for q in siblings):
                    continue
            ready.append(p)
        group = []
        while len(group) < macs:
            recent = [q.dest for q in (order + group)[-(macs):]]
            best = None
            best_key = None
            # the line's last feedback product first, then feedback by deadline, then feedforward by line
            for p in ready:
                if p in group or p.dest in [q.dest for q in group]:
                    continue
                if p.critical:
                    key = (0, 0, 0, p.coef)
                elif p.kind == "B":
                    key = (1, 3 * p.row, int(p.dest in recent), p.coef)
                else:
                    key = (2, int(p.dest in recent), p.line, p.coef)
                if best_key is None or key < best_key:
                    best = p
                    best_key = key
            if best is None:
                break
            group.append(best)
        for p in group:
            issued_at[p] = cycle
            remaining.remove(p)
            if p.critical:
                x_ready[p.row] = cycle + FOLD_AFTER_M1 + 1
        order.extend(group)
        previous = [p.dest for p in group]
        cycle += 1
    return order


def issue(order, macs):
    """In-order issue of the stored sequence on a given number of MACs."""
    x_ready = {0: FIRST_FOLD + 1}
    slots = []
    previous = []
    position = 0
    cycle = FIRST_FOLD + 1
    while position < len(order):
        if cycle > 200:
            raise ScheduleError("issue stalls forever at position %d (%s)" % (position, order[position]))
        group = []
        while len(group) < macs and position < len(order):
            p = order[position]
            if p.line not in x_ready or x_ready[p.line] > cycle:
                break
            if p.dest in [q.dest for q in group] or p.dest in previous:
                break
            group.append(p)
            position += 1
            if p.critical:
                x_ready[p.row] = cycle + FOLD_AFTER_M1 + 1
        for m, p in enumerate(group):
            slots.append((cycle, m, p))
        previous = [p.dest for p in group]
        cycle += 1
    return slots


class Tone:
    """Every resource use of one tone started in cycle 0."""

    def __init__(self, order, macs):
        self.macs = macs
        self.order = order
        self.slots = issue(order, macs)
        self.position_of = {}
        for q, p in enumerate(order):
            self.position_of[p] = q
        self.m1 = {}
        self.mac = {}
        for cycle, m, p in self.slots:
            self.m1[p] = cycle
            self.mac[p] = m
        self.fold = {0: FIRST_FOLD}
        for p in order:
            if p.critical:
                self.fold[p.row] = self.m1[p] + FOLD_AFTER_M1
        # a sum is written back from its MAC one cycle after m2, except the last product of a line,
        # which the fold takes from the MAC, and a last output product whose write-back would meet the result
        self.write = {}
        self.forward = {}
        for p in order:
            back = self.m1[p] + WRITE_AFTER_M1
            self.write[p] = not p.critical and back < RESULT_CYCLE
            if p.kind == "F" and back == RESULT_CYCLE:
                self.forward[p.row] = self.mac[p]
        self.reads = self.plan_reads()
        self.sources = self.plan_sources()

    def select_cycles(self):
        uses = {}
        for cycle, m, p in self.slots:
            word = self.position_of[p] // SLOTS
            s = cycle - SELECT_BEFORE_M1
            uses.setdefault(word, []).append(s)
        return uses

    def plan_reads(self):
        uses = self.select_cycles()
        reads = {}
        for word in range(WORDS):
            if word not in uses:
                continue
            reads[word] = min(uses[word]) - LAND_AFTER_READ
        return reads

    def plan_sources(self):
        """Stream register contents: a landing word goes to L while L moves to P."""
        landing = sorted((r + LAND_AFTER_READ, w) for w, r in self.reads.items())
        sources = {}
        for cycle, m, p in self.slots:
            s = cycle - SELECT_BEFORE_M1
            held = [w for t, w in landing if t <= s]
            word = self.position_of[p] // SLOTS
            slot = self.position_of[p] % SLOTS
            if held and held[-1] == word:
                sources[p] = slot
            elif len(held) > 1 and held[-2] == word:
                sources[p] = 8 + slot
            else:
                raise ScheduleError("MACS=%d: word %d of %s is not in the stream registers in cycle %d"
                                    % (self.macs, word, p, s))
        return sources

    def uses(self):
        """Resource uses as (resource, cycle) for exclusive resources."""
        events = []
        for cycle, m, p in self.slots:
            events.append((("rom",), cycle - ROM_BEFORE_M1))
            events.append((("select", m), cycle - SELECT_BEFORE_M1))
            events.append((("m1", m), cycle))
            events.append((("m2", m), cycle + M2_AFTER_M1))
            if self.write[p]:
                events.append((("write_back", m), cycle + WRITE_AFTER_M1))
                events.append((("write", p.dest), cycle + WRITE_AFTER_M1))
        for line, f in self.fold.items():
            events.append((("rom",), f - FOLD_ROM_BEFORE))
            events.append((("fold_select",), f - 1))
            events.append((("fold",), f))
            events.append((("write", line), f))
        for w, r in self.reads.items():
            events.append((("rom",), r - 1))
            events.append((("coef_port",), r))
            events.append((("land",), r + 1))
        events.append((("rom",), 0))
        events.append((("load_port",), LOAD_READ))
        events.append((("load_land",), LOAD_READ + 1))
        events.append((("rom",), RESULT_CYCLE - 1))
        events.append((("result",), RESULT_CYCLE))
        for r in range(2 * LINES):
            events.append((("write", r), 0))
        return events

    def rom_rows(self):
        events = self.uses()
        return sorted(set(c for res, c in events if res == ("rom",)))

    def storage(self):
        """Stored values as resource -> (first write, last write, last read), cycles of the tone."""
        store = {}
        for line in range(LINES):
            reads = [self.m1[p] for p in self.order if p.line == line]
            writes = [0, self.fold[line]]
            writes += [self.m1[p] + WRITE_AFTER_M1 for p in self.order if p.dest == line and self.write[p]]
            reads.append(self.fold[line])
            store[("accumulator", line)] = (0, max(writes), max(reads))
        for i in range(LINES):
            writes = [0] + [self.m1[p] + WRITE_AFTER_M1 for p in self.order if p.dest == LINES + i and self.write[p]]
            store[("accumulator", LINES + i)] = (0, max(writes), RESULT_CYCLE)
        lands = [r + 1 for r in self.reads.values()]
        selects = [c - SELECT_BEFORE_M1 for c, m, p in self.slots]
        store[("stream",)] = (min(lands), max(lands), max(selects))
        store[("load",)] = (LOAD_READ + 1, LOAD_READ + 1, max(self.fold.values()))
        store[("steps",)] = (0, 0, max(self.fold.values()))
        store[("index",)] = (0, 0, RESULT_CYCLE)
        store[("counter",)] = (0, 0, max(self.rom_rows()))
        for m in range(self.macs):
            ops = [c for c, mm, p in self.slots if mm == m]
            store[("operand", m)] = (min(ops) - SELECT_BEFORE_M1, max(ops) - SELECT_BEFORE_M1, max(ops))
        return store


def check_tone(tone):
    """Dependencies and resources inside one tone."""
    errors = []
    macs = tone.macs
    order = tone.order
    if len(order) != PRODUCTS or sorted(p.coef for p in order) != list(range(PRODUCTS)):
        errors.append("order does not hold every product exactly once")
        return errors
    for p in order:
        if p.line not in tone.fold:
            errors.append("%s: line %d is never folded" % (p, p.line))
            continue
        if tone.m1[p] < tone.fold[p.line] + 1:
            errors.append("%s: multiplies x[%d] in cycle %d before its fold in cycle %d ends"
                          % (p, p.line, tone.m1[p], tone.fold[p.line]))
    for k in range(1, LINES):
        accumulate = [tone.m1[p] + M2_AFTER_M1 for p in order if p.dest == k]
        if max(accumulate) != tone.fold[k] - 1:
            errors.append("line %d: fold in cycle %d does not follow its last accumulation in cycle %d"
                          % (k, tone.fold[k], max(accumulate)))
    for i in range(LINES):
        accumulate = [tone.m1[p] + M2_AFTER_M1 for p in order if p.dest == LINES + i]
        if max(accumulate) > RESULT_CYCLE - 1:
            errors.append("output %d: accumulation in cycle %d is too late for the result in cycle %d"
                          % (i, max(accumulate), RESULT_CYCLE))
    for p in order:
        if tone.m1[p] - ROM_BEFORE_M1 < 0:
            errors.append("%s: issued before the tone starts" % p)
    if tone.fold[0] != LOAD_READ + 2:
        errors.append("line 0 fold is not in the cycle after the load word lands")
    for w, r in tone.reads.items():
        if r < 1:
            errors.append("word %d: read in cycle %d, before the first request cycle" % (w, r))
    seen = {}
    for res, c in tone.uses():
        if res == ("rom",):
            if c < 0 or c >= ROWS:
                errors.append("ROM row %d is outside rows 0 to %d" % (c, ROWS - 1))
            continue
        if res[0] == "write" and c == 0:
            continue
        key = (res, c)
        if key in seen:
            errors.append("%s used twice in cycle %d" % (" ".join(map(str, res)), c))
        seen[key] = True
    writes = {}
    for res, c in tone.uses():
        if res[0] == "write":
            writes.setdefault((res[1], c), 0)
            writes[(res[1], c)] += 1
    for (r, c), n in writes.items():
        if n > 1:
            errors.append("register %d written %d times in cycle %d" % (r, n, c))
    for p in order:
        for q in order:
            if q is p or q.dest != p.dest or tone.m1[q] > tone.m1[p]:
                continue
            if tone.m1[p] - tone.m1[q] < 2:
                errors.append("%s: follows %s into register %d one cycle later" % (p, q, p.dest))
            if not tone.write[q]:
                errors.append("%s: reads register %d after %s, whose sum is not written back" % (p, p.dest, q))
    for k in range(1, LINES):
        critical = [p for p in order if p.critical and p.row == k][0]
        if tone.write[critical]:
            errors.append("line %d: the last sum is written back into the register that its fold writes" % k)
    for i in range(LINES):
        last = max((p for p in order if p.dest == LINES + i), key=lambda p: tone.m1[p])
        back = tone.m1[last] + WRITE_AFTER_M1
        if back > RESULT_CYCLE:
            errors.append("output %d: written back in cycle %d, after the result" % (i, back))
        if back == RESULT_CYCLE and tone.forward.get(i) != tone.mac[last]:
            errors.append("output %d: the result does not take the sum of MAC %d" % (i, tone.mac[last]))
    by_macro = {}
    for w, r in tone.reads.items():
        by_macro.setdefault(w % COEF_MACROS, []).append(r)
    for macro, cycles in by_macro.items():
        cycles.sort()
        for a, b in zip(cycles, cycles[1:]):
            if b - a < READ_SPACING:
                errors.append("macro %d read in cycles %d and %d" % (macro, a, b))
    for m in range(macs):
        used = [c for c, mm, p in tone.slots if mm == m]
        if len(used) != len(set(used)):
            errors.append("MAC %d issues twice in one cycle" % m)
    return errors


def pair_conflicts(tone, offset):
    """Conflicts between a tone started in cycle 0 and the next one started at offset."""
    errors = []
    first = tone.uses()
    second = [(res, c + offset) for res, c in tone.uses()]
    busy = {}
    for res, c in first:
        busy[(res, c)] = True
    for res, c in second:
        if (res, c) in busy:
            errors.append("offset %d: %s used by both tones in cycle %d" % (offset, " ".join(map(str, res)), c))
    for res, c in first:
        if res == ("rom",) and c >= offset:
            errors.append("offset %d: ROM row %d of the first tone is cut by the next start" % (offset, c))
    reads = [(w % COEF_MACROS, r) for w, r in tone.reads.items()]
    for macro, a in reads:
        for other, b in reads:
            if macro == other and abs(b + offset - a) < READ_SPACING:
                errors.append("offset %d: macro %d read in cycles %d and %d" % (offset, macro, a, b + offset))
    for res, (first_write, last_write, last_read) in tone.storage().items():
        next_write = first_write + offset
        if last_read > next_write or last_write >= next_write:
            errors.append("offset %d: %s is written by the next tone in cycle %d while in use until %d"
                          % (offset, " ".join(map(str, res)), next_write, max(last_read, last_write + 1)))
    return errors


def offset_bound(tone):
    """Smallest offset from which the two tones' uses cannot meet at all."""
    cycles = [c for res, c in tone.uses()]
    span = max(cycles) - min(cycles) + 1
    reads = list(tone.reads.values())
    span = max(span, max(reads) - min(reads) + READ_SPACING)
    for first_write, last_write, last_read in tone.storage().values():
        span = max(span, max(last_read, last_write + 1) - first_write)
    return span


def check_all(order, macs_list, interval, extra):
    errors = []
    tones = {}
    for macs in macs_list:
        try:
            tone = Tone(order, macs)
        except ScheduleError as err:
            errors.append(str(err))
            continue
        tones[macs] = tone
        errors += ["MACS=%d: %s" % (macs, e) for e in check_tone(tone)]
        bound = offset_bound(tone)
        last = max(interval + extra, bound)
        for offset in range(interval, last + 1):
            errors += ["MACS=%d: %s" % (macs, e) for e in pair_conflicts(tone, offset)]
        print("MACS=%d: last multiply in cycle %d, offsets %d to %d checked, none can meet from offset %d on"
              % (macs, max(c for c, m, p in tone.slots), interval, last, bound))
        if bound > 2 * interval:
            errors.append("MACS=%d: a tone spans %d cycles, so three tones could meet" % (macs, bound))
    return tones, errors


def rom_rows(tone):
    macs = tone.macs
    rows = [dict(read=0, macro=0, row=0, issue=[0] * macs, source=[0] * macs, line=[0] * macs,
                 dest=[0] * macs, write=[0] * macs, fold=0, fold_line=0, result=0) for _ in range(ROWS)]
    for w, r in tone.reads.items():
        row = rows[r - 1]
        row["read"] = 1
        row["macro"] = w % COEF_MACROS
        row["row"] = w // COEF_MACROS
    for cycle, m, p in tone.slots:
        row = rows[cycle - ROM_BEFORE_M1]
        row["issue"][m] = 1
        row["source"][m] = tone.sources[p]
        row["line"][m] = p.line
        row["dest"][m] = p.dest
        row["write"][m] = int(tone.write[p])
    for line, f in tone.fold.items():
        row = rows[f - FOLD_ROM_BEFORE]
        row["fold"] = 1
        row["fold_line"] = line
    rows[RESULT_CYCLE - 1]["result"] = 1
    return rows


def rom_literal(row, macs):
    issue = "".join(str(b) for b in reversed(row["issue"]))
    source = "".join("%x" % v for v in reversed(row["source"]))
    line = "".join("%o" % v for v in reversed(row["line"]))
    dest = "".join("%x" % v for v in reversed(row["dest"]))
    write = "".join(str(b) for b in reversed(row["write"]))
    return "{1'b%d, 3'd%d, 2'd%d, %d'b%s, %d'h%s, %d'o%s, %d'h%s, %d'b%s, 1'b%d, 3'd%d, 1'b%d}" % (
        row["read"], row["macro"], row["row"], macs, issue, 4 * macs, source, 3 * macs, line,
        4 * macs, dest, macs, write, row["fold"], row["fold_line"], row["result"])


def write_rom(path, tones):
    lines = []
    lines.append("// generated by scripts/gen_schedule.py, do not edit by hand")
    lines.append("module thp_schedule_rom #(")
    lines.append("    parameter MACS = 3")
    lines.append(") (")
    lines.append("    input  [5:0]        cycle,")
    lines.append("    output              coef_read,")
    lines.append("    output [2:0]        coef_macro,")
    lines.append("    output [1:0]        coef_row,")
    lines.append("    output [MACS-1:0]   issue,")
    lines.append("    output [4*MACS-1:0] issue_source,")
    lines.append("    output [3*MACS-1:0] issue_line,")
    lines.append("    output [4*MACS-1:0] issue_dest,")
    lines.append("    output [MACS-1:0]   issue_write,")
    lines.append("    output              fold,")
    lines.append("    output [2:0]        fold_line,")
    lines.append("    output              result,")
    lines.append("    output [8*MACS-1:0] result_forward")
    lines.append(");")
    lines.append("")
    lines.append("localparam ROW_BITS = 11 + 13 * MACS;")
    lines.append("")
    lines.append("reg [ROW_BITS-1:0] row;")
    lines.append("")
    lines.append("assign {coef_read, coef_macro, coef_row, issue, issue_source, issue_line, issue_dest, issue_write, fold, fold_line, result} = row;")
    lines.append("")
    lines.append("generate")
    for n, macs in enumerate(sorted(tones, reverse=True)):
        tone = tones[macs]
        width = 11 + 13 * macs
        forward = 0
        for i, m in tone.forward.items():
            forward |= 1 << (8 * m + i)
        if n == 0:
            lines.append("    if (MACS == %d) begin : rows_%d" % (macs, macs))
        else:
            lines.append("    else begin : rows_%d" % macs)
        lines.append("        assign result_forward = %d'h%0*x;" % (8 * macs, 2 * macs, forward))
        lines.append("")
        lines.append("        always @(*) begin")
        lines.append("            case (cycle)")
        for c, row in enumerate(rom_rows(tone)):
            lines.append("                6'd%d: row = %s;" % (c, rom_literal(row, macs)))
        lines.append("                default: row = %d'd0;" % width)
        lines.append("            endcase")
        lines.append("        end")
        lines.append("    end")
    lines.append("endgenerate")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_order(path, order):
    text = []
    text.append("# generated by scripts/gen_schedule.py, do not edit by hand")
    text.append("")
    text.append("# storage position q of a group's coefficient words -> canonical coefficient index;")
    text.append("# positions %d to %d hold zero" % (PRODUCTS, POSITIONS - 1))
    text.append("ORDER = (")
    for start in range(0, PRODUCTS, 10):
        chunk = ", ".join("%d" % p.coef for p in order[start:start + 10])
        text.append("    %s," % chunk)
    text.append(")")
    text.append("")
    text.append("SLOTS = %d" % SLOTS)
    text.append("WORDS = %d" % WORDS)
    Path(path).write_text("\n".join(text) + "\n")


def write_layout(path, order):
    header = ["Word", "Macro", "Address"] + ["[%d:%d]" % (24 * s + 23, 24 * s) for s in range(SLOTS)]
    body = []
    for w in range(WORDS):
        cells = [str(w), "u_coef%d" % (w % COEF_MACROS), "4g + %d" % (w // COEF_MACROS)]
        for s in range(SLOTS):
            q = w * SLOTS + s
            cells.append(coef_name(order[q].coef) if q < PRODUCTS else "0")
        body.append(cells)
    text = []
    text.append(".. list-table::")
    text.append("   :header-rows: 1")
    text.append("")
    for cells in [header] + body:
        text.append("   * - %s" % cells[0])
        for cell in cells[1:]:
            text.append("     - %s" % cell)
    Path(path).write_text("\n".join(text) + "\n")


def print_table(tone):
    macs = tone.macs
    by_cycle = {}
    for cycle, m, p in tone.slots:
        by_cycle.setdefault(cycle, [""] * macs)[m] = "%s q%d" % (p.name, tone.position_of[p])
    folds = {f: line for line, f in tone.fold.items()}
    reads = {r: w for w, r in tone.reads.items()}
    print("MACS=%d schedule (m1 cycle; select one cycle earlier, accumulate one later)" % macs)
    print("cycle  " + "  ".join("MAC%-8d" % m for m in range(macs)) + "  fold  read")
    for c in range(RESULT_CYCLE + 1):
        cells = by_cycle.get(c, [""] * macs)
        fold = "x%d" % folds[c] if c in folds else ""
        read = ""
        if c in reads:
            read = "w%d u_coef%d" % (reads[c], reads[c] % COEF_MACROS)
        if c == LOAD_READ:
            read = (read + " load").strip()
        if c == RESULT_CYCLE:
            read = "result"
        print("%5d  " % c + "  ".join("%-11s" % x for x in cells) + "  %-4s  %s" % (fold, read))


def read_order(path):
    by_coef = {p.coef: p for p in all_products()}
    values = []
    for token in Path(path).read_text().replace(",", " ").split():
        values.append(by_coef[int(token)])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path,
                        help="project root that receives the generated files")
    parser.add_argument("--order", type=Path, help="check this storage order (canonical indices) instead of planning one")
    parser.add_argument("--interval", type=int, default=INTERVAL, help="smallest start offset to check")
    parser.add_argument("--extra", type=int, default=READ_SPACING, help="offsets checked beyond the interval at least")
    parser.add_argument("--plan-macs", type=int, default=3, help="MAC count the order is planned for")
    parser.add_argument("--layout", type=Path, help="write the coefficient layout table here")
    parser.add_argument("--table", action="store_true", help="print the cycle tables")
    parser.add_argument("--check", action="store_true", help="check only, write nothing")
    args = parser.parse_args()

    try:
        order = read_order(args.order) if args.order else plan_order(args.plan_macs)
    except (ScheduleError, KeyError) as err:
        print("ERROR: %s" % err)
        return 1
    tones, errors = check_all(order, [3, 4], args.interval, args.extra)
    if args.table:
        for macs in sorted(tones):
            print_table(tones[macs])
    if errors:
        for e in errors:
            print("ERROR: %s" % e)
        print("schedule check failed with %d errors" % len(errors))
        return 1
    print("schedule check passed")
    if args.check:
        return 0
    write_rom(args.root / ROM_PATH, tones)
    write_order(args.root / ORDER_PATH, order)
    if args.layout:
        write_layout(args.layout, order)
    return 0


if __name__ == "__main__":
    sys.exit(main())
