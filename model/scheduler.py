#!/usr/bin/env python3

import argparse
import sys
import tempfile
from pathlib import Path

import lane_program as lp

INTERVAL = {8: 72, 9: 64, 10: 56, 11: 52, 12: 48}

# UNIT TIMING, relative to the issue cycle t
# A multiply-accumulate result is readable at t + terms - 1 + MAC_RESULT. Up to 10 multipliers the
# units have a sixth stage, which splits the final sum from the scaling; at 11 and 12 the interval
# leaves no room for it in the pass loop.
MAC_STAGES = {8: 6, 9: 6, 10: 6, 11: 5, 12: 5}
MAC_RESULT = 5


def use_count(multipliers):
    global MAC_RESULT
    MAC_RESULT = MAC_STAGES[multipliers]
ADD_DYN_READ = 1            # addend shift read at t + 1
OUT_DYN_READ = 2            # output shift read at t + 2
RECIP_EXPONENT = 2          # exponent readable at t + 2
RECIP_RESULT = 5            # mantissa readable at t + 5
NORM_CTX_READ = 1           # pivot exponents read at t + 1
NORM_RESULT = 2             # exponent readable at t + 2
DEMAP_CTX_READ = 1          # modulation read at t + 1
DEMAP_RESULT = 4            # distance terms readable at t + 4

# RE TIMELINE, tau = 0 is the cycle in which the RE is taken
INPUT_FIRST = 1             # input register readable from tau = 1 to tau = T
CTX_SHIFT = 2               # contexts move at the end of frame cycle 2
CTX_FIRST = CTX_SHIFT + 1   # context of the RE readable from tau = 3 to tau = 3T + 2
ENTRY_FIELDS = ("k", "t", "d1", "sigma_s", "mods", "scale")        # formed at entry, readable from CTX_FIRST

# Phase A takes whole units: each of its 24 chains of 8 products reads the input register between
# tau = A_FIRST and tau = T, so a unit holds floor((T - A_FIRST + 1) / 8) chains a frame.
A_FIRST = 1
A_ORDERS = ("rows", "diagonal after row 0", "diagonal first")
A_UNITS = {8: 3, 9: 3, 10: 4, 11: 4, 12: 4}

# The filter's operations with the product offset run on the last OFFSET_UNITS shared units, the
# fewest for which each count schedules, so that the other units keep narrow accumulators.
OFFSET_UNITS = {8: 2, 9: 2, 10: 4, 11: 3, 12: 3}

# The filter of one RE runs on those units in the frame cycles of the first three passes of the
# next RE, and at 8, 9 and 11 multipliers its work there sets the latency. An inversion product
# takes one of them only after waiting OFFSET_WAIT cycles for another unit. With a wait of 1 to 6
# cycles, 10 and 12 do not schedule: at 10 the filter has four of the six shared units, and at 12 a
# pass needs every unit in the cycle that its reciprocal arrives.
OFFSET_WAIT = {8: 5, 9: 5, 10: 0, 11: 5, 12: 0}

REPO = Path(__file__).resolve().parent.parent


class ScheduleError(Exception):
    pass


# The engine forms the exponents that a shared formula adds up in registers, each a cycle ahead of
# the registers that read it: the context's exponents, and each cross, inverse-entry and product
# exponent from the context and the registers of the exponents in its rule. A formula's context
# field is therefore read as many cycles ahead of its shift as registers lie on its way.
def field_leads(value, stage=0):
    """context field -> cycles between its read and the shift. stage is the number of cycles ahead of
    the shift at which the expression is formed; the formula's own sum, at 0, reads the context's
    exponents from registers formed a cycle ahead."""
    leads = {}
    for key in value.terms:
        if key == 1:
            continue
        if key[0] in ("x", "w", "t"):
            found = field_leads(lp.RULE_OF[key[0]](key[1], key[2]), stage + 1)
        elif key[0] in ("half", "min", "max"):
            found = {}
            for inner in key[1:]:
                for field, cycles in field_leads(inner, stage).items():
                    found[field] = max(found.get(field, 0), cycles)
        else:
            found = {field: max(stage, 1) for field in lp.fields_of(lp.Expr({key: 1}))}
        for field, cycles in found.items():
            leads[field] = max(leads.get(field, 0), cycles)
    return leads


# The filter of one RE runs during the inversion of the next, so it reads the exponents of the last
# new inverse entries from registers that the engine loads from the inversion's own once a frame.
CAPTURED = ("-w41", "-w42", "-w43")


def read_leads(name):
    """context field -> cycles ahead of a shared formula's shift at which the engine reads it"""
    leads = field_leads(lp.FORMULAS[name])
    if name in CAPTURED:
        return {field: lead + 1 for field, lead in leads.items()}
    return leads


def filter_capture(s):
    """The cycle of the RE's timeline in which the filter's registers load the inversion's exponents of
    the last new inverse entries: the one before the filter's first read of them."""
    reads = []
    for index, op in enumerate(s.ops):
        if op.kind != "mac":
            continue
        t = s.time[index]
        if op.add_dyn in CAPTURED:
            reads.append(t + ADD_DYN_READ)
        reads += [t + step + OUT_DYN_READ for step in range(slots_of(op)) if op.out_dyn in CAPTURED]
    return min(reads) - 1, max(reads)


def formula_cycles(name):
    """The cycles ahead of its shift in which the engine forms a shared formula from the context."""
    return range(1, max(field_leads(lp.FORMULAS[name]).values()) + 1)


# OPERATION FOOTPRINT
def is_pair(op):
    return op.kind == "mac" and len(op.terms) == 2 and op.phase == "B"


def slots_of(op):
    return max(1, len(op.terms)) if op.kind == "mac" and not is_pair(op) else 1


def result_time(op, t):
    if op.kind == "mac":
        return t + slots_of(op) - 1 + MAC_RESULT
    if op.kind == "recip":
        return t + RECIP_RESULT
    if op.kind == "demap":
        return t + DEMAP_RESULT
    return t + NORM_RESULT


def register_reads(op, t):
    """(source, read time) of every operand and addend read."""
    reads = []
    if op.kind == "mac":
        for index, (a, b, _) in enumerate(op.terms):
            when = t if is_pair(op) else t + index
            reads += [(a, when), (b, when)]
        if op.addend is not None:
            reads.append((op.addend, t))
    else:
        for source in op.sources():
            reads.append((source, t))
    return reads


def context_reads(op, t):
    """(context field, read time) of every context read."""
    reads = []
    if op.kind == "mac":
        dyn_reads = [(op.add_dyn, t + ADD_DYN_READ)]
        dyn_reads += [(op.out_dyn, t + step + OUT_DYN_READ) for step in range(slots_of(op))]
        for name, when in dyn_reads:
            if name is not None:
                if name in SHARED:
                    reads += [(field, when - lead) for field, lead in read_leads(name).items()]
                else:
                    reads += [(field, when) for field in dyn_fields(name)]
        for source, when in register_reads(op, t):
            if source[0] == "ctx":
                reads.append((ctx_field(source), when))
    elif op.kind == "recip":
        if op.floor == "sigma":
            reads.append(("sigma_s", t))
        if op.floor_shift:
            reads.append((op.floor_shift, t))
    elif op.kind == "norm" and op.phase == "B":
        if op.base:
            reads.append((op.base, t + NORM_CTX_READ))
    elif op.kind == "norm":
        reads += [(f"e{p}", t + NORM_CTX_READ) for p in range(1, 5)]
        reads += [(f"d{p}", t + NORM_CTX_READ) for p in range(1, 4)]
    elif op.kind == "demap":
        reads.append(("mods", t + DEMAP_CTX_READ))
    return reads


def context_write(op, t):
    if op.kind == "recip":
        return op.slot, t + RECIP_EXPONENT
    if op.kind == "norm":
        return op.slot, t + NORM_RESULT
    return None


def ctx_field(source):
    name = source[1]
    if name in ("sqrt_norm", "d2"):
        return "mods"
    return name


def dyn_fields(name):
    if name in lp.FORMULAS:
        return lp.fields_of(lp.FORMULAS[name])
    if name == "g":
        return ["k", "t"]
    if name == "xn":
        return ["en"]
    head = name.rstrip("0123456789")
    index = name[len(head):]
    if head == "nw":
        i, j = divmod(int(index), 10)
        return ["en"] + lp.fields_of(lp.pivot_scale_of(i + 1) + lp.pivot_scale_of(j + 1))
    if head == "u":
        return [f"mu{index}"]
    if head == "l":
        return [f"ee{index}", f"mu{index}"]
    raise KeyError(name)


def dests_of(op):
    if op.kind == "mac":
        return [op.dest]
    if op.kind == "recip":
        return [op.dest]
    if op.kind == "demap":
        return list(op.dests)
    return []


def is_llr(name):
    return name.startswith("llr_")


# SCHEDULE
class Schedule:
    def __init__(self, multipliers):
        self.multipliers = multipliers
        self.interval = INTERVAL[multipliers]
        self.ops = lp.PROGRAM
        self.time = {}          # op index -> issue tau
        self.unit = {}          # op index -> mac unit (lead unit of a pair)
        self.swap = {}          # (op index, term) -> operands swapped
        self.register = {}      # value -> ("reg" | "wide" | "llr", index)
        self.result_tau = None
        self.producer = {}
        for index, op in enumerate(self.ops):
            for dest in dests_of(op):
                self.producer[dest] = index
        self.assumed = {}
        self.written = {}       # context field -> first readable tau, kept by Builder.bind
        self.a_units = A_UNITS[multipliers]
        self.wide_values = {op.dest for op in self.ops if op.kind == "mac" and op.sat == lp.SAT_WIDE}

    def ready(self, value):
        index = self.producer[value]
        if index in self.time:
            return result_time(self.ops[index], self.time[index])
        if value in self.assumed:
            return self.assumed[value]
        raise ScheduleError(f"{value} read before it is scheduled")

    def context_ready(self, field):
        if field in ENTRY_FIELDS:
            return CTX_FIRST
        return self.written.get(field)


def mac_footprint(schedule, op, t, unit):
    t_mod = schedule.interval
    if is_pair(op):
        return [(unit, t % t_mod), (unit + 1, t % t_mod)]
    return [(unit, (t + i) % t_mod) for i in range(slots_of(op))]


class Builder:
    def __init__(self, multipliers, b_floor=0, offset_units=None, a_order="rows", norm_priority=False):
        self.s = Schedule(multipliers)
        self.b_floor = b_floor
        self.a_order = a_order
        self.norm_priority = norm_priority
        self.offset_units = offset_units
        t_mod = self.s.interval
        self.mac_busy = [[None] * t_mod for _ in range(multipliers)]
        self.recip_busy = [None] * t_mod
        self.demap_busy = [None] * t_mod
        self.norm_busy = [None] * t_mod
        self.port_sources = [[set(), set(), set()] for _ in range(multipliers)]
        shared = multipliers - self.s.a_units
        self.offset_set = set(range(shared - offset_units, shared)) if offset_units else set()
        # an operation's earliest cycle is final once its inputs are placed, which is the only time
        # it is asked for
        self.earliest_made = {}
        self.inputs_made = set()
        self.inputs_of = {}

    def earliest(self, index):
        if index not in self.earliest_made:
            self.earliest_made[index] = self.earliest_of(index)
        return self.earliest_made[index]

    def earliest_of(self, index):
        op = self.s.ops[index]
        t = 0
        for source, offset in [(src, when) for src, when in register_reads(op, 0)]:
            if source[0] == "reg":
                t = max(t, self.s.ready(source[1]) - offset)
            elif source[0] in ("h", "y", "sigma"):
                t = max(t, INPUT_FIRST - offset)
        for field, offset in context_reads(op, 0):
            ready = self.s.context_ready(field)
            if ready is None:
                raise ScheduleError(f"context {field} read before it is written")
            t = max(t, ready - offset)
        return t

    def free_units(self, op, t, allowed):
        units = []
        if is_pair(op):
            candidates = [u for u in allowed if u % 2 == 0 and u + 1 in allowed]
        else:
            candidates = allowed
        for unit in candidates:
            if all(self.mac_busy[u][c] is None for u, c in mac_footprint(self.s, op, t, unit)):
                units.append(unit)
        return units

    def unit_cost(self, op, unit):
        ports = self.port_sources[unit]
        cost = 0
        for term_index, (a, b, _) in enumerate(op.terms):
            port_unit = unit + 1 if is_pair(op) and term_index == 1 else unit
            p = self.port_sources[port_unit]
            straight = (a not in p[0]) + (b not in p[1])
            crossed = (b not in p[0]) + (a not in p[1])
            cost += min(straight, crossed)
        if op.addend is not None and op.addend not in ports[2]:
            cost += 1
        return cost

    def bind(self, index, t, unit):
        op = self.s.ops[index]
        self.s.time[index] = t
        write = context_write(op, t)
        if write is not None:
            self.s.written.setdefault(write[0], write[1])
        if op.kind == "mac":
            self.s.unit[index] = unit
            for u, c in mac_footprint(self.s, op, t, unit):
                self.mac_busy[u][c] = index
            for term_index, (a, b, _) in enumerate(op.terms):
                port_unit = unit + 1 if is_pair(op) and term_index == 1 else unit
                p = self.port_sources[port_unit]
                straight = (a not in p[0]) + (b not in p[1])
                crossed = (b not in p[0]) + (a not in p[1])
                swapped = crossed < straight
                self.s.swap[(index, term_index)] = swapped
                p[0].add(b if swapped else a)
                p[1].add(a if swapped else b)
            if op.addend is not None:
                self.port_sources[unit][2].add(op.addend)
        else:
            table = {"recip": self.recip_busy, "demap": self.demap_busy, "norm": self.norm_busy}[op.kind]
            table[t % self.s.interval] = index

    def ctx_write_ok(self, op, t):
        write = context_write(op, t)
        return write is None or (write[1] - 1) % self.s.interval != CTX_SHIFT

    def place(self, index, first, last=None, descending=False, units=None):
        op = self.s.ops[index]
        t_mod = self.s.interval
        times = range(first, (last if last is not None else first + 4 * t_mod) + 1)
        if descending:
            times = reversed(list(times))
        for t in times:
            if not self.ctx_write_ok(op, t):
                continue
            if op.kind == "mac":
                free = self.free_units(op, t, units)
                if free:
                    unit = min(free, key=lambda u: (self.unit_cost(op, u), u))
                    self.bind(index, t, unit)
                    return t
            else:
                table = {"recip": self.recip_busy, "demap": self.demap_busy, "norm": self.norm_busy}[op.kind]
                if table[t % t_mod] is None:
                    self.bind(index, t, None)
                    return t
        raise ScheduleError(f"no slot for {getattr(op, 'dest', op.kind)}")

    def consumers(self, indices):
        ops = self.s.ops
        made = {}
        for i in indices:
            for dest in dests_of(ops[i]):
                made[dest] = i
            write = context_write(ops[i], 0)
            if write is not None:
                made[write[0]] = i
        succ = {i: set() for i in indices}
        for i in indices:
            for source in ops[i].sources():
                if source[0] == "reg" and source[1] in made:
                    succ[made[source[1]]].add(i)
            for field, _ in context_reads(ops[i], 0):
                if field in made:
                    succ[made[field]].add(i)
        return succ

    def list_schedule(self, indices, units, floor=None, offset_units=None):
        floor = floor or {}
        s = self.s
        ops = s.ops
        succ = self.consumers(indices)
        priority = {}

        def weight(i):
            if i not in priority:
                latency = result_time(ops[i], 0)
                priority[i] = latency + max((weight(j) for j in succ[i]), default=0)
                # a Schur exponent is read two cycles after the products of its pass, so by default
                # its inputs get no priority from it
                if ops[i].kind == "norm" and ops[i].phase == "B" and not self.norm_priority:
                    priority[i] = 0
            return priority[i]

        for i in indices:
            weight(i)
        # late operations wait for the other inputs of their consumers
        deferred = {i for i in indices if getattr(ops[i], "late", False)}
        waiting = set(indices)
        t = 0
        while waiting:
            ready = []
            for i in waiting:
                if not self.inputs_placed(i):
                    continue
                first = max(self.earliest(i), floor.get(i, 0))
                if i in deferred:
                    targets = []
                    for consumer in succ[i]:
                        others = [s.producer[src[1]] for src in ops[consumer].sources()
                                  if src[0] == "reg" and s.producer[src[1]] not in deferred]
                        if any(j not in s.time for j in others):
                            continue
                        targets.append(max([0] + [result_time(ops[j], s.time[j]) for j in others]))
                    if not targets:
                        continue
                    first = max(first, min(targets) - MAC_RESULT - slots_of(ops[i]) + 1)
                if first <= t:
                    ready.append(i)
            placed = False
            for i in sorted(ready, key=lambda i: (-priority[i], i)):
                allowed = offset_units if offset_units and ops[i].kind == "mac" and ops[i].offset else units
                if self.try_place(i, t, allowed):
                    waiting.discard(i)
                    placed = True
            if not placed:
                t += 1
            if t > 6 * s.interval:
                names = sorted(str(getattr(ops[i], "dest", ops[i].kind)) for i in waiting)
                raise ScheduleError("list schedule does not converge: " + " ".join(names))

    def inputs_placed(self, i):
        if i in self.inputs_made:
            return True
        s = self.s
        if i not in self.inputs_of:
            op = s.ops[i]
            producers = {s.producer[source[1]] for source in op.sources() if source[0] == "reg"}
            fields = {field for field, _ in context_reads(op, 0) if field not in ENTRY_FIELDS}
            self.inputs_of[i] = (producers, fields)
        producers, fields = self.inputs_of[i]
        if any(j not in s.time for j in producers) or any(s.context_ready(f) is None for f in fields):
            return False
        self.inputs_made.add(i)
        return True

    def try_place(self, index, t, units):
        op = self.s.ops[index]
        if not self.ctx_write_ok(op, t):
            return False
        if op.kind == "mac":
            free = self.free_units(op, t, units)
            if op.phase == "B" and t - self.earliest(index) < OFFSET_WAIT[self.s.multipliers]:
                free = [u for u in free if u not in self.offset_set and not (is_pair(op) and u + 1 in self.offset_set)]
            if not free:
                return False
            self.bind(index, t, min(free, key=lambda u: (self.unit_cost(op, u), u)))
            return True
        table = {"recip": self.recip_busy, "demap": self.demap_busy, "norm": self.norm_busy}[op.kind]
        if table[t % self.s.interval] is not None:
            return False
        self.bind(index, t, None)
        return True

    def run(self):
        s = self.s
        ops = s.ops
        t_mod = s.interval

        # matched filter and Gram matrix tile their own units, row 0 of G first and z last; G's
        # diagonal, which the Schur exponents read, can follow row 0 or lead
        a_ops = [i for i, op in enumerate(ops) if op.phase == "A"]

        def a_order(i):
            dest = ops[i].dest
            row = dest[2:3]
            diagonal = row == dest[3:4]
            if self.a_order == "diagonal first":
                return (dest.startswith("z_"), not diagonal, row, dest)
            early = row == "0" or (diagonal and self.a_order == "diagonal after row 0")
            return (dest.startswith("z_"), not early, row, dest)

        a_ops.sort(key=a_order)
        a_units = list(range(s.multipliers - s.a_units, s.multipliers))
        for k, i in enumerate(a_ops):
            start = A_FIRST + slots_of(ops[i]) * (k // len(a_units))
            unit = a_units[k % len(a_units)]
            if start + slots_of(ops[i]) - 1 > t_mod or start < self.earliest(i):
                raise ScheduleError("phase A does not fit its units")
            if not self.free_units(ops[i], start, [unit]):
                raise ScheduleError("phase A slot taken")
            self.bind(i, start, unit)

        # inversion, filter and demapper on the other units, each by list scheduling; the
        # matched-filter units keep only their own chains, so they need no wide or shifted addends
        shared = list(range(s.multipliers - s.a_units))
        b_ops = [i for i, op in enumerate(ops) if op.phase == "B"]
        first = [i for i in b_ops if ops[i].kind != "mac"][:2]
        self.list_schedule(b_ops, shared, {i: self.b_floor for i in first})
        # the proof rejects an inversion longer than the interval, so the filter is not placed for it
        span = max(result_time(ops[i], s.time[i]) for i in b_ops) - min(s.time[i] for i in b_ops)
        if span > t_mod:
            raise ScheduleError(f"inversion takes {span} cycles, over the interval {t_mod}")

        # the filter's operations with the product offset need the widest accumulators, so they go
        # on the last shared units only and the others stay narrow
        offset_units = shared[len(shared) - self.offset_units:] if self.offset_units else None
        self.list_schedule([i for i, op in enumerate(ops) if op.phase == "C"], shared,
                           offset_units=offset_units)
        s.result_tau = max(result_time(ops[i], s.time[i]) for i, op in enumerate(ops)
                           if op.kind == "mac" and is_llr(op.dest))
        allocate(s)
        size_accumulators(s)
        return s


# REGISTER ALLOCATION
def value_spans(s):
    """value -> (first readable tau, last read tau, readers [(unit, port)])"""
    spans = {}
    for index, op in enumerate(s.ops):
        for dest in dests_of(op):
            spans[dest] = [result_time(op, s.time[index]), None, []]
    for index, op in enumerate(s.ops):
        t = s.time[index]
        if op.kind == "mac":
            for term_index, (a, b, _) in enumerate(op.terms):
                when = t if is_pair(op) else t + term_index
                unit = s.unit[index] + (1 if is_pair(op) and term_index == 1 else 0)
                swapped = s.swap[(index, term_index)]
                for port, source in ((0, b if swapped else a), (1, a if swapped else b)):
                    if source[0] == "reg":
                        span = spans[source[1]]
                        span[1] = max(span[1] or when, when)
                        span[2].append(("mac", unit, port))
            if op.addend is not None and op.addend[0] == "reg":
                span = spans[op.addend[1]]
                span[1] = max(span[1] or t, t)
                span[2].append(("mac", s.unit[index], 2))
        else:
            for position, source in enumerate(op.sources()):
                span = spans[source[1]]
                span[1] = max(span[1] or t, t)
                span[2].append((op.kind, position, 0))
    for name, span in spans.items():
        if is_llr(name):
            span[1] = s.result_tau
    return spans


def holds(span, t_mod):
    first, last = span[0] - 1, span[1] - 1
    if last - first + 1 > t_mod:
        return None
    return {c % t_mod for c in range(first, last + 1)}


def allocate(s):
    t_mod = s.interval
    spans = value_spans(s)
    occupied = {"reg": [], "wide": [], "llr": []}
    readers_of = {"reg": [], "wide": [], "llr": []}
    writers_of = {"reg": [], "wide": [], "llr": []}
    for name in sorted(spans, key=lambda n: (spans[n][0], n)):
        span = spans[name]
        if span[1] is None:
            raise ScheduleError(f"{name} is never read")
        hold = holds(span, t_mod)
        if hold is None:
            raise ScheduleError(f"{name} lives longer than the interval")
        kind = "llr" if is_llr(name) else ("wide" if name in s.wide_values else "reg")
        if kind == "llr":
            layer, bit = (int(v) for v in name.split("_")[1:])
            s.register[name] = (kind, 8 * layer + bit)
            continue
        readers = set(span[2])
        writer = writer_of(s, name)
        best = None
        for index, taken in enumerate(occupied[kind]):
            if taken & hold:
                continue
            cost = len(readers - readers_of[kind][index]) + (writer not in writers_of[kind][index])
            if best is None or cost < best[0]:
                best = (cost, index)
        if best is None or best[0] > len(readers) + 1:
            occupied[kind].append(set())
            readers_of[kind].append(set())
            writers_of[kind].append(set())
            best = (0, len(occupied[kind]) - 1)
        index = best[1]
        occupied[kind][index] |= hold
        readers_of[kind][index] |= readers
        writers_of[kind][index].add(writer)
        s.register[name] = (kind, index)
    s.spans = spans
    s.register_count = {kind: len(occupied[kind]) for kind in ("reg", "wide")}


def writer_of(s, name):
    index = s.producer[name]
    op = s.ops[index]
    if op.kind == "mac":
        return ("mac", s.unit[index])
    if op.kind == "demap":
        return ("demap", op.dests.index(name))
    return (op.kind, 0)


def build(multipliers):
    """For each order of phase A, with and without priority for the inputs of the Schur exponents, the
    first schedule by start of the inversion that passes the proof; of these, the one with the lowest
    latency, and of those the one with the fewest accumulator and register bits."""
    use_count(multipliers)
    failures = []
    found = []
    orders = [(order, priority) for priority in (False, True) for order in A_ORDERS]
    for a_order, norm_priority in orders:
        for b_floor in range(0, INTERVAL[multipliers]):
            try:
                schedule = Builder(multipliers, b_floor, OFFSET_UNITS[multipliers], a_order, norm_priority).run()
            except ScheduleError as error:
                failures.append(str(error))
                continue
            problems = check(schedule)
            if not problems:
                found.append(schedule)
                break
            failures.append(problems[0])
    if found:
        return min(found, key=lambda s: (s.result_tau, storage_cost(s)))
    raise ScheduleError(f"no schedule for {multipliers} multipliers: {failures[-1]}")


# An accumulator bit costs about twenty register bits in cells: six more accumulator bits on one
# unit of the lane at 8 multipliers synthesise to 632 more cells.
def storage_cost(s):
    return (20 * sum(s.accumulator.values()) + lp.LOOP_BITS * s.register_count["reg"]
            + 30 * s.register_count["wide"])


# ACCUMULATOR WIDTH
# A unit's accumulator holds every operation bound to it: the products, the shifted addend and the
# rounding bit, each at its largest magnitude. Operand magnitudes follow from the saturation of
# their producers and from the input formats, shift amounts from the exponent ranges.
PRODUCT_BITS = 36         # a full 18 x 18 product, the least a unit holds


def k_of_sigma(sigma2):
    return min(lp.K_MAX, (10 - lp.leading_one(sigma2)) >> 1)


def gram_exponent_limits():
    key = (lp.GRAM_TOP, lp.GRAM_WINDOW)
    if key not in LIMITS_MADE:
        LIMITS_MADE[key] = least_bound_exponents()
    return LIMITS_MADE[key]


LIMITS_MADE = {}


def least_bound_exponents():
    """Highest t at each k, from the least diagonal bound that an RE with that k can give. With k set
    by H, one part has its leading one at 9 - k and the least bound has that part at -2^(9 - k) and
    every other part and sigma^2 at 0. With k set by sigma^2, the least bound has H at 0 and the
    least sigma^2 of that k. The bound grows with every part's magnitude and with sigma^2."""
    zero = [(0, 0)] * 16
    limits = {}
    for k in range(lp.K_MIN, lp.K_MAX + 1):
        h = list(zero)
        h[0] = (-(1 << (9 - k)), 0)
        bounds = [lp.gram_bound(h, 0, k)]
        if k == lp.K_MAX:
            bounds.append(lp.gram_bound(zero, 0, k))
        least = [sigma2 for sigma2 in range(1, 1 << 12) if k_of_sigma(sigma2) == k]
        if least:
            bounds.append(lp.gram_bound(zero, least[0], k))
        limits[k] = lp.gram_exponent(min(bounds))
    return limits


def t_max():
    return max(gram_exponent_limits().values())


SIGMA_S_BITS = 16           # sigma_s in the engine and the reciprocal's floor


SIGMA_S_MADE = {}


def sigma_s_limit():
    key = (lp.GRAM_TOP, lp.GRAM_WINDOW)
    if key not in SIGMA_S_MADE:
        SIGMA_S_MADE[key] = sigma_s_limit_made()
    return SIGMA_S_MADE[key]


def sigma_s_limit_made():
    """Largest sigma^2 << (2k + 4 + t) over every 12-bit sigma^2, with k at most the sigma^2 bound and t
    at most what a diagonal bound of sigma^2 << (2k + 4) alone gives, since the bound includes it."""
    limits = gram_exponent_limits()
    largest = 0
    for sigma2 in range(1, 1 << 12):
        for k in range(lp.K_MIN, k_of_sigma(sigma2) + 1):
            t = min(limits[k], lp.gram_exponent(sigma2 << (2 * k + 4)))
            largest = max(largest, sigma2 << (2 * k + 4 + t))
    return largest


RANGES_MADE = {}


def exponent_ranges():
    """(lowest, highest) of every dynamic shift formula."""
    key = (lp.GRAM_TOP, lp.GRAM_WINDOW, len(lp.FORMULAS))
    if key not in RANGES_MADE:
        RANGES_MADE[key] = exponent_ranges_made()
    return dict(RANGES_MADE[key])


def exponent_ranges_made():
    scales = [2 * k + t for k, high in gram_exponent_limits().items() for t in range(high + 1)]
    ranges = {"g": (-max(scales), -min(scales))}
    top = lp.WORD_BITS - 2          # leading one of a clamped positive word
    pivots = range(-lp.FRAC_S, lp.LOOP_BITS - 2 - lp.FRAC_S + 1)
    for p in range(1, 5):
        for head, formula in (("e", lambda e: e), ("pi", lambda e: e - 2 * (e >> 1)),
                              ("h", lambda e: e - (e >> 1)), ("c", lambda e: e >> 1)):
            values = [formula(e) for e in pivots]
            ranges[f"{head}{p}"] = (min(values), max(values))
    for i in range(4):
        ranges[f"u{i}"] = (-lp.FRAC_E, top - lp.FRAC_E)
        # exponent of e less the exponent of mu
        ranges[f"l{i}"] = (-lp.FRAC_E - (top - lp.FRAC_E), top - lp.FRAC_E + lp.FRAC_E)
    # the inverse exponent is the largest of L_k - 2 c_k over the four diagonals, with L_k from 0 to
    # the leading one of the diagonal's largest magnitude
    norm = next(op for op in lp.PROGRAM if op.kind == "norm" and op.phase == "C")
    lows = []
    highs = []
    for index, (source, shift) in enumerate(zip(norm.sources_list, norm.shifts)):
        c_low, c_high = ranges[f"c{index + 1}"]
        lows.append(-2 * c_high)
        highs.append(lp.leading_one(magnitude(source) << shift) - 2 * c_low)
    low = max(lows)
    high = max(highs)
    ranges["xn"] = (-high, -low)
    for i in range(4):
        for j in range(i, 4):
            ranges[f"nw{i}{j}"] = (low + ranges[f"c{i + 1}"][0] + ranges[f"c{j + 1}"][0],
                                   high + ranges[f"c{i + 1}"][1] + ranges[f"c{j + 1}"][1])
    for name, value in lp.FORMULAS.items():
        ranges[name] = lp.expression_range(value)
    return ranges


def magnitude(source):
    """Largest magnitude of an operand."""
    kind = source[0]
    if kind == "reg":
        op = lp.PROGRAM[PRODUCERS[source[1]]]
        if op.kind == "recip":
            return max(lp.RECIP_BASE)
        if op.kind == "demap":
            return 1 << (lp.WORD_BITS - 1)
        return {lp.SAT_WORD: 1 << (lp.WORD_BITS - 1), lp.SAT_LOOP: 1 << (lp.LOOP_BITS - 1),
                lp.SAT_POSITIVE: (1 << (lp.WORD_BITS - 1)) - 1,
                lp.SAT_WIDE: 1 << (lp.WIDE_BITS - 1), lp.SAT_LLR: 31}[op.sat]
    if kind in ("h", "y"):
        return 2048 << 6
    if kind == "sigma":
        return (1 << 12) - 1
    if kind == "const":
        return abs(source[1])
    return {"sigma_s": sigma_s_limit(), "scale": 255, "sqrt_norm": max(lp.SQRT_NORM),
            "d2": max(lp.D2_SCALED)}[source[1]]


PRODUCERS = {dest: index for index, op in enumerate(lp.PROGRAM) for dest in dests_of(op)}


def shift_limit(static, name, ranges):
    return static + (ranges[name][1] if name is not None else 0)


def accumulator_bound(op, ranges):
    """Largest magnitude that the operation's accumulator can hold."""
    total = sum(magnitude(a) * magnitude(b) for a, b, _ in op.terms) << op.offset
    out_shift = shift_limit(op.out_static + op.offset, op.out_dyn, ranges)
    total += 1 << (out_shift - 1)
    if op.addend is not None:
        producer = lp.PROGRAM[PRODUCERS[op.addend[1]]] if op.addend[0] == "reg" else None
        if (producer is not None and producer.kind == "mac"
                and producer.out_static + producer.offset == op.add_static + op.offset
                and producer.out_dyn == op.add_dyn):
            # an addend shifted back by the shift that made it: at most its own sum and one step
            total += accumulator_bound(producer, ranges) + (1 << out_shift_of(producer, ranges))
        else:
            total += magnitude(op.addend) << shift_limit(op.add_static + op.offset, op.add_dyn, ranges)
    return total


def out_shift_of(op, ranges):
    return shift_limit(op.out_static + op.offset, op.out_dyn, ranges)


def accumulator_need(op, ranges):
    """Accumulator bits that the operation needs, sign included."""
    return accumulator_bound(op, ranges).bit_length() + 1


# The partner of a pair forms the second product in its own accumulator width before the lead unit
# adds it, so that width must hold the product too. Two pass-loop words give 38 bits.
def partner_need(op):
    a, b, _ = op.terms[1]
    return ((magnitude(a) * magnitude(b)) << op.offset).bit_length() + 1


def size_accumulators(s):
    """Each unit's width: the largest need of its operations and of the pair products it forms as a
    partner, and at least a full product."""
    ranges = exponent_ranges()
    s.accumulator = {unit: PRODUCT_BITS for unit in range(s.multipliers)}
    for index, op in enumerate(s.ops):
        if op.kind == "mac":
            unit = s.unit[index]
            s.accumulator[unit] = max(s.accumulator[unit], accumulator_need(op, ranges))
            if is_pair(op):
                s.accumulator[unit + 1] = max(s.accumulator[unit + 1], partner_need(op))


# PROOF
def check(s):
    """Every rule the engine relies on, recomputed from the schedule alone; returns the violations."""
    use_count(s.multipliers)
    problems = []
    ops = s.ops
    t_mod = s.interval
    n = s.multipliers
    mac_table = {}
    unit_tables = {"recip": {}, "demap": {}, "norm": {}}
    ready = {}
    context_ready = {}

    for index, op in enumerate(ops):
        if index not in s.time:
            problems.append(f"operation {index} is not scheduled")
            return problems
        t = s.time[index]
        for dest in dests_of(op):
            ready[dest] = result_time(op, t)
        write = context_write(op, t)
        if write is not None:
            field, when = write
            context_ready[field] = when
            if (when - 1) % t_mod == CTX_SHIFT:
                problems.append(f"context field {field} written at the context shift")
            if not CTX_FIRST <= when - 1 < 3 * t_mod + CTX_SHIFT:
                problems.append(f"context field {field} written outside the RE's context")

    # units
    for index, op in enumerate(ops):
        t = s.time[index]
        if op.kind == "mac":
            unit = s.unit.get(index)
            if unit is None or not 0 <= unit < n or (is_pair(op) and (unit % 2 or unit + 1 >= n)):
                problems.append(f"{op.dest}: bad unit {unit}")
                continue
            for slot in mac_footprint(s, op, t, unit):
                if slot in mac_table:
                    problems.append(f"{op.dest} and {ops[mac_table[slot]].dest} share unit {slot[0]} "
                                    f"in frame cycle {slot[1]}")
                mac_table[slot] = index
        else:
            table = unit_tables[op.kind]
            if t % t_mod in table:
                problems.append(f"two {op.kind} operations in frame cycle {t % t_mod}")
            table[t % t_mod] = index

    # operands written before they are read
    for index, op in enumerate(ops):
        t = s.time[index]
        name = getattr(op, "dest", op.kind)
        for source, when in register_reads(op, t):
            if source[0] == "reg":
                if ready[source[1]] > when:
                    problems.append(f"{name} reads {source[1]} at {when}, readable from {ready[source[1]]}")
            elif source[0] in ("h", "y", "sigma"):
                if not INPUT_FIRST <= when <= t_mod:
                    problems.append(f"{name} reads the input register at {when}")
        for field, when in context_reads(op, t):
            first = context_ready.get(field, CTX_FIRST)
            if field not in ENTRY_FIELDS and field not in context_ready:
                problems.append(f"{name} reads context field {field} that nothing writes")
            if not first <= when <= 3 * t_mod + CTX_SHIFT:
                problems.append(f"{name} reads context field {field} at {when}, valid from {first}")

    # registers hold every value until its last read, across the overlapped REs
    spans = value_spans(s)
    held = {}
    for name, (first, last, readers) in spans.items():
        if last is None:
            problems.append(f"{name} is never read")
            continue
        if last - first + 1 > t_mod:
            problems.append(f"{name} held {last - first + 1} cycles, longer than the interval")
            continue
        where = s.register.get(name)
        kind = "llr" if is_llr(name) else ("wide" if name in s.wide_values else "reg")
        if where is None or where[0] != kind:
            problems.append(f"{name} has no {kind} register")
            continue
        if kind == "wide" and any(reader[0] == "mac" and reader[2] != 2 for reader in readers):
            problems.append(f"wide value {name} is read as a multiplier operand")
        for cycle in range(first - 1, last):
            key = (where, cycle % t_mod)
            if key in held:
                problems.append(f"{name} and {held[key]} both need {where} in frame cycle {cycle % t_mod}")
            held[key] = name

    # accumulators hold every operation of their unit, and a pair partner's product
    ranges = exponent_ranges()
    for index, op in enumerate(ops):
        if op.kind != "mac":
            continue
        need = accumulator_need(op, ranges)
        width = s.accumulator.get(s.unit.get(index))
        if width is None or need > width:
            problems.append(f"{op.dest} needs {need} accumulator bits, unit {s.unit.get(index)} has {width}")
        if is_pair(op) and s.unit.get(index) is not None:
            partner = s.unit[index] + 1
            need = partner_need(op)
            width = s.accumulator.get(partner)
            if width is None or need > width:
                problems.append(f"{op.dest} needs {need} accumulator bits on its pair partner, unit {partner} "
                                f"has {width}")
    for unit, width in s.accumulator.items():
        if width < PRODUCT_BITS:
            problems.append(f"unit {unit} has {width} accumulator bits, less than a product")

    # G and z keep an output shift of one bit or more at every k and t, and sigma_s fits its register
    for op in ops:
        if op.kind == "mac" and op.out_dyn == "g":
            low = op.out_static + op.offset + ranges["g"][0]
            if low < 1:
                problems.append(f"{op.dest} has an output shift of {low} at its lowest exponent")
    # the shifts that the pass-loop exponents change keep an output shift of one bit or more and an
    # addend shift of zero or more at every exponent
    for op in ops:
        if op.kind != "mac":
            continue
        if op.out_dyn in lp.FORMULAS and op.out_static + op.offset + ranges[op.out_dyn][0] < 1:
            problems.append(f"{op.dest} has an output shift of {op.out_static + op.offset + ranges[op.out_dyn][0]}"
                            " at its lowest exponent")
        if op.add_dyn in lp.FORMULAS and op.add_static + op.offset + ranges[op.add_dyn][0] < 0:
            problems.append(f"{op.dest} has an addend shift of {op.add_static + op.offset + ranges[op.add_dyn][0]}"
                            " at its lowest exponent")
    if sigma_s_limit() >= 1 << SIGMA_S_BITS:
        problems.append(f"sigma_s reaches {sigma_s_limit()}, over its {SIGMA_S_BITS} bits")

    # the filter reads the captured exponents before the next capture overwrites them
    capture, last_read = filter_capture(s)
    if last_read > capture + t_mod:
        problems.append(f"filter reads the captured inverse-entry exponents at {last_read}, after the next "
                        f"capture at {capture + t_mod}")

    # inversion within one interval, LLRs before the fourth frame, whose start the engine no longer tracks
    b_ops = [i for i, op in enumerate(ops) if op.phase == "B"]
    start = min(s.time[i] for i in b_ops)
    end = max(result_time(ops[i], s.time[i]) for i in b_ops)
    if end - start > t_mod:
        problems.append(f"inversion takes {end - start} cycles, over the interval {t_mod}")
    llr_ready = max(ready[name] for name in ready if is_llr(name))
    if s.result_tau is None or s.result_tau < llr_ready or s.result_tau >= 3 * t_mod:
        problems.append(f"result at {s.result_tau}, LLRs readable from {llr_ready}, limit {3 * t_mod - 1}")
    return problems


def report(s):
    use_count(s.multipliers)
    ops = s.ops
    recips = sorted(s.time[i] for i, op in enumerate(ops) if op.kind == "recip" and op.phase == "B")
    b_ops = [i for i, op in enumerate(ops) if op.phase == "B"]
    end = max(result_time(ops[i], s.time[i]) for i in b_ops)
    passes = [b - a for a, b in zip(recips, recips[1:] + [end])]
    products = sum(len(op.terms) for op in ops if op.kind == "mac")
    slots = sum(slots_of(op) * (2 if is_pair(op) else 1) for op in ops if op.kind == "mac")
    sources = mux_sources(s)
    widest = max(len(v) for v in sources.values())
    return {
        "multipliers": s.multipliers, "interval": s.interval, "products": products, "slots": slots,
        "capacity": s.multipliers * s.interval, "inversion": end - recips[0], "passes": passes,
        "longest_pass": max(passes), "latency": s.result_tau, "registers": s.register_count["reg"],
        "wide_registers": s.register_count["wide"], "widest_mux": widest,
        "accumulators": [s.accumulator[unit] for unit in range(s.multipliers)],
        "mux_inputs": sum(len(v) for v in sources.values()),
    }


def mux_sources(s):
    """(unit, port) -> sources, the inputs of each operand multiplexer."""
    sources = {}
    for index, op in enumerate(s.ops):
        if op.kind != "mac":
            continue
        for term_index, (a, b, _) in enumerate(op.terms):
            unit = s.unit[index] + (1 if is_pair(op) and term_index == 1 else 0)
            swapped = s.swap[(index, term_index)]
            for port, source in ((0, b if swapped else a), (1, a if swapped else b)):
                sources.setdefault((unit, port), set()).add(physical(s, source))
        if op.addend is not None:
            sources.setdefault((s.unit[index], 2), set()).add(physical(s, op.addend))
    return sources


def physical(s, source):
    if source[0] == "reg":
        return s.register[source[1]]
    return source


# PACKAGE ENCODING
def shared_formulas(phase="B"):
    """Pass-loop formulas that only one phase reads. Only one RE is in its inversion at a time, and one
    in its filter, so the engine forms each such formula once, from the context copy that the phase's
    table names for the cycle."""
    readers = {}
    for op in lp.PROGRAM:
        if op.kind == "mac":
            for name in (op.add_dyn, op.out_dyn):
                if name in lp.FORMULAS:
                    readers.setdefault(name, set()).add(op.phase)
    return [name for name in lp.FORMULAS if readers.get(name) == {phase}]


SHARED = {name: phase for phase in ("B", "C") for name in shared_formulas(phase)}
if tuple(shared_formulas("C")) != CAPTURED:
    raise SystemExit(f"the filter alone reads {shared_formulas('C')}, the engine captures {CAPTURED}")
SLOTS = ["e1", "e2", "e3", "e4", "mu0", "mu1", "mu2", "mu3", "ee0", "ee1", "ee2", "ee3", "en"]
SAT_CODE = {lp.SAT_WORD: 0, lp.SAT_LOOP: 0, lp.SAT_WIDE: 1, lp.SAT_POSITIVE: 2, lp.SAT_LLR: 3}
LIMIT_CODE = {lp.SAT_WORD: 0, lp.SAT_LOOP: 3, lp.SAT_WIDE: 1, lp.SAT_POSITIVE: 0, lp.SAT_LLR: 2}  # 18, 19, 30, 6 bits
CONSTANTS = [0, 1, 2, 1 << lp.FRAC_E]


class Encoding:
    """Source and dynamic-shift numbering shared by every multiplier count."""

    def __init__(self, schedules):
        self.registers = max(s.register_count["reg"] for s in schedules)
        self.wide = max(s.register_count["wide"] for s in schedules)
        self.base_wide = self.registers
        self.base_h = self.base_wide + self.wide
        self.base_y = self.base_h + 32
        self.sigma = self.base_y + 8
        self.base_const = self.sigma + 1
        self.base_sigma_s = self.base_const + len(CONSTANTS)
        self.base_scale = self.base_sigma_s + 3
        self.base_sqrt_norm = self.base_scale + 3
        self.base_d2 = self.base_sqrt_norm + 12
        self.sources = self.base_d2 + 12

    def source(self, s, source, when):
        kind = source[0]
        if kind == "reg":
            where = s.register[source[1]]
            return (self.base_wide if where[0] == "wide" else 0) + where[1]
        if kind == "h":
            return self.base_h + 2 * source[1] + source[2]
        if kind == "y":
            return self.base_y + 2 * source[1] + source[2]
        if kind == "sigma":
            return self.sigma
        if kind == "const":
            return self.base_const + CONSTANTS.index(source[1])
        copy = copy_at(s, when)
        name, layer = source[1], source[2]
        if name == "sigma_s":
            return self.base_sigma_s + copy
        if name == "scale":
            return self.base_scale + copy
        if name == "sqrt_norm":
            return self.base_sqrt_norm + 3 * layer + copy
        return self.base_d2 + 3 * layer + copy

    @staticmethod
    def dyn(s, name, when):
        if name is None:
            return 0
        # the engine gives every copy's entry of a shared formula the same value, so one entry serves
        copy = 0 if name in SHARED else copy_at(s, when)
        return 1 + 3 * lp.DYN_NAMES.index(name) + copy


def copy_at(s, when):
    copy = (when - CTX_FIRST) // s.interval
    if not 0 <= copy <= 2:
        raise ScheduleError(f"context read at {when} outside the RE's contexts")
    return copy


def tables(s, code):
    """Per-cycle control of every unit and register for one multiplier count."""
    use_count(s.multipliers)
    t_mod = s.interval
    ops = s.ops
    out = {"s0": {}, "s1": {}, "s2": {}, "term": {}, "s3": {}, "s4": {}, "limit": {}, "recip1": {}, "recip2": {},
           "norm1": {}, "norm2": {}, "demap1": {}, "demap2": {}, "write": {}, "phase_b": {}}
    lists = {}

    def listed(key, item, first=None):
        entries = lists.setdefault(key, [] if first is None else [first])
        if item not in entries:
            entries.append(item)
        return entries.index(item)

    def write(where, cycle, writer):
        key = (where, cycle % t_mod)
        if key in out["write"]:
            raise ScheduleError(f"two writes to {where} in frame cycle {cycle % t_mod}")
        out["write"][key] = listed(("writers", where), writer) + 1

    def shared_read(name, when):
        # each stage forms the formula from the copy that the table names for its cycle
        if SHARED.get(name) != "B":
            return
        for lead in formula_cycles(name):
            copy = copy_at(s, when - lead)
            if out["phase_b"].setdefault((when - lead) % t_mod, copy) != copy:
                raise ScheduleError(f"two context copies read phase {SHARED[name]} formulas in frame cycle "
                                    f"{(when - lead) % t_mod}")

    capture = filter_capture(s)[0]
    for name in CAPTURED:
        for lead in formula_cycles(name):
            copy = copy_at(s, capture - lead)
            if out["phase_b"].setdefault((capture - lead) % t_mod, copy) != copy:
                raise ScheduleError(f"the filter's capture meets another copy's inversion formulas in frame cycle "
                                    f"{(capture - lead) % t_mod}")

    for index, op in enumerate(ops):
        t = s.time[index]
        if op.kind == "mac":
            lead = s.unit[index]
            steps = slots_of(op)
            shared_read(op.add_dyn, t + ADD_DYN_READ)
            for step in range(steps):
                shared_read(op.out_dyn, t + step + OUT_DYN_READ)
            add_sel = listed(("dyn", lead), code.dyn(s, op.add_dyn, t + ADD_DYN_READ), 0)
            addend = code.base_const if op.addend is None else code.source(s, op.addend, t)
            out["s1"][(lead, (t + 1) % t_mod)] = (op.add_static + op.offset, add_sel)
            for step in range(steps):
                out["s2"][(lead, (t + step + 2) % t_mod)] = (
                    op.out_static + op.offset, listed(("dyn", lead), code.dyn(s, op.out_dyn, t + step + 2), 0))
            if not op.terms:
                out["s0"][(lead, t % t_mod)] = (0, 0, listed(("port", lead, 2), addend, code.base_const))
                out["term"][(lead, (t + 2) % t_mod)] = (0, 0, 0)
                out["s3"][(lead, (t + 3) % t_mod)] = (1, 0)
            for term, (a, b, negate) in enumerate(op.terms):
                unit = lead + 1 if is_pair(op) and term == 1 else lead
                when = t if is_pair(op) else t + term
                if s.swap[(index, term)]:
                    a, b = b, a
                c_sel = listed(("port", lead, 2), addend, code.base_const) if term == 0 else 0
                out["s0"][(unit, when % t_mod)] = (
                    listed(("port", unit, 0), code.source(s, a, when)),
                    listed(("port", unit, 1), code.source(s, b, when)), c_sel)
                out["term"][(unit, (when + 2) % t_mod)] = (1, int(negate), int(op.offset > 0))
                out["s3"][(unit, (when + 3) % t_mod)] = (int(term == 0), int(is_pair(op) and term == 0))
            done = t + steps - 1 + MAC_RESULT - 1
            out["s4"][(lead, done % t_mod)] = SAT_CODE[op.sat]
            # the result width goes one cycle ahead, to the stage that forms the saturation mask
            if (lead, (done - 1) % t_mod) in out["limit"]:
                raise ScheduleError(f"two result widths for unit {lead} in frame cycle {(done - 1) % t_mod}")
            out["limit"][(lead, (done - 1) % t_mod)] = LIMIT_CODE[op.sat]
            where = s.register[op.dest]
            write(where, done, ("mac", lead))
        elif op.kind == "recip":
            source = listed(("recip",), code.source(s, op.source, t))
            floor = 1 + copy_at(s, t) if op.floor == "sigma" else 0
            floor_shift = int(op.floor_shift[1:]) if op.floor_shift else 0
            out["recip1"][t % t_mod] = (source, floor, floor_shift)
            out["recip2"][(t + 1) % t_mod] = (SLOTS.index(op.slot), copy_at(s, t + 1), int(op.frac_in == lp.FRAC_E))
            write(s.register[op.dest], t + 4, ("recip", 0))
        elif op.kind == "norm":
            # each leading-one input has its own source list, entry 0 the constant zero. The inverse
            # diagonals keep their inputs, which carry their own shifts and pivot scales; the Schur and
            # cross inputs go where their source is listed already, or to the shortest list.
            if len(op.sources_list) > NORM_LANES:
                raise ScheduleError(f"{op.slot} measures {len(op.sources_list)} values")
            selects = [0] * NORM_LANES
            free = list(range(NORM_LANES))
            for position, src in enumerate(op.sources_list):
                number = code.source(s, src, t)
                if op.mode == "inverse":
                    lane = position
                else:
                    known = [lane for lane in free if number in lists.get(("norm", lane), [])]
                    lane = known[0] if known else min(free, key=lambda k: (len(lists.get(("norm", k), [0])), k))
                free.remove(lane)
                selects[lane] = listed(("norm", lane), number, code.base_const)
            mode = NORM_MODES.index(op.mode)
            slot = 0
            if op.mode == "schur":
                slot = int(op.slot[1:])
                if op.base != f"d{slot - 1}" or not 2 <= slot <= 4:
                    raise ScheduleError(f"Schur exponent {op.slot} on base {op.base}")
                slot -= 2
            elif op.mode == "cross":
                slot = CROSS_SLOTS.index(op.slot)
            out["norm1"][t % t_mod] = (mode, selects)
            out["norm2"][(t + 1) % t_mod] = (mode, slot, copy_at(s, t + 1))
            if op.phase == "C":
                lists["norm_shift"] = list(op.shifts)
        else:
            source = listed(("demap",), code.source(s, op.source, t))
            out["demap1"][t % t_mod] = source
            out["demap2"][(t + 1) % t_mod] = (op.layer, copy_at(s, t + 1))
            for position, dest in enumerate(op.dests):
                write(s.register[dest], t + 3, ("demap", position))
    return out, lists


def register_widths(s):
    """Bits of each word register: LOOP_BITS where any value it holds saturates at that width."""
    widths = {}
    for name, (kind, index) in s.register.items():
        if kind != "reg":
            continue
        op = s.ops[s.producer[name]]
        bits = lp.LOOP_BITS if op.kind == "mac" and op.sat == lp.SAT_LOOP else lp.WORD_BITS
        widths[index] = max(widths.get(index, lp.WORD_BITS), bits)
    return widths


def writer_code(s, writer):
    kind, index = writer
    if kind == "mac":
        return index
    if kind == "recip":
        return 12
    return 13 + index


def mac_word(entry):
    s0, s1, s2, term, s3, s4, limit = entry
    a, b, c = s0 or (0, 0, 0)
    add_static, add_dyn = s1 or (0, 0)
    out_static, out_dyn = s2 or (1, 0)
    valid, negate, offset = term or (0, 0, 0)
    first, pair = s3 or (0, 0)
    sat = s4 or 0
    fields = [(a, 6), (b, 6), (c, 6), (add_static, 7), (add_dyn, 7), (out_static & 0xFF, 8), (out_dyn, 7),
              (valid, 1), (first, 1), (negate, 1), (pair, 1), (offset, 1), (sat, 2), (limit or 0, 2)]
    word = 0
    for value, bits in fields:
        assert 0 <= value < 1 << bits, (value, bits)
        word = word << bits | value
    return word


MAC_WORD_BITS = 6 + 6 + 6 + 7 + 7 + 8 + 7 + 5 + 2 + 2
RECIP_WORD_BITS = 19
NORM_SELECT_BITS = 3
NORM_LANES = 6              # leading-one inputs of the exponent unit
NORM_MODES = ["inverse", "schur", "cross"]
CROSS_SLOTS = ["h21", "h31", "h32", "h41", "h42", "h43"]
NORM_WORD_BITS = 2 + NORM_LANES * NORM_SELECT_BITS + 1 + 2 + 3 + 2
DEMAP_WORD_BITS = 12
WRITE_WORD_BITS = 4
MAX_INTERVAL = max(INTERVAL.values())
LIST_BITS = 8               # source numbers, dynamic shift entries and writer codes
LIST_SIZE = 64


def emit_package(schedules, path):
    code = Encoding(schedules)
    variants = []
    for s in schedules:
        out, lists = tables(s, code)
        variants.append((s, out, lists))
    for s, out, lists in variants:
        for key, entries in lists.items():
            if key[0] in ("port", "dyn", "recip", "demap") and len(entries) > 63:
                raise ScheduleError(f"{key} has {len(entries)} sources")
            if key[0] == "norm" and len(entries) > 1 << NORM_SELECT_BITS:
                raise ScheduleError(f"{key} has {len(entries)} sources")

    lines = ["// Generated by model/scheduler.py; do not edit.",
             "// Static modulo schedule of the lane engine for 8 to 12 multipliers.",
             "package lane_schedule_pkg;", ""]
    add = lines.append

    def array(name, values):
        add(f"  function automatic int {name.lower()}(int index);")
        add("    case (index)")
        for index, value in enumerate(values):
            add(f"      {index}: return {value};")
        add("      default: return 0;")
        add("    endcase")
        add("  endfunction")

    add("  // SIZES")
    add("  localparam int VARIANTS = 5;")
    add(f"  localparam int REGISTERS = {code.registers};")
    add(f"  localparam int WIDE_REGISTERS = {code.wide};")
    add("  localparam int LLR_FIELDS = 32;")
    add(f"  localparam int MAC_WORD_BITS = {MAC_WORD_BITS};")
    add(f"  localparam int CTX_SHIFT_CYCLE = {CTX_SHIFT};")
    array("INTERVAL", [s.interval for s, _, _ in variants])
    array("MAC_STAGES", [MAC_STAGES[s.multipliers] for s, _, _ in variants])
    array("RESULT_FRAME", [s.result_tau // s.interval for s, _, _ in variants])
    array("FILTER_CAPTURE", [filter_capture(s)[0] % s.interval for s, _, _ in variants])
    array("RESULT_CYCLE", [s.result_tau % s.interval for s, _, _ in variants])
    array("RESULT_COPY", [copy_at(s, s.result_tau) for s, _, _ in variants])
    starts = []
    ends = []
    for s, _, _ in variants:
        use_count(s.multipliers)
        b_ops = [i for i, op in enumerate(s.ops) if op.phase == "B"]
        starts.append(min(s.time[i] for i in b_ops))
        ends.append(max(result_time(s.ops[i], s.time[i]) for i in b_ops))
    array("INVERSE_START", starts)
    array("INVERSE_END", ends)
    add("")
    add("  // SOURCE NUMBERS")
    for name, value in (("SRC_WIDE", code.base_wide), ("SRC_H", code.base_h), ("SRC_Y", code.base_y),
                        ("SRC_SIGMA", code.sigma), ("SRC_CONST", code.base_const),
                        ("SRC_SIGMA_S", code.base_sigma_s), ("SRC_SCALE", code.base_scale),
                        ("SRC_SQRT_NORM", code.base_sqrt_norm), ("SRC_D2", code.base_d2),
                        ("SOURCES", code.sources)):
        add(f"  localparam int {name} = {value};")
    array("CONSTANT_VALUE", CONSTANTS)
    add(f"  localparam int DYN_FORMULAS = {len(lp.DYN_NAMES)};")
    loop_ranges = [lp.expression_range(value) for value in lp.FORMULAS.values()]
    add("  // range of the pass-loop formulas, the ones between g and xn")
    add(f"  localparam int LOOP_SHIFT_LOW = {min(low for low, _ in loop_ranges)};")
    add(f"  localparam int LOOP_SHIFT_HIGH = {max(high for _, high in loop_ranges)};")
    add("  // dynamic shift n = 1 + 3 * formula + context copy, formulas in this order:")
    add("  // " + " ".join(lp.DYN_NAMES))
    array("NORM_SHIFT", variants[0][2]["norm_shift"])
    add(f"  localparam int NORM_SHIFT_MAX = {max(variants[0][2]['norm_shift'])};")
    add("")
    add("  // FIXED-POINT CONSTANTS")
    add(f"  localparam int K_MIN = {lp.K_MIN};")
    add(f"  localparam int K_MAX = {lp.K_MAX};")
    add(f"  localparam int GRAM_TOP = {lp.GRAM_TOP};")
    add(f"  localparam int GRAM_WINDOW = {lp.GRAM_WINDOW};")
    add(f"  localparam int T_MAX = {t_max()};")
    add(f"  localparam int WORD_BITS = {lp.WORD_BITS};")
    add(f"  localparam int LOOP_BITS = {lp.LOOP_BITS};")
    add(f"  localparam int SCHUR_TOP = {lp.SCHUR_TOP};")
    add(f"  localparam int SCHUR_MAX = {lp.SCHUR_MAX};")
    add(f"  localparam int CROSS_TOP = {lp.CROSS_TOP};")
    add(f"  localparam int CROSS_MIN = {lp.CROSS_MIN};")
    add(f"  localparam int CROSS_MAX = {lp.CROSS_MAX};")
    add(f"  localparam int HEADROOM_MAX = {lp.HEADROOM_MAX};")
    add(f"  localparam int W_MIN = {lp.W_MIN};")
    add(f"  localparam int W_MAX = {lp.W_MAX};")
    add(f"  localparam int PRODUCT_MIN = {lp.PRODUCT_MIN};")
    add(f"  localparam int PRODUCT_MAX = {lp.PRODUCT_MAX};")
    add(f"  localparam int FRAC_T = {lp.FRAC_T};")
    add(f"  localparam int FRAC_S = {lp.FRAC_S};")
    add(f"  localparam int FRAC_E = {lp.FRAC_E};")
    add(f"  localparam int FRAC_U = {lp.FRAC_U};")
    add(f"  localparam int FRAC_BR = {lp.FRAC_BR};")
    add(f"  localparam int RECIP_INDEX_BITS = {lp.RECIP_INDEX_BITS};")
    add(f"  localparam int RECIP_FRAC_BITS = {lp.RECIP_FRAC_BITS};")
    array("RECIP_BASE", lp.RECIP_BASE)
    array("RECIP_SLOPE", lp.RECIP_SLOPE)
    array("SQRT_NORM", lp.SQRT_NORM)
    array("D2_SCALED", lp.D2_SCALED)
    add("")

    def function(name, ret, args, cases, default="'0"):
        add(f"  function automatic {ret} {name}({', '.join('int ' + a for a in args)});")
        tree = {}
        for key, value in cases.items():
            node = tree
            for part in key[:-1]:
                node = node.setdefault(part, {})
            node[key[-1]] = value

        def emit(node, depth):
            pad = "    " + "  " * (2 * depth)
            add(f"{pad}case ({args[depth]})")
            for key in sorted(node):
                value = node[key]
                if isinstance(value, dict):
                    add(f"{pad}  {key}: begin")
                    emit(value, depth + 1)
                    add(f"{pad}  end")
                else:
                    add(f"{pad}  {key}: return {value};")
            add(f"{pad}  default: return {default};")
            add(f"{pad}endcase")

        emit(tree, 0)
        add("  endfunction")
        add("")

    counts = {}
    sources = {}
    for v, (s, out, lists) in enumerate(variants):
        for key, entries in lists.items():
            if key[0] == "port":
                counts[("port", v, key[1], key[2])] = len(entries)
                sources[("port", v, key[1], key[2])] = entries
            elif key[0] == "dyn":
                counts[("dyn", v, key[1])] = len(entries)
                sources[("dyn", v, key[1])] = entries
            elif key[0] in ("recip", "demap"):
                counts[(key[0], v)] = len(entries)
                sources[(key[0], v)] = entries
            elif key[0] == "norm":
                counts[("norm", v, key[1])] = len(entries)
                sources[("norm", v, key[1])] = entries
            elif key[0] == "writers":
                kind, index = key[1]
                kind_code = {"reg": 0, "wide": 1, "llr": 2}[kind]
                counts[("writers", v, kind_code, index)] = len(entries)
                sources[("writers", v, kind_code, index)] = [writer_code(s, writer) for writer in entries]

    def packed(entries, bits, size):
        """Verilog literal of a list, entry k in bits [bits * k +: bits]."""
        if len(entries) > size:
            raise ScheduleError(f"{len(entries)} entries in a table of {size}")
        word = 0
        for position, value in enumerate(entries):
            assert 0 <= value < 1 << bits, (value, bits)
            word |= value << (bits * position)
        return f"{bits * size}'h{word:x}"

    def packed_cycles(table, bits):
        entries = [0] * MAX_INTERVAL
        for cycle, value in table.items():
            entries[cycle] = value
        return packed(entries, bits, MAX_INTERVAL)

    add("  // ACCUMULATOR WIDTH")
    add("  // The largest need of the unit's operations, from their operand magnitudes and shift ranges.")
    function("accumulator_bits", "int", ["variant", "unit"],
             {(v, unit): s.accumulator[unit] for v, (s, _, _) in enumerate(variants)
              for unit in range(s.multipliers)}, "64")
    add("  // MULTIPLEXER INPUTS")
    add("  // Each list holds up to LIST_SIZE numbers of LIST_BITS bits, entry k in bits [LIST_BITS * k +: LIST_BITS].")
    add(f"  localparam int LIST_BITS = {LIST_BITS};")
    add(f"  localparam int LIST_SIZE = {LIST_SIZE};")
    list_type = "logic [LIST_BITS*LIST_SIZE-1:0]"
    function("port_count", "int", ["variant", "unit", "port"],
             {k[1:]: v for k, v in counts.items() if k[0] == "port"}, "0")
    function("port_sources", list_type, ["variant", "unit", "port"],
             {k[1:]: packed(v, LIST_BITS, LIST_SIZE) for k, v in sources.items() if k[0] == "port"})
    function("dyn_count", "int", ["variant", "unit"], {k[1:]: v for k, v in counts.items() if k[0] == "dyn"}, "1")
    function("dyn_sources", list_type, ["variant", "unit"],
             {k[1:]: packed(v, LIST_BITS, LIST_SIZE) for k, v in sources.items() if k[0] == "dyn"})
    for unit in ("recip", "demap"):
        function(f"{unit}_count", "int", ["variant"], {k[1:]: v for k, v in counts.items() if k[0] == unit}, "0")
        function(f"{unit}_sources", list_type, ["variant"],
                 {k[1:]: packed(v, LIST_BITS, LIST_SIZE) for k, v in sources.items() if k[0] == unit})
    function("norm_count", "int", ["variant", "lane"], {k[1:]: v for k, v in counts.items() if k[0] == "norm"}, "0")
    function("norm_sources", list_type, ["variant", "lane"],
             {k[1:]: packed(v, LIST_BITS, LIST_SIZE) for k, v in sources.items() if k[0] == "norm"})
    add("  // REGISTER WIDTH")
    add("  // Bit r is set where word register r holds a value of the inversion's pass loop at any time, which")
    add("  // takes LOOP_BITS bits; the others take WORD_BITS.")
    function("loop_registers", "logic [LIST_SIZE-1:0]", ["variant"],
             {(v,): packed([int(register_widths(s).get(index, lp.WORD_BITS) != lp.WORD_BITS)
                            for index in range(s.register_count["reg"])], 1, LIST_SIZE)
              for v, (s, _, _) in enumerate(variants)})
    add("  // writer codes: multiply-accumulate unit 0 to 11, reciprocal 12, demapper output 13 to 16")
    function("writer_count", "int", ["variant", "kind", "index"],
             {k[1:]: v for k, v in counts.items() if k[0] == "writers"}, "0")
    function("writers", list_type, ["variant", "kind", "index"],
             {k[1:]: packed(v, LIST_BITS, LIST_SIZE) for k, v in sources.items() if k[0] == "writers"})

    add("  // PER-CYCLE CONTROL")
    add("  // Each table holds one entry for every frame cycle up to MAX_INTERVAL, entry c in bits")
    add("  // [WIDTH * c +: WIDTH]; cycles at and above the interval are zero.")
    add(f"  localparam int MAX_INTERVAL = {MAX_INTERVAL};")
    add(f"  localparam int RECIP_WORD_BITS = {RECIP_WORD_BITS};")
    add(f"  localparam int NORM_WORD_BITS = {NORM_WORD_BITS};")
    add(f"  localparam int DEMAP_WORD_BITS = {DEMAP_WORD_BITS};")
    add(f"  localparam int WRITE_WORD_BITS = {WRITE_WORD_BITS};")
    mac = {}
    recip = {}
    norm = {}
    demap = {}
    writes = {}
    for v, (s, out, lists) in enumerate(variants):
        keys = set()
        for table in ("s0", "s1", "s2", "term", "s3", "s4", "limit"):
            keys |= set(out[table])
        for unit, cycle in keys:
            entry = tuple(out[table].get((unit, cycle)) for table in ("s0", "s1", "s2", "term", "s3", "s4", "limit"))
            mac.setdefault((v, unit), {})[cycle] = mac_word(entry)
        recip[(v,)] = {}
        for cycle in set(out["recip1"]) | set(out["recip2"]):
            source, floor, floor_shift = out["recip1"].get(cycle, (0, 0, 0))
            slot, copy, frac16 = out["recip2"].get(cycle, (0, 0, 0))
            recip[(v,)][cycle] = (int(cycle in out["recip1"]) << 18 | source << 12 | floor << 10 | floor_shift << 8
                                  | int(cycle in out["recip2"]) << 7 | slot << 3 | copy << 1 | frac16)
        norm[(v,)] = {}
        for cycle in set(out["norm1"]) | set(out["norm2"]):
            issue_mode, selects = out["norm1"].get(cycle, (0, [0] * NORM_LANES))
            write_mode, slot, copy = out["norm2"].get(cycle, (0, 0, 0))
            word = issue_mode
            for select in selects:
                word = word << NORM_SELECT_BITS | select
            word = word << 1 | int(cycle in out["norm2"])
            norm[(v,)][cycle] = word << 7 | write_mode << 5 | slot << 2 | copy
        demap[(v,)] = {}
        for cycle in set(out["demap1"]) | set(out["demap2"]):
            layer, copy = out["demap2"].get(cycle, (0, 0))
            demap[(v,)][cycle] = (int(cycle in out["demap1"]) << 11 | out["demap1"].get(cycle, 0) << 5
                                  | int(cycle in out["demap2"]) << 4 | layer << 2 | copy)
        for (where, cycle), position in out["write"].items():
            kind_code = {"reg": 0, "wide": 1, "llr": 2}[where[0]]
            writes.setdefault((v, kind_code, where[1]), {})[cycle] = position
    add("  // control word, high to low: operand A, operand B and addend selects (stage 0), addend shift and")
    add("  // its dynamic source (1), output shift and its dynamic source (2), term valid (2), first (3),")
    add("  // negate (2), pair (3), wide offset (2), saturation (last stage), result width (the stage before)")
    function("mac_table", "logic [MAC_WORD_BITS*MAX_INTERVAL-1:0]", ["variant", "unit"],
             {k: packed_cycles(v, MAC_WORD_BITS) for k, v in mac.items()})
    add("  // high to low: issue, source select, floor, Schur exponent of the floor shift, exponent write, slot,")
    add("  // context copy, 16 fraction bits")
    function("recip_table", "logic [RECIP_WORD_BITS*MAX_INTERVAL-1:0]", ["variant"],
             {k: packed_cycles(v, RECIP_WORD_BITS) for k, v in recip.items()})
    add(f"  localparam int NORM_SELECT_BITS = {NORM_SELECT_BITS};")
    add(f"  localparam int NORM_LANES = {NORM_LANES};")
    add("  // high to low: mode of the issue (0 inverse, 1 Schur, 2 cross), source select of inputs 0 to")
    add(f"  // {NORM_LANES - 1} (the issue cycle), exponent write, mode of the write, slot (Schur d2 to d4, or cross")
    add("  // " + " ".join(CROSS_SLOTS) + "), context copy (the cycle after)")
    function("norm_table", "logic [NORM_WORD_BITS*MAX_INTERVAL-1:0]", ["variant"],
             {k: packed_cycles(v, NORM_WORD_BITS) for k, v in norm.items()})
    add("  // pass-loop formulas that only the inversion (phase B) or only the filter (phase C) reads, by")
    add("  // formula number (1 for each); the context copy from which the engine forms the inversion's in")
    add("  // each frame cycle; the filter's are loaded from the inversion's in the frame cycle FILTER_CAPTURE")
    for phase in ("B", "C"):
        names = shared_formulas(phase)
        mask = "".join("1" if name in names else "0" for name in reversed(lp.DYN_NAMES))
        add(f"  localparam logic [{len(lp.DYN_NAMES)}-1:0] PHASE_{phase}_FORMULAS = {len(lp.DYN_NAMES)}'b{mask};")
    function("phase_b_table", "logic [2*MAX_INTERVAL-1:0]", ["variant"],
             {(v,): packed_cycles(out["phase_b"], 2) for v, (_, out, _) in enumerate(variants)})
    add("  // high to low: issue, source select, mode valid, layer, context copy")
    function("demap_table", "logic [DEMAP_WORD_BITS*MAX_INTERVAL-1:0]", ["variant"],
             {k: packed_cycles(v, DEMAP_WORD_BITS) for k, v in demap.items()})
    add("  // writer position plus one in the register's writer list, 0 for no write")
    function("write_table", "logic [WRITE_WORD_BITS*MAX_INTERVAL-1:0]", ["variant", "kind", "index"],
             {k: packed_cycles(v, WRITE_WORD_BITS) for k, v in writes.items()})
    add("endpackage")
    Path(path).write_text("\n".join(lines) + "\n")


# NEGATIVE TEST
def self_test():
    """Breaks a proven schedule in several ways; every break must be caught."""
    base = build(INTERVAL_SELF_TEST)
    ops = base.ops
    b_ops = [i for i, op in enumerate(ops) if op.phase == "B"]
    first_update = next(i for i in b_ops if ops[i].kind == "mac" and ops[i].addend is not None)
    last_inverse = max(b_ops, key=lambda i: result_time(ops[i], base.time[i]))
    a_chain = next(i for i, op in enumerate(ops) if op.phase == "A")
    other = next(i for i, op in enumerate(ops) if op.kind == "mac" and i != a_chain
                 and base.time[i] % base.interval == base.time[a_chain] % base.interval)
    word_values = [name for name, where in base.register.items() if where[0] == "reg"]

    def moved(index, delta):
        s = copy_schedule(base)
        s.time[index] += delta
        return s

    def same_unit():
        s = copy_schedule(base)
        s.unit[other] = s.unit[a_chain]
        return s

    def merged_registers():
        s = copy_schedule(base)
        for name in word_values:
            s.register[name] = ("reg", 0)
        return s

    def narrow_unit():
        s = copy_schedule(base)
        widest = max(s.accumulator, key=s.accumulator.get)
        s.accumulator[widest] -= 1
        return s

    def result_in_fourth_frame():
        s = copy_schedule(base)
        s.result_tau = 3 * s.interval
        return s

    def unit_below_product():
        s = copy_schedule(base)
        s.accumulator[min(s.accumulator, key=s.accumulator.get)] = PRODUCT_BITS - 1
        return s

    def offset_on_narrow_unit():
        s = copy_schedule(base)
        narrowest = min(s.accumulator, key=s.accumulator.get)
        s.unit[next(i for i, op in enumerate(ops) if op.kind == "mac" and op.offset)] = narrowest
        return s

    # the partner of a pair at 8 multipliers one bit short of the product that it forms for its lead
    eight = build(8)

    def partner_one_bit_short():
        s = copy_schedule(eight)
        index = next(i for i, op in enumerate(ops) if op.kind == "mac" and is_pair(op))
        s.accumulator[s.unit[index] + 1] = partner_need(ops[index]) - 1
        return s

    cases = [
        ("update issued before its operands", moved(first_update, -3), "readable from"),
        ("inverse entry late", moved(last_inverse, 6), "inversion takes"),
        ("input read after the interval", moved(a_chain, base.interval), "reads the input register"),
        ("two chains on one unit", same_unit(), "share unit"),
        ("registers shared while live", merged_registers(), "both need"),
        ("result in the fourth frame", result_in_fourth_frame(), "result at"),
        ("accumulator one bit short", narrow_unit(), "accumulator bits"),
        ("filter operation on a narrow unit", offset_on_narrow_unit(), "accumulator bits"),
        ("accumulator narrower than a product", unit_below_product(), "less than a product"),
        ("pair partner one bit short of its product", partner_one_bit_short(), "on its pair partner"),
    ]
    # G's bound lifted a bit too far: at k = K_MAX its output shift reaches 0, and then sigma_s
    # outgrows its register
    lifted = [("Gram exponent with no shift left", lp.GRAM_TOP + 1, "output shift of 0"),
              ("sigma_s over its register", lp.GRAM_TOP + 2, "over its 16 bits")]
    failures = 0
    # an addend shift of the pass loop one below zero at its lowest exponent
    shifted = next(op for op in ops if op.kind == "mac" and op.add_dyn in lp.FORMULAS)
    kept = shifted.add_static
    shifted.add_static = -lp.expression_range(lp.FORMULAS[shifted.add_dyn])[0] - shifted.offset - 1
    try:
        cases.append(("pass-loop addend shift below zero", copy_schedule(base), "addend shift of -1",
                      check(copy_schedule(base))))
    finally:
        shifted.add_static = kept
    for name, top, rule in lifted:
        kept = lp.GRAM_TOP
        lp.GRAM_TOP = top
        try:
            cases.append((name, copy_schedule(base), rule, check(copy_schedule(base))))
        finally:
            lp.GRAM_TOP = kept
    # an inversion product one frame later reads its formula from the next context copy, in a frame cycle
    # whose other inversion reads take the copy before
    later = copy_schedule(base)
    shared = shared_formulas("B")
    index = min((i for i, op in enumerate(ops) if op.kind == "mac" and op.out_dyn in shared),
                key=lambda i: later.time[i])
    later.time[index] += later.interval
    try:
        tables(later, Encoding([later]))
        problems = []
    except ScheduleError as error:
        problems = [str(error)]
    cases.append(("inversion formulas of two REs in one cycle", later, "two context copies read phase B",
                  problems))
    # an inversion product moved to read its formula one cycle before the register of a cross exponent
    # in the formula's rule, formed two cycles ahead, can hold it
    def chained_slack(i):
        when = base.time[i] + OUT_DYN_READ
        leads = field_leads(lp.FORMULAS[ops[i].out_dyn])
        return min(when - lead - base.written[field] for field, lead in leads.items()
                   if lead == 2 and field in base.written)
    chained = [i for i, op in enumerate(ops) if op.kind == "mac" and op.out_dyn in shared
               and any(lead == 2 and field in base.written
                       for field, lead in field_leads(lp.FORMULAS[op.out_dyn]).items())]
    tightest = min(chained, key=chained_slack)
    cases.append(("formula read before its chained exponent registers", moved(tightest, -chained_slack(tightest) - 1),
                  "valid from"))
    # the filter's last read of a captured exponent moved past the next capture
    capture, last_read = filter_capture(base)
    last = max((i for i, op in enumerate(ops) if op.kind == "mac" and CAPTURED.count(op.add_dyn)),
               key=lambda i: base.time[i])
    cases.append(("captured exponent read after the next capture", moved(last, capture + base.interval - last_read + 1),
                  "after the next capture"))
    for name, broken, rule, *judged in cases:
        found = [problem for problem in (judged[0] if judged else check(broken)) if rule in problem]
        print(f"self-test {name}: {'caught, ' + found[0] if found else 'NOT CAUGHT'}")
        failures += not found
    if check(base):
        print("self-test: the unbroken schedule fails its proof")
        failures += 1
    return failures


INTERVAL_SELF_TEST = 12


def copy_schedule(s):
    twin = Schedule(s.multipliers)
    twin.time = dict(s.time)
    twin.unit = dict(s.unit)
    twin.swap = dict(s.swap)
    twin.register = dict(s.register)
    twin.result_tau = s.result_tau
    twin.register_count = dict(s.register_count)
    twin.accumulator = dict(s.accumulator)
    return twin


def main():
    parser = argparse.ArgumentParser(description="Modulo schedule of the lane, its proof and rtl/lane_schedule_pkg.sv.")
    parser.add_argument("--self-test", action="store_true", help="check that broken schedules are caught")
    parser.add_argument("--out", default=str(REPO / "rtl" / "lane_schedule_pkg.sv"))
    parser.add_argument("--no-write", action="store_true", help="prove and report only")
    parser.add_argument("--check", action="store_true", help="fail if the committed package differs")
    args = parser.parse_args()
    if args.self_test:
        failures = self_test()
        print(f"self-test: {failures} uncaught")
        return 1 if failures else 0
    schedules = []
    failed = False
    print("multipliers  T  products  slots/capacity  inversion  passes           latency  registers  widest mux"
          "  accumulator bits by unit")
    for multipliers in sorted(INTERVAL):
        try:
            schedule = build(multipliers)
        except ScheduleError as error:
            print(f"{multipliers:11d}  no schedule: {error}")
            failed = True
            continue
        problems = check(schedule)
        if problems:
            print(f"{multipliers:11d}  proof fails: {problems[0]}")
            failed = True
            continue
        r = report(schedule)
        print(f"{r['multipliers']:11d} {r['interval']:3d} {r['products']:9d} {r['slots']:8d}/{r['capacity']:<6d}"
              f" {r['inversion']:9d}  {str(r['passes']):16s} {r['latency']:8d} {r['registers']:5d}+{r['wide_registers']:<4d}"
              f" {r['widest_mux']:9d}  {' '.join(str(bits) for bits in r['accumulators'])}")
        schedules.append(schedule)
    if failed:
        print("proof: FAIL")
        return 1
    print("proof: every count schedules, with its units, registers, operand order and interval checked")
    if args.check:
        fresh = Path(tempfile.mkdtemp()) / "lane_schedule_pkg.sv"
        emit_package(schedules, fresh)
        if fresh.read_text() != Path(args.out).read_text():
            print(f"{args.out} differs from the schedule its generator makes")
            return 1
        print(f"{args.out} is current")
    elif not args.no_write:
        emit_package(schedules, args.out)
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
