#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from slice import DESCRIPTOR, SETS, WAYS, FlowSlice  # noqa: E402

LATENCY_GOAL = 6
TICK_CYCLES = 4096
RESET_CYCLES = 4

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
    args = parser.parse_args()

    candidates = [(name, CANDIDATES[name]) for name in args.only]

    if args.workload:
        print(f"workload ({len(args.workload)} slices)\n{HEADING}")
        for name, options in candidates:
            total, per_slice = run_workload(options, args.workload)
            print(total.row(name))
            if args.per_slice:
                for index, tally in enumerate(per_slice):
                    print(tally.row(f"  s{index}"))
        print()

    print(f"even ({args.cycles} cycles, seed {args.seed})\n{HEADING}")
    for name, options in candidates:
        tally = Tally()
        run(FlowSlice(0, **options), even(args.cycles, args.seed), tally)
        print(tally.row(name))
    print()

    for full in (False, True):
        label = "same-way full sets" if full else "same-way"
        print(f"{label} (way {args.way}, 64 sets, {args.same_way_cycles} cycles)\n{HEADING}")
        for name, options in candidates:
            print(run_same_way(options, args.same_way_cycles, args.way, full).row(name))
        print()


if __name__ == "__main__":
    main()
