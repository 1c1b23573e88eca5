#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fields import FIN, RST  # noqa: E402
from slice import AGING_SCAN, DESCRIPTOR, SETS, TAG, WAYS, FlowSlice  # noqa: E402

LATENCY_GOAL = 6
TICK_CYCLES = 4096
RESET_CYCLES = 4
SETTLE_CYCLES = 8

CANDIDATES = {
    "A1": {"partial_bits": None, "relocate": False},
    "A2 P=2": {"partial_bits": 2, "relocate": False},
    "A2 P=3": {"partial_bits": 3, "relocate": False},
    "A2 P=4": {"partial_bits": 4, "relocate": False},
    "A3 P=2": {"partial_bits": 2, "relocate": True},
    "A3 P=3": {"partial_bits": 3, "relocate": True},
    "A3 P=4": {"partial_bits": 4, "relocate": True},
}


def descriptor(set_index, tag, length=100, flags=0x10):
    return flags << 80 | length << 64 | tag << 8 | set_index


# STREAMS
# Each stream yields the inputs of one slice for every cycle, as FlowSlice.step takes them:
# (desc_valid, desc_data, now, aging_enable, aging_timeout, flush_start, evict_ready, rst_n).

def recorded(path):
    """Inputs of one slice as the workload run of the top bench recorded them."""
    with open(path) as inputs:
        for line in inputs:
            fields = [int(field, 16) if "x" not in field else 0 for field in line.split()]
            rst_n, desc_valid, desc_data, now, aging_enable, aging_timeout, flush_start, evict_ready = fields[:8]
            yield desc_valid, desc_data, now, aging_enable, aging_timeout, flush_start, evict_ready, rst_n


def recorded_writes(path):
    """The slice's event_write and write_latency as recorded beside its inputs, or None."""
    with open(path) as inputs:
        for line in inputs:
            fields = line.split()
            if len(fields) < 10:
                raise SystemExit(f"{path}: no event_write and write_latency columns")
            if "x" in fields[8] or not int(fields[8], 16):
                yield None
            else:
                yield int(fields[9], 16)


def time_stamp(cycle):
    # The workload starts the time base at 0x0003_FFFE and steps it every 4096 cycles
    return (0xFFFE + cycle // TICK_CYCLES) & 0xFFFF


def with_reset(descriptors, cycle=0, reset=True):
    """Reset, then one descriptor (or None) per cycle, with evictions always taken."""
    if reset:
        for _ in range(RESET_CYCLES):
            cycle += 1
            yield 0, 0, time_stamp(cycle), 0, 0xFFFF, 0, 1, 0

        # The slice takes no descriptor in the edge that registers the release
        cycle += 1
        yield 0, 0, time_stamp(cycle), 0, 0xFFFF, 0, 1, 1
    for data in descriptors:
        cycle += 1
        yield data is not None, data or 0, time_stamp(cycle), 0, 0xFFFF, 0, 1, 1


def two_in_three(values):
    """Descriptors in the densest legal pattern: two presented, one idle."""
    for index, data in enumerate(values):
        if index % 2 == 0:
            yield None
        yield data


def even(cycles, seed):
    """A new flow in every descriptor, sets drawn uniformly."""
    rng = random.Random(seed)
    count = cycles * 2 // 3

    def flows():
        for tag in range(1, count + 1):
            yield descriptor(rng.randrange(SETS), tag)

    return with_reset(two_in_three(flows()))


def way_sets(way):
    """Sets whose first allocation lands in the given way (fingerprint 1:0 equals it)."""
    return [set_index for set_index in range(SETS) if set_index & 3 == way]


def same_way_fill(way, full):
    """One flow in each of 64 sets whose first allocation lands in the way, one descriptor
    every four cycles so that nothing waits. With full, four flows in each of these sets."""
    fill = []
    for set_index in way_sets(way):
        for step in range(WAYS if full else 1):
            fill += [descriptor(set_index, set_index << 8 | (step + 1)), None, None, None]
    fill += [None] * 20
    return fill


def same_way_hits(cycles, tags, first_cycle):
    """Hits, round robin, on the given flows (set and tag), two in three cycles."""
    hits = (descriptor(*tags[index % len(tags)]) for index in range(cycles * 2 // 3))
    return with_reset(two_in_three(hits), first_cycle, reset=False)


# RUN
class Tally:
    def __init__(self):
        self.descriptors = 0
        self.way_writes = 0
        self.late_writes = 0
        self.late_cycles = 0
        self.worst = 0
        self.overflows = 0
        self.drops = 0
        self.reads = 0

    def add(self, other):
        for name, value in vars(other).items():
            if name == "worst":
                self.worst = max(self.worst, value)
            else:
                setattr(self, name, getattr(self, name) + value)

    def row(self, name):
        late_share = self.late_writes / self.way_writes if self.way_writes else 0.0
        reads = self.reads / self.descriptors if self.descriptors else 0.0
        return (f"{name:8} {self.descriptors:7} {self.way_writes:7} {self.late_writes:6} {late_share:7.2%}"
                f" {self.late_cycles:6} {self.worst:6} {self.overflows:6} {self.drops:6} {reads:6.2f}")


HEADING = (f"{'':8} {'desc':>7} {'writes':>7} {'late':>6} {'share':>7} {'cycles':>6} {'worst':>6}"
           f" {'ovfl':>6} {'drops':>6} {'reads':>6}")


def run(model, inputs, tally, cycle=0):
    """Steps the model over the inputs; returns the last cycle number."""
    for desc_valid, desc_data, now, aging_enable, aging_timeout, flush_start, evict_ready, rst_n in inputs:
        cycle += 1
        if not model.in_reset and model.s1 is not None and model.s1.kind == DESCRIPTOR:
            tally.reads += sum(model.ways_read(model.s1))
        model.step(cycle, desc_valid, desc_data, now, aging_enable, aging_timeout, flush_start,
                   evict_ready, rst_n)
        if model.in_reset:
            continue
        latencies = [value for value in model.way_writes if value is not None]
        tally.way_writes += len(latencies)
        tally.late_writes += sum(value > LATENCY_GOAL for value in latencies)
        if model.write_event is not None:
            tally.late_cycles += model.write_event > LATENCY_GOAL
            tally.worst = max(tally.worst, model.write_event)
        events = model.events
        if events:
            tally.descriptors += events["descriptor"]
            tally.overflows += events["overflow"]
            tally.drops += events["drop"]
    return cycle


def run_workload(options, paths):
    total = Tally()
    per_slice = []
    for index, path in enumerate(paths):
        tally = Tally()
        run(FlowSlice(index, **options), recorded(path), tally)
        per_slice.append(tally)
        total.add(tally)
    return total, per_slice


def check_workload(options, paths):
    """Compares the model's write events with the recorded ones in every cycle; returns the
    count of mismatches and the RTL's late writes and worst latency."""
    mismatches = 0
    late = 0
    worst = 0
    for index, path in enumerate(paths):
        model = FlowSlice(index, **options)
        writes = recorded_writes(path)
        for cycle, inputs in enumerate(recorded(path), 1):
            seen = next(writes)

            # The outputs of edge k are sampled before edge k+1, and the first edges come before reset
            if cycle > SETTLE_CYCLES:
                if seen != model.write_event:
                    mismatches += 1
                    if mismatches <= 5:
                        print(f"  slice {index} cycle {cycle}: write latency {seen} recorded, "
                              f"{model.write_event} in the model")
                if seen is not None:
                    late += seen > LATENCY_GOAL
                    worst = max(worst, seen)
            model.step(cycle, *inputs)
    return mismatches, late, worst


def run_same_way(options, cycles, way, full):
    # The fill goes without relocation, because an idle scanner read could move a record
    model = FlowSlice(0, **options)
    model.relocate = False
    ignored = Tally()
    cycle = run(model, with_reset(same_way_fill(way, full)), ignored)
    model.relocate = options.get("relocate", False)
    if model.buffer or ignored.late_cycles:
        raise SystemExit("same-way: the fill left writes waiting or late")

    # The run hits the flow that sits in the way of each set, and every set must have one
    tags = []
    for set_index in way_sets(way):
        record = model.records[set_index * WAYS + way]
        if record is None:
            raise SystemExit(f"same-way: set {set_index:#04x} has no record in way {way}")
        if not full and record[0] != set_index << 8 | 1:
            raise SystemExit(f"same-way: set {set_index:#04x} holds a stray flow in way {way}")
        if full and any(model.records[set_index * WAYS + other] is None for other in range(WAYS)):
            raise SystemExit(f"same-way: set {set_index:#04x} is not full")
        tags.append((set_index, record[0]))

    tally = Tally()
    run(model, same_way_hits(cycles, tags, cycle), tally, cycle)
    return tally


# TRACE
def operation_name(op):
    if op is None:
        return "-"
    if op.kind == DESCRIPTOR:
        return f"D{op.cycle} set {op.set:#04x}"
    kind = "aging" if op.kind == AGING_SCAN else "flush"
    return f"{kind} {op.set:#04x}.{op.way}"


def read_reasons(model, op, reads):
    """The clause of the read rule that makes the S1 operation read each way."""
    reasons = [None] * WAYS
    if op is None:
        return reasons
    if op.kind != DESCRIPTOR:
        if reads[op.way]:
            reasons[op.way] = "scanner"
        return reasons
    base = op.set * WAYS
    records = model.records
    full = all(records[base + way] is not None for way in range(WAYS))
    ahead = any(other is not None and other.set == op.set and other.kind == DESCRIPTOR
                for other in (model.s2, model.s3))
    for way in range(WAYS):
        if not reads[way]:
            continue
        if model.partial_bits is None:
            reasons[way] = "every valid way"
        elif ahead:
            reasons[way] = "whole set, set ahead"
        else:
            mask = (1 << model.partial_bits) - 1
            clauses = []
            if (records[base + way][TAG] & mask) == (op.tag & mask):
                clauses.append("partial tag")
            if full and model.order[op.set][0] == way:
                clauses.append("victim")
            reasons[way] = " and ".join(clauses)
    return reasons


class Cycle:
    __slots__ = ("s1", "reads", "reasons", "s3", "waiting", "valid", "events", "writes")


def traced_run(model, inputs):
    """Steps the model and keeps, for every cycle, what each macro did and why."""
    model.trace = []
    cycles = {}
    for cycle, values in enumerate(inputs, 1):
        if model.in_reset:
            model.step(cycle, *values)
            continue
        entry = Cycle()
        entry.s1 = model.s1
        entry.reads = model.ways_read(model.s1)
        entry.reasons = read_reasons(model, model.s1, entry.reads)
        entry.s3 = model.s3
        entry.waiting = [(waiting.set, waiting.way, waiting.oldest) for waiting in model.buffer]
        entry.valid = None
        if model.s3 is not None:
            base = model.s3.set * WAYS
            entry.valid = [model.records[base + way] is not None for way in range(WAYS)]
        start = len(model.trace)
        model.step(cycle, *values)
        entry.events = model.trace[start:]
        entry.writes = list(model.way_writes)
        cycles[cycle] = entry
    return cycles


def outcome(entry):
    """The S3 operation of the cycle and what became of it."""
    op = entry.s3
    if op is None:
        return "-"
    text = operation_name(op)
    for event in entry.events:
        if event[0] == "result":
            _, _, _, way, fresh, how, target = event
            text += f" {'miss' if fresh else 'hit'} way {way}, {how}"
            if how == "relocated":
                text += f" to way {target}"
    if op.kind == DESCRIPTOR and op.flags & (FIN | RST):
        text += " (FIN or RST)"
    return text


def late_writes(cycles):
    for cycle, entry in sorted(cycles.items()):
        for way, latency in enumerate(entry.writes):
            if latency is not None and latency > LATENCY_GOAL:
                yield cycle, way, latency


def print_trace(cycles, index, cycle, way, latency, closed):
    presented = cycle - latency
    release = presented + 3
    op = cycles[release].s3
    print(f"slice {index}: descriptor of cycle {presented}, {operation_name(op)}, tag {op.tag:#x},"
          f" flags {op.flags:#04x}; written to macro {way} in cycle {cycle}, latency {latency}")
    print(f"  {'cycle':>6}  {'S1 read of macro ' + str(way):38}  {'write of macro ' + str(way):28}  S3")

    # The busy period of the macro ends at the write and starts after the last cycle in
    # which the macro was neither read nor written
    start = cycle
    while start - 1 in cycles and (cycles[start - 1].reads[way] or cycles[start - 1].writes[way] is not None):
        start -= 1
    first = min(start, presented)
    for number in range(first, cycle + 1):
        entry = cycles[number]
        read = "-"
        if entry.reads[way]:
            read = f"{operation_name(entry.s1)}, {entry.reasons[way]}"
        write = "-"
        if entry.writes[way] is not None:
            write = f"D{number - entry.writes[way]}, latency {entry.writes[way]}"
        print(f"  {number:>6}  {read:38}  {write:28}  {outcome(entry)}")

    # Every free cycle of the busy period wrote, so the writes of descriptors presented no
    # later than this one can be reordered among those cycles only
    free = [number for number in range(start, cycle + 1) if not cycles[number].reads[way]]
    written = [number - cycles[number].writes[way] for number in free]
    print(f"  macro {way} busy from cycle {start}: free in {', '.join(map(str, free))},"
          f" writing D{', D'.join(map(str, written))}")
    if all(value <= presented for value in written):
        print(f"  every write of the period comes from a descriptor presented by cycle {presented},"
              f" so in any order one of them waits until cycle {cycle}, {latency} cycles or more")

    # Relocation needed an invalid way of the set, free in S3 and with no entry waiting
    for number in sorted(set(written)):
        entry = cycles[number + 3]
        op = entry.s3
        reasons = []
        for target in range(WAYS):
            if entry.valid[target]:
                continue
            if entry.reads[target]:
                reasons.append(f"way {target} invalid but read")
            elif any(waiting_way == target for _, waiting_way, _ in entry.waiting):
                reasons.append(f"way {target} invalid but an entry waits")
            else:
                reasons.append(f"way {target} invalid and free")
        valid = "".join("1" if value else "0" for value in reversed(entry.valid))
        late_change = []
        if op.flags & (FIN | RST):
            late_change.append("carries FIN or RST")
        if closed.get((op.set, op.tag), number) < number:
            late_change.append("its flow was closed before")
        print(f"  D{number}: {outcome(entry)}; set valid {valid} (way 3 to 0)"
              f"{'; ' + ', '.join(reasons) if reasons else '; no invalid way'}"
              f"{'; ' + ', '.join(late_change) if late_change else ''}")
    print()


def trace_workload(options, paths):
    """Prints a trace of every late write of the workload."""
    for index, path in enumerate(paths):
        model = FlowSlice(index, **options)
        cycles = traced_run(model, recorded(path))

        # Flows closed by a descriptor of their own, with the cycle of its entry
        closed = {}
        for entry in cycles.values():
            for event in entry.events:
                if event[0] == "result" and event[5] == "closed":
                    op = event[2]
                    closed[op.set, op.tag] = min(closed.get((op.set, op.tag), op.cycle), op.cycle)
        for cycle, way, latency in late_writes(cycles):
            print_trace(cycles, index, cycle, way, latency, closed)


def main():
    parser = argparse.ArgumentParser(description="Write latency of the slice's candidate schemes.")
    parser.add_argument("--workload", nargs="*", default=[],
                        help="recorded inputs of the workload run, one file for each slice")
    parser.add_argument("--cycles", type=int, default=60000, help="length of the even stream")
    parser.add_argument("--same-way-cycles", type=int, default=9000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--way", type=int, default=0, help="way of the same-way streams")
    parser.add_argument("--only", nargs="*", default=list(CANDIDATES), help="candidates to run")
    parser.add_argument("--per-slice", action="store_true")
    parser.add_argument("--end-of-flow", action="store_true",
                        help="run each candidate with the late change of the revised revision too")
    parser.add_argument("--revised-workload", nargs="*", default=[],
                        help="recorded inputs of the revised revision's workload run, if not --workload")
    parser.add_argument("--check", action="store_true",
                        help="compare the write events with those recorded in the workload files")
    parser.add_argument("--trace", action="store_true", help="trace every late write of the workload")
    parser.add_argument("--workload-only", action="store_true", help="skip the synthetic streams")
    args = parser.parse_args()

    candidates = [(name, CANDIDATES[name]) for name in args.only]
    revisions = [("", {}, args.workload)]
    if args.end_of_flow:
        revisions = [(", base", {}, args.workload),
                     (", revised", {"end_of_flow": True}, args.revised_workload or args.workload)]

    for suffix, revision, paths in revisions:
        if not paths:
            continue
        print(f"workload ({len(paths)} slices){suffix}\n{HEADING}")
        for name, options in candidates:
            total, per_slice = run_workload({**options, **revision}, paths)
            print(total.row(name))
            if args.per_slice:
                for index, tally in enumerate(per_slice):
                    print(tally.row(f"  s{index}"))
        print()
        if args.check:
            for name, options in candidates:
                mismatches, late, worst = check_workload({**options, **revision}, paths)
                print(f"{name}: {mismatches} cycles differ from the recorded write events"
                      f" (recorded: {late} late, worst {worst})")
            print()
        if args.trace:
            for name, options in candidates:
                print(f"late writes of {name}{suffix}\n")
                trace_workload({**options, **revision}, paths)

    if args.workload_only:
        return

    for suffix, revision, _ in revisions:
        print(f"even ({args.cycles} cycles, seed {args.seed}){suffix}\n{HEADING}")
        for name, options in candidates:
            tally = Tally()
            run(FlowSlice(0, **options, **revision), even(args.cycles, args.seed), tally)
            print(tally.row(name))
        print()

    for full in (False, True):
        label = "same-way full sets" if full else "same-way"
        for suffix, revision, _ in revisions:
            print(f"{label} (way {args.way}, 64 sets, {args.same_way_cycles} cycles){suffix}\n{HEADING}")
            for name, options in candidates:
                print(run_same_way({**options, **revision}, args.same_way_cycles, args.way, full).row(name))
            print()


if __name__ == "__main__":
    main()
