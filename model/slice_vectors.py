#!/usr/bin/env python3
"""Cycle vectors for the slice testbench, with the slice model's expected outputs.

Each case file holds one line per clk cycle, cycle 1 first, in the hex format that
$readmemh reads into an array of 138-bit words. A line is four words:

  word 0, inputs and control
    0       line marker, always 1
    1       check, the outputs of this line are compared
    2       rst_n
    3       desc_valid
    4       flush_start
    5       evict_ready
    6       aging_enable
    22:7    now
    38:23   aging_timeout
    39      last line of the case
  word 1, desc_data (zero while desc_valid is low)
  word 2, expected outputs
    0       flush_busy
    1       evict_valid
    10:2    event_descriptor, hit, miss, capacity, aging, saturation, flush, overflow, drop
    11      event_write
    15:12   write_latency, compared while event_write is high
    27:16   drop_packets, compared while event_drop is high
    47:28   drop_bytes, compared while event_drop is high
  word 3, expected evict_data, compared while evict_valid is high

The inputs of a line are presented in its cycle and sampled at the rising edge that ends
it. The outputs are those shown in the same cycle, before that edge.
"""
import argparse
import copy
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from slice import EVENTS, TAG, FlowSlice  # noqa: E402

# Cycles of the initial reset, and the first cycle whose outputs it has cleared
RESET_CYCLES = 4
FIRST_CHECKED = 3

LONG_LENGTH = 65535


# STIMULUS
class Flow:
    def __init__(self, rng, set_index, length=None):
        self.set = set_index
        self.tag = rng.getrandbits(56)
        self.length = length
        self.flags = rng.choice((0, 0, 0, 0x10, 0x02, 0x01, 0x04, 0x18))

    def descriptor(self, rng):
        length = self.length if self.length is not None else rng.randrange(40, 1600)
        reserved = rng.getrandbits(8) if rng.random() < 0.1 else 0
        flags = self.flags | (rng.choice((0x01, 0x04, 0x08)) if rng.random() < 0.05 else 0)
        return reserved << 88 | flags << 80 | length << 64 | self.tag << 8 | self.set


class Stimulus:
    """Inputs of one case, cycle by cycle."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.rows = []
        self.now = self.rng.getrandbits(16)
        self.tick = 1                       # cycles per step of now
        self.aging_enable = 0
        self.aging_timeout = 0xFFFF
        self.ready = self.ready_pattern("open")
        self.ready_ahead = []
        self.model = FlowSlice(0)           # follows the rows, for stimulus timed on its state
        self.rst_n = 0
        for _ in range(RESET_CYCLES):
            self.cycle()
        self.rst_n = 1

    def flows(self, count, sets, length=None):
        return [Flow(self.rng, self.rng.choice(sets), length) for _ in range(count)]

    def ready_pattern(self, kind):
        rng = self.rng
        while True:
            if kind == "open":
                yield 1
            elif kind == "gaps":
                # Single-cycle gaps
                yield 0
                for _ in range(rng.randrange(1, 5)):
                    yield 1
            elif kind == "stalls":
                for _ in range(rng.randrange(10, 120)):
                    yield 0
                for _ in range(rng.randrange(1, 8)):
                    yield 1
            elif kind == "sparse":
                for _ in range(rng.randrange(2, 6)):
                    yield 0
                yield 1
            else:
                yield int(rng.random() < 0.5)

    def set_ready(self, kind):
        self.ready = self.ready_pattern(kind)
        self.ready_ahead = []

    def row(self, descriptor=None, flush=False, rst_n=None, ahead=0):
        """Inputs of the cycle `ahead` cycles after the next one, without taking it."""
        now = self.now
        for step in range(ahead + 1):
            if (len(self.rows) + step) % self.tick == 0:
                now = (now + 1) & 0xFFFF
        while len(self.ready_ahead) <= ahead:
            self.ready_ahead.append(next(self.ready))
        return dict(
            rst_n=self.rst_n if rst_n is None else rst_n,
            desc_valid=int(descriptor is not None),
            desc_data=descriptor or 0,
            now=now,
            aging_enable=self.aging_enable,
            aging_timeout=self.aging_timeout,
            flush_start=int(flush),
            evict_ready=self.ready_ahead[ahead],
        )

    def cycle(self, descriptor=None, flush=False, rst_n=None):
        row = self.row(descriptor, flush, rst_n)
        self.now = row["now"]
        self.ready_ahead.pop(0)
        self.rows.append(row)
        self.model.step(len(self.rows), **row)

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def reset(self, cycles):
        for _ in range(cycles):
            self.cycle(rst_n=0)

    def stream(self, flows, cycles, rate=1.0, burst=None):
        """Descriptors of randomly chosen flows. Rate is the share of cycles with a
        descriptor; burst gives runs of back-to-back descriptors with one idle cycle after."""
        rng = self.rng
        left = burst() if burst else 0
        for _ in range(cycles):
            if burst:
                if left == 0:
                    self.cycle()
                    left = burst()
                    continue
                left -= 1
                self.cycle(rng.choice(flows).descriptor(rng))
            elif rng.random() < rate:
                self.cycle(rng.choice(flows).descriptor(rng))
            else:
                self.cycle()

    def line_rate(self, flows, cycles):
        """Two descriptors in every three cycles, the line's sustained rate."""
        for index in range(cycles):
            if index % 3 == 2:
                self.cycle()
            else:
                self.cycle(self.rng.choice(flows).descriptor(self.rng))

    def scan_pointer(self):
        model = self.model
        return model.flush_pointer if model.flush_active else model.aging_pointer

    def chase(self, flows, end, fresh=(), limit=2000):
        """Until the scanner or flush pointer reaches `end`, a descriptor of the record that
        the pointer names, or of a fresh flow that allocates it, in the cycle before the
        operation on that record is issued. The operation then takes the record from the
        result of the descriptor one ahead."""
        known = {(flow.set, flow.tag): flow for flow in flows}
        fresh = {flow.set: flow for flow in fresh}
        for _ in range(limit):
            pointer = self.scan_pointer()
            if pointer >= end:
                return
            set_index, way = pointer >> 2, pointer & 3
            record = self.model.records[pointer]
            flow = None
            if record is not None:
                flow = known.get((set_index, record[TAG]))
            elif (set_index in fresh and way == set_index & 3
                  and not any(self.model.records[4 * set_index:4 * set_index + 4])):
                flow = fresh[set_index]
            if flow is None or not self.issued_behind(flow, pointer):
                self.cycle()
                continue
            self.cycle(flow.descriptor(self.rng))
            known[(flow.set, flow.tag)] = flow
            fresh.pop(flow.set, None)
            self.cycle()
        raise RuntimeError(f"the scan pointer did not reach {end} in {limit} cycles")

    def issued_behind(self, flow, pointer):
        """Whether the operation on `pointer` would be issued in the cycle after a
        descriptor of `flow`."""
        trial = copy.deepcopy(self.model)
        cycle = len(self.rows) + 1
        trial.step(cycle, **self.row(flow.descriptor(random.Random(0))))
        trial.step(cycle + 1, **self.row(ahead=1))
        if self.model.flush_active:
            return trial.flush_pointer != pointer
        return trial.aging_pointer != pointer

    def sequence(self, flows, repeat=1, gap=0):
        for flow in flows:
            for _ in range(repeat):
                self.cycle(flow.descriptor(self.rng))
            self.idle(gap)


# CASES
def case_buffer(stimulus):
    """Write buffer, forwarding and overflow."""
    rng = stimulus.rng

    # One flow at line rate, then three flows of one set back to back
    single = stimulus.flows(1, [0x5A])
    stimulus.stream(single, 40)
    stimulus.line_rate(single, 30)
    neighbours = [Flow(rng, 0x5A), Flow(rng, 0x5A), Flow(rng, 0x5A)]
    for _ in range(20):
        stimulus.sequence(rng.sample(neighbours, 3), repeat=rng.choice((1, 1, 2)))
    stimulus.idle(12)

    # Sets that allocate into the same way first, and one set hit on every way
    same_way = [Flow(rng, 0x40 + 4 * index) for index in range(12)]
    stimulus.sequence(same_way)
    stimulus.stream(same_way, 90)
    full_set = [Flow(rng, 0x61) for _ in range(4)]
    stimulus.sequence(full_set)
    stimulus.line_rate(full_set + same_way[:4], 90)
    stimulus.idle(10)

    # Hot flows in few full sets: results wait in the buffer and are read back
    hot_sets = [rng.randrange(256) for _ in range(6)]
    hot = stimulus.flows(26, hot_sets)
    for rate in (1.0, 0.8, 0.66, 0.9, 1.0):
        stimulus.stream(hot, 150, rate)
        stimulus.idle(rng.randrange(0, 6))

    # Many full sets at full rate overflow the buffer
    stimulus.set_ready("gaps")
    wide = stimulus.flows(70, [rng.randrange(256) for _ in range(14)])
    stimulus.stream(wide, 300, burst=lambda: rng.randrange(8, 40))
    stimulus.stream(wide + hot, 250, 0.95)
    stimulus.set_ready("open")
    stimulus.stream(hot, 200, burst=lambda: rng.randrange(1, 6))
    stimulus.idle(30)


def case_capacity(stimulus):
    """Capacity and saturation evictions against FIFO back-pressure, with drops."""
    rng = stimulus.rng
    sets = [rng.randrange(256) for _ in range(10)]
    flows = stimulus.flows(60, sets)
    heavy = stimulus.flows(6, sets[:3], LONG_LENGTH)

    stimulus.stream(flows, 200, 0.66)
    stimulus.set_ready("stalls")
    stimulus.stream(flows + heavy, 500, burst=lambda: rng.randrange(2, 12))
    stimulus.set_ready("gaps")
    stimulus.stream(flows + heavy, 400, 0.8)
    stimulus.set_ready("sparse")
    stimulus.stream(heavy + flows[:10], 300, 0.7)

    # Long flows in sets of their own saturate on bytes
    saturating = stimulus.flows(8, [rng.randrange(256) for _ in range(4)], LONG_LENGTH)
    stimulus.set_ready("gaps")
    stimulus.stream(saturating, 200, burst=lambda: rng.randrange(1, 20))
    stimulus.stream(saturating + flows[:20], 200, 0.8)
    stimulus.set_ready("random")
    stimulus.stream(flows + heavy, 300, burst=lambda: rng.randrange(1, 30))

    # Reset with the buffer and the FIFO full, then start again on an empty cache
    stimulus.set_ready("stalls")
    stimulus.stream(flows, 60, 1.0)
    stimulus.reset(3)
    stimulus.set_ready("gaps")
    stimulus.stream(flows + heavy, 300, 0.75)
    stimulus.set_ready("open")
    stimulus.idle(30)


def case_aging(stimulus):
    """Aging scanner with short timeouts, and the first-seen limit."""
    rng = stimulus.rng
    flows = stimulus.flows(120, [rng.randrange(256) for _ in range(60)])
    every_set = [Flow(rng, set_index) for set_index in range(256)]
    rng.shuffle(every_set)

    # A whole sweep right after reset, with records in every set
    stimulus.aging_enable = 1
    stimulus.aging_timeout = 20
    stimulus.stream(every_set, 1300, 0.15)
    stimulus.aging_timeout = 40
    stimulus.stream(flows, 600, 0.3)
    stimulus.set_ready("gaps")
    stimulus.aging_timeout = 5
    stimulus.stream(flows, 500, 0.15)
    stimulus.aging_enable = 0
    stimulus.stream(flows, 300, 0.2)

    # Records older than 2^15 leave with aging off
    stimulus.now = (stimulus.now + 0x8000) & 0xFFFF
    stimulus.stream(flows[:20], 200, 0.1)
    stimulus.set_ready("stalls")
    stimulus.aging_enable = 1
    stimulus.aging_timeout = 0
    stimulus.tick = 4
    stimulus.stream(flows, 700, 0.4)

    # One flow in every set, each set's valid bits written and aged out
    stimulus.set_ready("gaps")
    stimulus.aging_timeout = 30
    for flow in every_set[::-1]:
        stimulus.cycle(flow.descriptor(rng))
        if rng.random() < 0.4:
            stimulus.cycle()
    stimulus.set_ready("open")
    stimulus.idle(300)


def case_flush(stimulus):
    """Flush, a restarted flush, and flush_busy against a stalled FIFO."""
    rng = stimulus.rng
    # The last record of a sweep is way 3 of set 255, the way that a lone flow of that set
    # takes. Its eviction is then the only flush record left in the slice.
    sets = [rng.randrange(255) for _ in range(30)] + [0x00]
    flows = stimulus.flows(90, sets)
    last_set = [Flow(rng, 0xFF) for _ in range(4)]
    last_record = last_set[:1]

    stimulus.stream(flows, 300, 0.66)
    stimulus.sequence(last_set, gap=1)
    stimulus.set_ready("gaps")
    stimulus.cycle(flush=True)
    stimulus.stream(flows, 500, 0.3)

    # Restart while the first sweep runs
    stimulus.cycle(flush=True)
    stimulus.stream(flows, 200, 0.5)
    stimulus.stream(flows + last_set, 900, 0.1)
    stimulus.set_ready("open")
    stimulus.idle(40)

    # Last flush records held in the FIFO by a long stall
    stimulus.stream(flows, 200, 0.6)
    stimulus.sequence(last_record, gap=1)
    stimulus.cycle(flush=True)
    stimulus.stream(flows, 30, 0.2)
    stimulus.idle(950)
    stimulus.set_ready("stalls")
    stimulus.idle(250)
    stimulus.stream(flows, 100, 0.3)
    stimulus.set_ready("open")

    # Reset during a flush, and a flush right after it
    stimulus.cycle(flush=True)
    stimulus.idle(200)
    stimulus.reset(2)
    stimulus.stream(flows, 100, 0.6)
    stimulus.sequence(last_record)
    stimulus.cycle(flush=True)
    stimulus.idle(1050)
    stimulus.stream(flows, 40, 0.5)
    stimulus.idle(20)


def case_scan(stimulus):
    """Scanner and flush operations right behind a descriptor of their own record."""
    rng = stimulus.rng
    young = [Flow(rng, set_index) for set_index in range(0, 40) for _ in range(2)]
    old = [Flow(rng, set_index) for set_index in range(40, 80) for _ in range(2)]
    fresh = [Flow(rng, set_index) for set_index in range(80, 120)]

    # Back to back, so that the scanner waits at index 0
    stimulus.sequence(young + old)
    stimulus.idle(2)

    # Hits keep young records from aging
    stimulus.aging_enable = 1
    stimulus.aging_timeout = 2
    stimulus.chase(young, 160)

    # Old first-seen stamps leave with aging off, also right behind a hit
    stimulus.aging_enable = 0
    stimulus.now = (stimulus.now + 0x8000) & 0xFFFF
    stimulus.chase(old, 320)

    # Flush behind hits and fresh allocations
    stimulus.set_ready("gaps")
    stimulus.cycle(flush=True)
    stimulus.chase(young + old, 480, fresh)
    stimulus.set_ready("open")
    while stimulus.model.flush_busy:
        stimulus.cycle()
    stimulus.idle(20)


CASES = {
    "buffer": (1101, case_buffer),
    "capacity": (1202, case_capacity),
    "aging": (1303, case_aging),
    "flush": (1404, case_flush),
    "scan": (1505, case_scan),
}


# EXPECTED OUTPUTS
def expected(rows):
    """Steps the slice model over the rows and returns the outputs of every cycle."""
    model = FlowSlice(0)
    outputs = []
    for cycle, row in enumerate(rows, 1):
        outputs.append(model.port_outputs())
        model.step(cycle, **row)
    return outputs


def line(cycle, row, output, last=False):
    control = (1 | int(cycle >= FIRST_CHECKED) << 1 | row["rst_n"] << 2 | row["desc_valid"] << 3
               | row["flush_start"] << 4 | row["evict_ready"] << 5 | row["aging_enable"] << 6
               | row["now"] << 7 | row["aging_timeout"] << 23 | int(last) << 39)
    ports = output["flush_busy"] | output["evict_valid"] << 1
    for bit, name in enumerate(EVENTS):
        ports |= output["event_" + name] << (2 + bit)
    if output["event_write"]:
        ports |= 1 << 11 | output["write_latency"] << 12
    if output["event_drop"]:
        ports |= output["drop_packets"] << 16 | output["drop_bytes"] << 28
    evict_data = output["evict_data"] if output["evict_valid"] else 0
    return f"{control:x} {row['desc_data']:x} {ports:x} {evict_data:x}\n"


def write_case(name, directory):
    seed, build = CASES[name]
    stimulus = Stimulus(seed)
    build(stimulus)
    rows = stimulus.rows
    outputs = expected(rows)
    path = os.path.join(directory, f"slice_{name}.hex")
    with open(path, "w") as case:
        case.write(f"// Generated by model/slice_vectors.py, case {name}, seed {seed}\n")
        case.write("// Per cycle: inputs, desc_data, expected outputs, expected evict_data\n")
        for cycle, (row, output) in enumerate(zip(rows, outputs), 1):
            case.write(line(cycle, row, output, cycle == len(rows)))
    return path, rows, outputs


def summary(rows, outputs):
    totals = dict.fromkeys(["cycles", "evict_valid", "flush_busy", "event_write"] + list(EVENTS), 0)
    totals["cycles"] = len(rows)
    for output in outputs:
        for name in totals:
            if name != "cycles":
                key = name if name in output else "event_" + name
                totals[name] += int(bool(output[key]))
    return " ".join(f"{name} {value}" for name, value in totals.items())


def main():
    parser = argparse.ArgumentParser(description="Write the slice testbench's case files.")
    parser.add_argument("--out", default="tests/cases", help="directory for slice_<case>.hex")
    parser.add_argument("--verbose", action="store_true", help="print the event totals of each case")
    parser.add_argument("cases", nargs="*", default=sorted(CASES), help="cases to write")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        path, rows, outputs = write_case(name, arguments.out)
        if arguments.verbose:
            print(f"{path}: {summary(rows, outputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
