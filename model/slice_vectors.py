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
import itertools
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fields import AGING, CAPACITY, FIN, FLUSH, PACKETS_LIMIT, RST, SATURATION  # noqa: E402
from slice import (AGING_SCAN, BUFFER_ENTRIES, BYTES, DESCRIPTOR, EVENTS, FIRST, FLAGS,  # noqa: E402
                   FLUSH_SCAN, LAST, LATENCY_DIRECT, PACKETS, TAG, WAYS, FlowSlice, Partial)

# Cycles of the initial reset, and the first cycle whose outputs it has cleared
RESET_CYCLES = 4
FIRST_CHECKED = 3

LONG_LENGTH = 65535


# STIMULUS
class Flow:
    def __init__(self, rng, set_index, length=None, partial=None):
        self.set = set_index
        self.tag = rng.getrandbits(56)
        if partial is not None:
            # Flows of one partial tag make every lookup of their set read all its ways
            self.tag = self.tag & ~3 | partial
        self.length = length
        self.flags = rng.choice((0, 0, 0, 0x10, 0x02, 0x01, 0x04, 0x18))

    def descriptor(self, rng):
        length = self.length if self.length is not None else rng.randrange(40, 1600)
        reserved = rng.getrandbits(8) if rng.random() < 0.1 else 0
        flags = self.flags | (rng.choice((0x01, 0x04, 0x08)) if rng.random() < 0.05 else 0)
        return reserved << 88 | flags << 80 | length << 64 | self.tag << 8 | self.set


class Stimulus:
    """Inputs of one case, cycle by cycle."""

    def __init__(self, seed, end_of_flow=False):
        self.rng = random.Random(seed)
        self.end_of_flow = end_of_flow
        self.keep_open = False              # strips FIN and RST from the flows' descriptors
        self.rows = []
        self.now = self.rng.getrandbits(16)
        self.tick = 1                       # cycles per step of now
        self.aging_enable = 0
        self.aging_timeout = 0xFFFF
        self.ready = self.ready_pattern("open")
        self.ready_ahead = []
        self.model = FlowSlice(0, end_of_flow=end_of_flow)   # follows the rows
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

    def cycle(self, descriptor=None, flush=False, rst_n=None, closing=0):
        if descriptor is not None and self.keep_open:
            descriptor &= ~((FIN | RST) << 80)
        if closing:
            descriptor |= closing << 80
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


# HAZARD CASES
# Each of these cases builds one hazard of the pipeline and checks the outputs against the
# rules of the slice, not only against the model. A case returns its checks, and a case
# that does not build its situation stops at once.
FINGERPRINT_MASK = (1 << 64) - 1
BENCH_CYCLES = 8192                     # lines that the testbench holds
CAUSES = {"capacity": CAPACITY, "aging": AGING, "saturation": SATURATION, "flush": FLUSH}


class CaseError(Exception):
    """A case breaks a rule of the slice, or does not build its situation."""


def require(condition, message):
    if not condition:
        raise CaseError(f"setup: {message}")


def fingerprint(flow):
    return flow.tag << 8 | flow.set


def taken_descriptors(rows):
    """Cycle, fingerprint, length, flags and stamp of each descriptor that the slice takes."""
    for cycle, row in enumerate(rows, 1):
        if row["desc_valid"] and cycle > 1 and rows[cycle - 2]["rst_n"]:
            data = row["desc_data"]
            yield (cycle, data & FINGERPRINT_MASK, (data >> 64) & 0xFFFF, (data >> 80) & 0xFF,
                   row["now"])


def flow_record(rows, flow, first_cycle, last_cycle, cause, descriptors=None):
    """The partial record that the descriptors of `flow` presented from first_cycle to
    last_cycle make. A long case can pass the flow's own taken descriptors."""
    packets = byte_count = flags = 0
    first = last = None
    if descriptors is None:
        descriptors = taken_descriptors(rows)
    for cycle, flow_fingerprint, length, flag_bits, stamp in descriptors:
        if flow_fingerprint == fingerprint(flow) and first_cycle <= cycle <= last_cycle:
            if first is None:
                first = stamp
            last = stamp
            packets += 1
            byte_count += length
            flags |= flag_bits
    if first is None:
        raise CaseError(f"flow {fingerprint(flow):x} has no descriptor in cycles {first_cycle} "
                        f"to {last_cycle}")
    record = [0] * 6
    record[TAG], record[LAST], record[FIRST] = flow.tag, last, first
    record[PACKETS], record[BYTES], record[FLAGS] = packets, byte_count, flags
    return Partial(flow.set, record, cause)


def describe(partial):
    return (f"fingerprint {partial.fingerprint:x} packets {partial.packets} bytes {partial.bytes} "
            f"first {partial.first:04x} last {partial.last:04x} flags {partial.flags:02x} "
            f"cause {partial.cause}")


class Outcome:
    """What the ports showed over a case, with the checks on it."""

    def __init__(self, rows, outputs, end_of_flow=False):
        self.rows = rows
        self.outputs = outputs
        self.end_of_flow = end_of_flow
        self.failures = []
        self.evicted = {}               # cycle of an eviction event: the record taken at the port
        self.drops = {}                 # cycle of a drop: packets and bytes
        pushed = []
        taken = []
        for cycle, (row, output) in enumerate(zip(rows, outputs), 1):
            causes = [name for name in CAUSES if output["event_" + name]]
            if len(causes) > 1:
                self.fail(cycle, f"one operation shows the evictions {' and '.join(causes)}")
            if output["event_overflow"] and not output["event_saturation"]:
                self.fail(cycle, "an overflow without its saturation eviction")
            if output["event_drop"]:
                self.drops[cycle] = (output["drop_packets"], output["drop_bytes"])
                scanner = [name for name in causes if name in ("aging", "flush")]
                if end_of_flow and output["event_descriptor"] and scanner == ["aging"]:
                    pass
                elif scanner:
                    self.fail(cycle, f"the {scanner[0]} eviction was dropped")
                elif not causes:
                    self.fail(cycle, "a drop that no eviction event counts")
            elif causes:
                pushed.append((cycle, causes[0]))
            if output["evict_valid"] and row["evict_ready"]:
                taken.append(Partial.unpacked(output["evict_data"]))
        if len(taken) != len(pushed):
            self.fail(len(rows), f"{len(pushed)} evictions pushed and {len(taken)} records taken")
        for (cycle, cause), partial in zip(pushed, taken):
            if partial.cause != CAUSES[cause]:
                self.fail(cycle, f"the {cause} eviction leaves with cause {partial.cause}")
            self.evicted[cycle] = partial

    def fail(self, cycle, message):
        self.failures.append(f"cycle {cycle}: {message}")

    def expect(self, cycle, *events, record=None, dropped=None, descriptor=True):
        """The operation that entered in `cycle` shows exactly `events` four cycles later, and
        its eviction is taken at the port as `record`, or dropped with the counts of
        `dropped`."""
        shown = cycle + 4
        output = self.outputs[shown - 1]
        seen = sorted(name for name in EVENTS if output["event_" + name])
        wanted = sorted(set(events) | ({"descriptor"} if descriptor else set()))
        if seen != wanted:
            self.fail(shown, f"the operation of cycle {cycle} shows {' '.join(seen) or 'no event'}, "
                             f"expected {' '.join(wanted)}")
        if record is not None:
            partial = self.evicted.get(shown)
            if partial is None:
                self.fail(shown, f"no record taken, expected {describe(record)}")
            elif partial.packed() != record.packed():
                self.fail(shown, f"record taken {describe(partial)}, expected {describe(record)}")
        if dropped is not None:
            counts = (dropped.packets, dropped.bytes)
            if self.drops.get(shown) != counts:
                self.fail(shown, f"drop counts {self.drops.get(shown)}, expected {counts} of "
                                 f"{describe(dropped)}")

    def balance(self):
        """After the closing flush every packet and byte taken is in exactly one record taken
        at the port or in one drop."""
        end = len(self.rows)
        if self.outputs[-1]["flush_busy"] or self.outputs[-1]["evict_valid"]:
            self.fail(end, "the case ends before the closing flush has left")
        descriptors = list(taken_descriptors(self.rows))
        flushes = [cycle for cycle, row in enumerate(self.rows, 1) if row["flush_start"]]
        if not flushes or (descriptors and flushes[-1] <= descriptors[-1][0]):
            self.fail(end, "no flush after the last descriptor")
        sent = {}
        for _, flow_fingerprint, length, _, _ in descriptors:
            counts = sent.setdefault(flow_fingerprint, [0, 0])
            counts[0] += 1
            counts[1] += length
        left = {}
        for partial in self.evicted.values():
            counts = left.setdefault(partial.fingerprint, [0, 0])
            counts[0] += partial.packets
            counts[1] += partial.bytes
        missing = [0, 0]
        for flow_fingerprint in sorted(set(sent) | set(left)):
            given = sent.get(flow_fingerprint, [0, 0])
            out = left.get(flow_fingerprint, [0, 0])
            if out[0] > given[0] or out[1] > given[1]:
                self.fail(end, f"flow {flow_fingerprint:x} leaves {out[0]} packets and {out[1]} "
                               f"bytes of {given[0]} and {given[1]} taken")
            missing[0] += given[0] - out[0]
            missing[1] += given[1] - out[1]
        dropped = [sum(packets for packets, _ in self.drops.values()),
                   sum(byte_count for _, byte_count in self.drops.values())]
        if missing != dropped:
            self.fail(end, f"{missing[0]} packets and {missing[1]} bytes are in no record taken, "
                           f"and {dropped[0]} and {dropped[1]} were dropped")


def judge(name, rows, outputs, checks, end_of_flow=False):
    outcome = Outcome(rows, outputs, end_of_flow)
    for check in checks:
        check(outcome)
    outcome.balance()
    if outcome.failures:
        shown = outcome.failures[:12]
        more = len(outcome.failures) - len(shown)
        raise CaseError(f"case {name} breaks a rule of the slice:\n  " + "\n  ".join(shown)
                        + (f"\n  and {more} more" if more else ""))


# Stimulus steps of the hazard cases
def present(stimulus, flow=None, flush=False):
    """A descriptor of `flow`, or an idle cycle; returns the cycle."""
    stimulus.cycle(flow.descriptor(stimulus.rng) if flow else None, flush=flush)
    return len(stimulus.rows)


def schedule(stimulus, plan):
    """Descriptors at the cycle offsets of `plan`; returns the cycle of offset 0."""
    start = len(stimulus.rows) + 1
    for offset in range(max(plan) + 1):
        present(stimulus, plan.get(offset))
    return start


def fill(stimulus, flows, gap=3):
    """Allocates the flows in turn; returns the cycle of each allocation."""
    allocated = {}
    for flow in flows:
        allocated[flow] = present(stimulus, flow)
        stimulus.idle(gap)
    return allocated


def touch(stimulus, flows, gap=3):
    for flow in flows:
        present(stimulus, flow)
        stimulus.idle(gap)


def resident(stimulus, set_index):
    records = stimulus.model.records[WAYS * set_index:WAYS * set_index + WAYS]
    return [None if record is None else record[TAG] for record in records]


def holds(stimulus, set_index, flows):
    tags = [tag for tag in resident(stimulus, set_index) if tag is not None]
    return sorted(tags) == sorted(flow.tag for flow in flows)


def hold_port(stimulus, *pattern):
    """evict_ready from the next cycle on: the values given, then the last one for good."""
    stimulus.ready = itertools.chain(pattern[:-1], itertools.repeat(pattern[-1]))
    stimulus.ready_ahead = []


def close(stimulus):
    """The closing flush, with the port open, until its last record has left."""
    stimulus.set_ready("open")
    stimulus.aging_enable = 0
    stimulus.cycle(flush=True)
    while stimulus.model.flush_busy or stimulus.model.evict_valid:
        stimulus.cycle()
    stimulus.idle(4)


def saturating_flow(stimulus, set_index, heavy):
    """A flow one packet short of saturation once `packets` descriptors are taken: 4,094
    packets of 64 bytes, or 15 packets of 65,535 bytes (983,025 bytes)."""
    if heavy:
        return Flow(stimulus.rng, set_index, 64), PACKETS_LIMIT - 1
    return Flow(stimulus.rng, set_index, LONG_LENGTH), 15


# Case: skipped read, then a miss with no victim
def skip_victim(stimulus, set_index, heavy, new_at, again_at):
    """F saturates in S3 and frees its way, a new flow G of the set takes that way, and the
    next descriptor of F finds a full set and must evict the oldest record."""
    rng = stimulus.rng
    saturating, packets = saturating_flow(stimulus, set_index, heavy)
    others = [Flow(rng, set_index) for _ in range(3)]
    new_flow = Flow(rng, set_index)
    members = [saturating] + others
    rng.shuffle(members)
    allocated = fill(stimulus, members)
    for _ in range(packets - 1):
        present(stimulus, saturating)
    stimulus.idle(2)

    # The first of the others seen is the oldest record
    rng.shuffle(others)
    touch(stimulus, others)
    stimulus.idle(3)
    require(holds(stimulus, set_index, members), f"set {set_index:02x} does not hold its four flows")
    way = resident(stimulus, set_index).index(saturating.tag)
    require(stimulus.model.records[WAYS * set_index + way][PACKETS] == packets,
            f"the saturating flow of set {set_index:02x} is not at {packets} packets")

    start = schedule(stimulus, {0: saturating, new_at: new_flow, again_at: saturating})
    stimulus.idle(8)
    later = {flow: 0 for flow in [new_flow, saturating] + others[1:]}
    for flow in later:
        later[flow] = present(stimulus, flow)
        stimulus.idle(1)
    stimulus.idle(6)

    def check(outcome):
        rows = outcome.rows
        saturated = flow_record(rows, saturating, allocated[saturating], start, SATURATION)
        outcome.expect(start, "hit", "saturation", record=saturated)
        taker, evictor = sorted((start + new_at, start + again_at))
        outcome.expect(taker, "miss")
        oldest = flow_record(rows, others[0], allocated[others[0]], evictor - 1, CAPACITY)
        outcome.expect(evictor, "miss", "capacity", record=oldest)
        for cycle in later.values():
            outcome.expect(cycle, "hit")
    return [check]


def skip_guard(stimulus, set_index, hammer_sets):
    """A new flow G and then two descriptors of a new flow F, in a set with one invalid way
    and the buffer full. G takes the invalid way, the first F overflows and leaves the set
    full, and the second F, which the invalid way alone would let skip its read, must evict
    the oldest record."""
    rng = stimulus.rng

    # One partial tag for every flow, so that each lookup reads every valid way of its set
    others = [Flow(rng, set_index, partial=0) for _ in range(3)]
    allocated = fill(stimulus, others)
    free_way = (set_index + 3) & 3
    hammer_way = rng.choice([way for way in range(WAYS) if way != free_way])
    residents, _ = fill_sets(stimulus, hammer_sets, partial=0)
    rng.shuffle(others)
    touch(stimulus, others)
    stimulus.idle(4)
    require(resident(stimulus, set_index)[free_way] is None and holds(stimulus, set_index, others),
            f"set {set_index:02x} does not hold three flows")

    # Hits on one way of other sets fill the buffer, and every way they share with the
    # set stays read until the second F reaches S3 behind an idle cycle.
    hammer = [residents[hammer_set][hammer_way] for hammer_set in hammer_sets]
    new_flow, flow = Flow(rng, set_index, partial=0), Flow(rng, set_index, partial=0)
    hammer_cycles = [present(stimulus, hammer_flow) for hammer_flow in hammer]
    start = schedule(stimulus, {0: new_flow, 1: flow, 2: flow})
    model = stimulus.model
    require(model.ways_read(model.s1) == [way != free_way for way in range(WAYS)],
            "the second F does not read the three valid ways")
    hammer_cycles.append(present(stimulus, hammer[0]))
    require(len(model.buffer) == BUFFER_ENTRIES and model.s3.cycle == start + 1,
            "the buffer is not full when the first F reaches S3")
    stimulus.idle(12)
    later = [present(stimulus, later_flow) for later_flow in [new_flow, flow] + others[1:]]
    stimulus.idle(6)

    def check(outcome):
        rows = outcome.rows
        for cycle in hammer_cycles + later:
            outcome.expect(cycle, "hit")
        outcome.expect(start, "miss")
        outcome.expect(start + 1, "miss", "overflow", "saturation",
                       record=flow_record(rows, flow, start + 1, start + 1, SATURATION))
        oldest = flow_record(rows, others[0], allocated[others[0]], start - 1, CAPACITY)
        outcome.expect(start + 2, "miss", "capacity", record=oldest)
    return [check]


def case_skip_victim(stimulus):
    """Saturation, a new flow in the freed way and the saturated flow again, in cycles 0, 1
    and 3 with 4,094 packets, then at other spacings with byte saturation."""
    rng = stimulus.rng
    spacings = [(True, 1, 3)] + [(False, new_at, again_at) for new_at, again_at in
                                 ((1, 2), (1, 3), (2, 3), (1, 4), (2, 4), (3, 4), (2, 1), (3, 1))]
    stimulus.idle(2)
    checks = []
    sets = rng.sample(range(256), len(spacings) + 9)
    for set_index, (heavy, new_at, again_at) in zip(sets, spacings):
        checks += skip_victim(stimulus, set_index, heavy, new_at, again_at)
    checks += skip_guard(stimulus, sets[-9], sets[-8:])
    close(stimulus)
    return checks


# Case: a record written into its way during a lookup's S1
def free_way_zero(stimulus, set_index, valid_ways):
    """Leaves way 0 of a set whose search starts there invalid, and ways 1 to valid_ways
    valid. Returns the flows of those ways, the oldest first, and their allocation cycles."""
    rng = stimulus.rng
    require(set_index & 3 == 0 and not any(resident(stimulus, set_index)),
            f"set {set_index:02x} is in use")
    if not valid_ways:
        return [], {}
    blocker, packets = saturating_flow(stimulus, set_index, False)
    occupants = [Flow(rng, set_index) for _ in range(valid_ways)]
    allocated = fill(stimulus, [blocker] + occupants)

    # Every second cycle, so that each descriptor of the blocker reads no way and its way
    # stays free for the one ahead. Back to back, a set with one invalid way would be read
    # whole and the blocker's record would move to the invalid way.
    for _ in range(packets):
        present(stimulus, blocker)
        stimulus.idle(1)
    stimulus.idle(2)
    rng.shuffle(occupants)
    touch(stimulus, occupants)
    stimulus.idle(3)
    require(resident(stimulus, set_index)[0] is None and holds(stimulus, set_index, occupants),
            f"set {set_index:02x} does not hold its layout")
    return occupants, allocated


def direct_write(stimulus, set_index, valid_ways, second_at):
    """New flows A and C of one set, C second_at cycles after A. A allocates way 0, which
    C does not read, and is written into it while C is in S1 when second_at is 2."""
    rng = stimulus.rng
    occupants, allocated = free_way_zero(stimulus, set_index, valid_ways)
    first, second = Flow(rng, set_index), Flow(rng, set_index)
    start = schedule(stimulus, {0: first, second_at: second})
    stimulus.idle(6)
    later = [present(stimulus, flow) for flow in (first, second)]
    stimulus.idle(2)
    later += [present(stimulus, second), present(stimulus, first)]
    stimulus.idle(6)

    def check(outcome):
        outcome.expect(start, "miss")
        if valid_ways == 3:
            oldest = occupants[0]
            record = flow_record(outcome.rows, oldest, allocated[oldest], start - 1, CAPACITY)
            outcome.expect(start + second_at, "miss", "capacity", record=record)
        else:
            outcome.expect(start + second_at, "miss")
        for cycle in later:
            outcome.expect(cycle, "hit")
    return [check]


def skipped_read_entry(stimulus, set_index, neighbour_set):
    """A descriptor right behind one of its own flow reads no way, and a waiting entry of
    its set is written in that cycle."""
    rng = stimulus.rng
    require(neighbour_set & 3 == 1, "the neighbour set must fill way 1 first")
    occupants, allocated = free_way_zero(stimulus, set_index, 2)
    neighbours = [Flow(rng, neighbour_set, partial=0) for _ in range(4)]
    allocated.update(fill(stimulus, neighbours))
    stimulus.idle(4)
    waiting = next(flow for flow in occupants if resident(stimulus, set_index)[1] == flow.tag)

    # The new flow shares the waiting flow's partial tag, so that its first descriptor reads
    # way 1 too
    new_flow = Flow(rng, set_index, partial=waiting.tag & 3)
    late_flow = Flow(rng, set_index)

    # Reads of every way by the neighbours hold the update of the waiting flow in the
    # buffer, since no invalid way is free for it, until the second descriptor of the new
    # flow reads nothing.
    plan = {0: waiting, 1: neighbours[0], 2: neighbours[1], 3: new_flow, 4: new_flow}
    start = schedule(stimulus, plan)
    model = stimulus.model
    require(not any(model.ways_read(model.s1)), "the second descriptor of the new flow reads a way")
    require(any(entry.set == set_index and entry.way == 1 for entry in model.buffer),
            "no entry of the set waits for way 1")
    late = present(stimulus, late_flow)
    require(model.way_writes[1] is not None
            and not any(entry.set == set_index and entry.way == 1 for entry in model.buffer),
            "the waiting entry is not written in the cycle of the skipped read")
    stimulus.idle(6)
    later = [present(stimulus, flow) for flow in (waiting, new_flow, late_flow)]
    stimulus.idle(6)

    def check(outcome):
        outcome.expect(start, "hit")
        outcome.expect(start + 1, "hit")
        outcome.expect(start + 2, "hit")
        outcome.expect(start + 3, "miss")
        outcome.expect(start + 4, "hit")
        outcome.expect(late, "miss")
        for cycle in later:
            outcome.expect(cycle, "hit")
    return [check]


def skipped_read_direct(stimulus, set_index):
    """A descriptor two behind one of its own flow reads no way in the cycle in which that
    flow's new record is written straight into way 0."""
    rng = stimulus.rng
    free_way_zero(stimulus, set_index, 1)
    new_flow, late_flow = Flow(rng, set_index), Flow(rng, set_index)
    start = schedule(stimulus, {0: new_flow, 2: new_flow})
    model = stimulus.model
    require(not any(model.ways_read(model.s1)), "the second descriptor of the new flow reads a way")
    late = present(stimulus, late_flow)
    require(model.way_writes[0] == LATENCY_DIRECT,
            "the new record is not written straight into way 0")
    stimulus.idle(6)
    later = [present(stimulus, flow) for flow in (new_flow, late_flow)]
    stimulus.idle(6)

    def check(outcome):
        outcome.expect(start, "miss")
        outcome.expect(start + 2, "hit")
        outcome.expect(late, "miss")
        for cycle in later:
            outcome.expect(cycle, "hit")
    return [check]


def case_direct_write(stimulus):
    """Way 0 written in the S1 cycle of a lookup of its set that does not read it."""
    rng = stimulus.rng
    sets = rng.sample(range(0, 256, 4), 16)
    stimulus.idle(2)
    checks = []
    for valid_ways in (0, 1, 3):
        for second_at in (1, 2, 3, 4):
            checks += direct_write(stimulus, sets.pop(), valid_ways, second_at)
    checks += skipped_read_entry(stimulus, sets.pop(), rng.randrange(1, 256, 4))
    checks += skipped_read_direct(stimulus, sets.pop())
    close(stimulus)
    return checks


# Case: a miss in a full set with the write buffer full
def fill_sets(stimulus, sets, partial=None):
    """Fills the sets, one flow of each in turn. Returns the flows of each set by way, and
    the cycle of every allocation."""
    members = {set_index: [] for set_index in sets}
    allocated = {}
    for position in range(WAYS):
        for set_index in sets:
            flow = Flow(stimulus.rng, set_index, partial=partial)
            members[set_index].append(flow)
            allocated[flow] = present(stimulus, flow)
            stimulus.idle(1)
    stimulus.idle(10)

    # A new record whose way is busy is written into another invalid way, so the ways are
    # read back from the model
    residents = {}
    for set_index in sets:
        require(holds(stimulus, set_index, members[set_index]), f"set {set_index:02x} is not full")
        flows = {flow.tag: flow for flow in members[set_index]}
        residents[set_index] = [flows[tag] for tag in resident(stimulus, set_index)]
    require(not stimulus.model.buffer, "the buffer still holds entries")
    return residents, allocated


def overflow_check(new_flow, new_cycle, hammer_cycles, later):
    """The new flow overflows: it alone leaves, with cause saturation."""
    def check(outcome):
        outcome.expect(new_cycle, "miss", "overflow", "saturation",
                       record=flow_record(outcome.rows, new_flow, new_cycle, new_cycle, SATURATION))
        for cycle in hammer_cycles:
            outcome.expect(cycle, "hit")
        for cycle, events, record in later:
            outcome.expect(cycle, *events, record=record(outcome.rows) if record else None)
    return check


def overflow_back_to_back(stimulus, residents, allocated, hammer, target, victim_way, hit_victim):
    """Eight hits on one way of other sets fill the buffer, back to back, so that every way
    is read in every cycle, and a new flow misses in the full target set behind them."""
    rng = stimulus.rng
    victim = residents[target][victim_way]
    order = [victim] + rng.sample([flow for flow in residents[target] if flow is not victim], 3)
    touch(stimulus, order)
    stimulus.idle(4)
    new_flow = Flow(rng, target, partial=0)
    hammer_cycles = [present(stimulus, flow) for flow in hammer]
    new_cycle = present(stimulus, new_flow)
    hammer_cycles += [present(stimulus, flow) for flow in hammer[:2]]
    require(len(stimulus.model.buffer) == BUFFER_ENTRIES and stimulus.model.s3.cycle == new_cycle,
            "the buffer is not full when the new flow reaches S3")
    stimulus.idle(20)
    return overflow_later(stimulus, allocated, order, new_flow, new_cycle, hammer_cycles, hit_victim)


def overflow_later(stimulus, allocated, order, new_flow, new_cycle, hammer_cycles, hit_victim):
    """The would-be victim is still valid and intact: a hit finds it, or the new flow
    evicts it when it comes again."""
    later = []
    if hit_victim:
        later.append((present(stimulus, order[0]), ("hit",), None))
        stimulus.idle(2)
    oldest = order[1] if hit_victim else order[0]
    again = present(stimulus, new_flow)
    later.append((again, ("miss", "capacity"),
                  lambda rows: flow_record(rows, oldest, allocated[oldest], again - 1, CAPACITY)))
    stimulus.idle(2)
    later += [(present(stimulus, flow), ("hit",), None) for flow in order[2:]]
    stimulus.idle(10)
    return [overflow_check(new_flow, new_cycle, hammer_cycles, later)]


def overflow_line_rate(stimulus, residents, allocated, hammer, target, victim_way):
    """The buffer filled at line rate, two hits on one way and one idle cycle, and the new
    flow presented in the first slot in which it overflows."""
    rng = stimulus.rng
    victim = residents[target][victim_way]
    order = [victim] + rng.sample([flow for flow in residents[target] if flow is not victim], 3)
    touch(stimulus, order)
    stimulus.idle(4)
    new_flow = Flow(rng, target, partial=0)
    slots = []
    for index in range(120):
        slots.append(None if index % 3 == 2 else hammer[(index - index // 3) % len(hammer)])
    hammer_cycles = []
    new_cycle = None
    for position, flow in enumerate(slots):
        if flow is not None and overflows(stimulus, [new_flow] + slots[position + 1:position + 4]):
            new_cycle = present(stimulus, new_flow)
            for following in slots[position + 1:position + 4]:
                cycle = present(stimulus, following)
                if following is not None:
                    hammer_cycles.append(cycle)
            break
        cycle = present(stimulus, flow)
        if flow is not None:
            hammer_cycles.append(cycle)
        events = stimulus.model.events
        require(not (events and events["overflow"]), "a hit overflowed before the new flow")
    require(new_cycle is not None, "the new flow never overflows at line rate")
    stimulus.idle(20)
    return overflow_later(stimulus, allocated, order, new_flow, new_cycle, hammer_cycles, False)


def overflows(stimulus, plan):
    """Whether the first descriptor of `plan` misses and overflows, with the rest of the
    plan behind it."""
    trial = copy.deepcopy(stimulus.model)
    cycle = len(stimulus.rows) + 1
    probe = random.Random(0)
    for ahead, flow in enumerate(plan):
        descriptor = flow.descriptor(probe) if flow else None
        trial.step(cycle + ahead, **stimulus.row(descriptor, ahead=ahead))
    return bool(trial.events and trial.events["miss"] and trial.events["overflow"])


def overflow_own_entry(stimulus, residents, allocated, hammer, target):
    """The buffer is full, but the victim's own update waits in it, so the new record
    takes that entry and the victim leaves with its latest counts."""
    rng = stimulus.rng
    order = rng.sample(residents[target], 4)
    victim = order[0]
    touches = [present(stimulus, flow) for flow in order]
    hammer_cycles = [present(stimulus, flow) for flow in hammer[:4]]
    new_flow = Flow(rng, target, partial=0)
    new_cycle = present(stimulus, new_flow)
    hammer_cycles += [present(stimulus, flow) for flow in hammer[4:6]]
    model = stimulus.model
    victim_way = resident(stimulus, target).index(victim.tag)
    require(len(model.buffer) == BUFFER_ENTRIES and model.s3.cycle == new_cycle
            and any(entry.set == target and entry.way == victim_way for entry in model.buffer),
            "the buffer is not full with the victim's entry when the new flow reaches S3")
    stimulus.idle(20)
    later = [present(stimulus, flow) for flow in (new_flow, order[1])]
    stimulus.idle(10)

    def check(outcome):
        for cycle in touches + hammer_cycles + later:
            outcome.expect(cycle, "hit")
        record = flow_record(outcome.rows, victim, allocated[victim], new_cycle - 1, CAPACITY)
        outcome.expect(new_cycle, "miss", "capacity", record=record)
    return [check]


def case_overflow_miss(stimulus):
    """Misses in full sets while the write buffer is full."""
    rng = stimulus.rng
    hammer_way = rng.randrange(WAYS)
    sets = rng.sample(range(256), 20)
    hammer_sets, targets = sets[:12], sets[12:]
    stimulus.idle(2)

    # One partial tag for every flow, so that each lookup reads every way of its full set
    residents, allocated = fill_sets(stimulus, sets, partial=0)
    hammer = [residents[set_index][hammer_way] for set_index in hammer_sets]
    other_way = (hammer_way + rng.randrange(1, WAYS)) & 3

    known = (residents, allocated)
    checks = []
    checks += overflow_back_to_back(stimulus, *known, hammer[:8], targets[0], hammer_way, False)
    checks += overflow_back_to_back(stimulus, *known, hammer[4:], targets[1], other_way, True)
    checks += overflow_line_rate(stimulus, *known, hammer, targets[2], hammer_way)
    checks += overflow_line_rate(stimulus, *known, hammer[::-1], targets[3], other_way)
    checks += overflow_own_entry(stimulus, *known, hammer[6:], targets[4])
    close(stimulus)
    return checks


# Case: scanner issue against the room of the FIFO
def room_race(stimulus, residents, allocated, pool, flush):
    """The FIFO holds three records with the port stalled, and descriptors in cycles 0 and
    1 miss in full sets. The scanner, or a flush started in cycle 1, may not issue in cycle
    2, so the second descriptor's eviction is dropped. One record is then taken, the
    scanner issues into the free entry, and the two misses behind it are dropped."""
    rng = stimulus.rng
    model = stimulus.model
    targets = [pool.pop() for _ in range(7)]
    new_flows = [Flow(rng, set_index) for set_index in targets]
    victims = [residents[set_index][set_index & 3] for set_index in targets]

    # Three capacity evictions fill the FIFO up to one free entry
    hold_port(stimulus, 0)
    filling = [present(stimulus, flow) for flow in new_flows[:3]]
    stimulus.idle(8)
    require(len(model.fifo) == 3 and not model.pending_push, "the FIFO does not hold three records")

    first = present(stimulus, new_flows[3])
    second = present(stimulus, new_flows[4], flush=flush)
    if not flush:
        stimulus.aging_enable = 1
        stimulus.aging_timeout = 0
    pointer = stimulus.scan_pointer()
    require(model.records[pointer] is not None,
            f"record {pointer} of the scan is not valid in cycle 2")
    present(stimulus)
    stimulus.idle(7)
    require(len(model.fifo) == 4, "the FIFO is not full")

    # One record taken; the scanner takes the free entry in the next cycle
    hold_port(stimulus, 1, 0)
    present(stimulus)
    issue = present(stimulus)
    require(model.s1 is not None and model.s1.kind == (FLUSH_SCAN if flush else AGING_SCAN),
            "the scanner did not issue after the port took a record")
    scanned_tag = model.records[WAYS * model.s1.set + model.s1.way][TAG]
    scanned = next(flow for flow in allocated
                   if flow.set == model.s1.set and flow.tag == scanned_tag)
    third = present(stimulus, new_flows[5])
    fourth = present(stimulus, new_flows[6])
    stimulus.aging_enable = 0
    stimulus.idle(8)
    stimulus.set_ready("open")
    stimulus.idle(12)

    def check(outcome):
        rows = outcome.rows
        records = [flow_record(rows, victim, allocated[victim], first - 1, CAPACITY)
                   for victim in victims]
        for cycle, record in zip(filling, records):
            outcome.expect(cycle, "miss", "capacity", record=record)
        outcome.expect(first, "miss", "capacity", record=records[3])
        outcome.expect(second, "miss", "capacity", "drop", dropped=records[4])
        cause = FLUSH if flush else AGING
        outcome.expect(issue, "flush" if flush else "aging", descriptor=False,
                       record=flow_record(rows, scanned, allocated[scanned], issue, cause))
        outcome.expect(third, "miss", "capacity", "drop", dropped=records[5])
        outcome.expect(fourth, "miss", "capacity", "drop", dropped=records[6])
    return [check]


def case_scan_room(stimulus):
    """Scanner and flush operations against a FIFO with one free entry."""
    rng = stimulus.rng

    # Thirty-two full sets, back to back so that the scanner waits at index 0. The first
    # flow of each set has one to three packets and is its oldest record.
    sets = list(range(32))
    residents = {set_index: [None] * WAYS for set_index in sets}
    allocated = {}
    stimulus.idle(2)
    for position in range(WAYS):
        for set_index in sets:
            flow = Flow(rng, set_index)
            residents[set_index][(set_index + position) & 3] = flow
            allocated[flow] = present(stimulus, flow)
            for _ in range(rng.randrange(3) if position == 0 else 0):
                present(stimulus, flow)
    stimulus.idle(4)
    for set_index in sets:
        require(holds(stimulus, set_index, residents[set_index]), f"set {set_index:02x} is not full")

    pool = sets[16:]
    rng.shuffle(pool)
    checks = room_race(stimulus, residents, allocated, pool, False)
    if stimulus.model.records[0] is None:
        flow = Flow(rng, 0)
        allocated[flow] = present(stimulus, flow)
    stimulus.idle(2)
    checks += room_race(stimulus, residents, allocated, pool, True)

    # Misses against a stalling port, with aging and a flush under way
    while stimulus.model.flush_busy:
        stimulus.cycle()
    flows = stimulus.flows(96, sets)
    stimulus.aging_enable = 1
    stimulus.aging_timeout = 8
    stimulus.set_ready("gaps")
    stimulus.stream(flows, 300, 0.5)
    crowded = stimulus.flows(48, sets[:8])
    stimulus.set_ready("sparse")
    stimulus.stream(crowded, 300, 0.6)
    stimulus.cycle(flush=True)
    stimulus.stream(crowded + flows, 300, 0.4)
    close(stimulus)
    return checks


# Case: scanner hold limit under hits on one way
HOLD_LIMIT = 16                         # held idle cycles after which the scanner issues anyway


class ScanWatch:
    """Cycles of a stream, with the scanner's held cycles and the issues that only the hold
    limit let through, as the model makes them."""

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.held = 0
        self.longest = 0
        self.forced = []                # cycle, kind and held count of each forced issue
        self.blocked = 0                # idle cycles that start with an entry of the scan's way
        self.next_flow = 0

    def cycle(self, descriptor=None, flush=False):
        stimulus = self.stimulus
        model = stimulus.model
        pointer = stimulus.scan_pointer()
        waiting = any(entry.way == pointer & 3 for entry in model.buffer)
        held = model.scan_held
        stimulus.cycle(descriptor, flush=flush)
        if descriptor is not None:
            return
        self.blocked += waiting
        operation = model.s1
        if operation is not None and operation.kind != DESCRIPTOR:
            if waiting:
                self.forced.append((len(stimulus.rows), operation.kind, held))
            self.held = 0
        elif model.scan_held == held + 1:
            self.held += 1
            self.longest = max(self.longest, self.held)

    def line_rate(self, flows, cycles, flush_at=None):
        """The flows in turn, two descriptors in every three cycles."""
        for index in range(cycles):
            if index % 3 == 2:
                self.cycle(flush=index == flush_at)
            else:
                self.cycle(flows[self.next_flow % len(flows)].descriptor(self.stimulus.rng))
                self.next_flow += 1


def case_scan_hold(stimulus):
    """Hits on the way-0 records of 64 full sets at line rate keep entries of way 0 waiting
    in nearly every idle cycle. Aging and a flush started in the stream must still go on."""
    rng = stimulus.rng
    sets = list(range(64))
    stimulus.idle(2)

    # Back to back, so that the scanner stays in set 0 until the stream starts. Each way
    # has a partial tag of its own, so a hit reads only its own way and the oldest one.
    hot, quiet = [], {}
    for position in range(WAYS):
        for set_index in sets:
            way = (set_index + position) & 3
            flow = Flow(rng, set_index, partial=way)
            cycle = present(stimulus, flow)
            if way == 0:
                hot.append(flow)
            else:
                quiet[fingerprint(flow)] = (flow, cycle)
    stimulus.idle(6)
    for flow in hot:
        tags = resident(stimulus, flow.set)
        require(None not in tags and tags[0] == flow.tag,
                f"set {flow.set:02x} is not full with its hot flow in way 0")

    # Each hot flow is hit every 96 cycles, well inside the timeout, and each quiet record
    # is older than the timeout when the scanner reaches it
    hot.sort(key=lambda flow: flow.set)
    stimulus.tick = 1
    stimulus.aging_enable = 1
    stimulus.aging_timeout = 150
    watch = ScanWatch(stimulus)
    windows = []
    for _ in range(3):
        windows.append((len(stimulus.rows) + 1, len(stimulus.rows) + 300))
        watch.line_rate(hot, 300)
    aging_forced = len(watch.forced)
    require(watch.blocked, "no idle cycle of the stream starts with an entry of the scan's way")

    # The flush sweep, with the stream going on behind it
    flush_cycle = len(stimulus.rows) + 3
    watch.line_rate(hot, 4200, flush_at=2)
    stream_end = len(stimulus.rows)
    close(stimulus)

    def check(outcome):
        outputs = outcome.outputs

        # Forced issues, each after exactly the limit, for aging and for the flush
        for cycle, _, held in watch.forced:
            if held != HOLD_LIMIT:
                outcome.fail(cycle, f"the scanner issued after {held} held cycles, not {HOLD_LIMIT}")
        if watch.longest > HOLD_LIMIT:
            outcome.fail(stream_end, f"the scanner was held {watch.longest} cycles in a row")
        if aging_forced < 8:
            outcome.fail(flush_cycle, f"the hold limit let {aging_forced} aging operations through "
                                      f"before the flush, expected 8 or more")
        flush_forced = sum(1 for _, kind, _ in watch.forced if kind == FLUSH_SCAN)
        if flush_forced < 8:
            outcome.fail(stream_end, f"the hold limit let {flush_forced} flush operations through, "
                                     f"expected 8 or more")

        # Aging goes on in every window of the stream, and takes only quiet records
        for first, last in windows:
            if not any(outputs[cycle - 1]["event_aging"] for cycle in range(first, last + 1)):
                outcome.fail(last, f"no aging eviction in cycles {first} to {last}")
        for cycle, partial in outcome.evicted.items():
            if partial.cause != AGING:
                continue
            if partial.fingerprint not in quiet:
                outcome.fail(cycle, f"aging evicts {partial.fingerprint:x}, not a quiet record")
                continue
            flow, allocated = quiet[partial.fingerprint]
            record = flow_record(outcome.rows, flow, allocated, allocated, AGING)
            if partial.packed() != record.packed():
                outcome.fail(cycle, f"aging evicts {describe(partial)}, expected {describe(record)}")

        # flush_busy falls while the stream still runs
        if not outputs[flush_cycle]["flush_busy"]:
            outcome.fail(flush_cycle + 1, "flush_busy is low after flush_start")
        if all(outputs[cycle - 1]["flush_busy"] for cycle in range(flush_cycle + 1, stream_end + 1)):
            outcome.fail(stream_end, "flush_busy is still high at the end of the stream")
    return [check]


# Case: relocation of a result to a free invalid way
def relocation_set(stimulus, set_index):
    """A in way 0, way 1 invalid, and B and C in ways 2 and 3, in a set whose search starts
    at way 0. Returns the three flows and their allocation cycles."""
    rng = stimulus.rng
    require(set_index & 3 == 0 and not any(resident(stimulus, set_index)),
            f"set {set_index:02x} is in use")
    blocker, packets = saturating_flow(stimulus, set_index, False)
    flows = [Flow(rng, set_index) for _ in range(3)]
    allocated = fill(stimulus, [flows[0], blocker] + flows[1:])
    touch(stimulus, [blocker] * packets)
    stimulus.idle(3)
    require(resident(stimulus, set_index) == [flows[0].tag, None, flows[1].tag, flows[2].tag],
            f"set {set_index:02x} does not hold its layout")
    del allocated[blocker]
    return flows, allocated


class WayState:
    """Ways of one set, the latency of each way write and the waiting entries, as the model
    holds them after a cycle."""

    def __init__(self, stimulus, set_index):
        model = stimulus.model
        self.cycle = len(stimulus.rows)
        self.tags = resident(stimulus, set_index)
        self.writes = list(model.way_writes)
        self.waiting = sorted((entry.set, entry.way) for entry in model.buffer)


def expect_layout(outcome, state, flows, writes, waiting, rule):
    tags = [flow.tag if flow else None for flow in flows]
    if state.tags != tags or state.writes != writes or state.waiting != waiting:
        shown = ["-" if tag is None else f"{tag:x}" for tag in state.tags]
        outcome.fail(state.cycle, f"{rule}: ways {' '.join(shown)}, writes {state.writes}, waiting "
                                  f"{state.waiting}; expected writes {writes}, waiting {waiting}")


def expect_write(outcome, cycle, latency):
    """event_write in `cycle` for the writes made at the edge before it."""
    output = outcome.outputs[cycle - 1]
    seen = output["write_latency"] if output["event_write"] else None
    if seen != latency:
        outcome.fail(cycle, f"write latency {seen}, expected {latency}")


def relocate_hit(stimulus, set_index, reader):
    """A at c, nothing at c+1, and the reader of way 0 at c+2. S1 reads way 0 for the reader
    while A is in S3, so A moves to way 1 and is written at once."""
    (first, second, third), allocated = relocation_set(stimulus, set_index)
    start = schedule(stimulus, {0: first, 2: reader})
    present(stimulus)
    moved = WayState(stimulus, set_index)
    stimulus.idle(6)
    again = present(stimulus, first)
    stimulus.idle(6)

    def check(outcome):
        expect_layout(outcome, moved, [None, first, second, third],
                      [None, LATENCY_DIRECT, None, None], [],
                      "a hit on a busy way does not move to the free invalid way")
        outcome.expect(start, "hit")
        outcome.expect(start + 2, "hit")
        outcome.expect(again, "hit")
        expect_write(outcome, start + 4, LATENCY_DIRECT)
        expect_write(outcome, start + 5, None)
        expect_write(outcome, start + 6, LATENCY_DIRECT)
    return [check], {first: allocated[first]}


def relocate_waiting(stimulus, set_index, reader, blocker):
    """A's first hit waits in the buffer, because the blocker reads every way of its own full
    set. A's second hit, one cycle behind, moves to way 1 and takes the waiting entry's count."""
    (first, second, third), allocated = relocation_set(stimulus, set_index)
    start = schedule(stimulus, {0: first, 1: first, 2: blocker, 3: reader})
    waited = WayState(stimulus, set_index)
    present(stimulus)
    moved = WayState(stimulus, set_index)
    stimulus.idle(6)
    again = present(stimulus, first)
    stimulus.idle(6)

    def check(outcome):
        expect_layout(outcome, waited, [first, None, second, third], [None] * WAYS,
                      [(set_index, 0)], "a hit with every way busy does not wait in the buffer")
        expect_layout(outcome, moved, [None, first, second, third], [None, 4, None, None], [],
                      "a hit over its own waiting entry does not move with the entry's count")
        for cycle in (start, start + 1, start + 2, start + 3, again):
            outcome.expect(cycle, "hit")
        expect_write(outcome, start + 4, None)
        expect_write(outcome, start + 5, 4)
    return [check], {first: allocated[first]}


def relocate_miss(stimulus, set_index, reader):
    """A new flow of a set that holds records in ways 2 and 3 allocates way 0, which the
    reader holds busy, and moves to way 1."""
    rng = stimulus.rng
    require(set_index & 3 == 2 and not any(resident(stimulus, set_index)),
            f"set {set_index:02x} is in use")
    second, third = Flow(rng, set_index), Flow(rng, set_index)
    fill(stimulus, [second, third])
    require(resident(stimulus, set_index) == [None, None, second.tag, third.tag],
            f"set {set_index:02x} does not hold its layout")
    new_flow = Flow(rng, set_index)
    start = schedule(stimulus, {0: new_flow, 2: reader})
    present(stimulus)
    moved = WayState(stimulus, set_index)
    stimulus.idle(6)
    again = present(stimulus, new_flow)
    stimulus.idle(6)

    def check(outcome):
        expect_layout(outcome, moved, [None, new_flow, second, third],
                      [None, LATENCY_DIRECT, None, None], [],
                      "a miss on a busy way does not move to the free invalid way")
        outcome.expect(start, "miss")
        outcome.expect(start + 2, "hit")
        outcome.expect(again, "hit")
        expect_write(outcome, start + 4, LATENCY_DIRECT)
    return [check], {new_flow: start}


def relocate_entry(stimulus, set_index, reader, other):
    """A hit on way 1 of another full set waits for way 1 when A reaches S3, so way 1 is not a
    relocation target although it is free. The other set's entry takes way 1, and A waits."""
    (first, second, third), allocated = relocation_set(stimulus, set_index)
    start = schedule(stimulus, {0: other, 1: first, 2: other, 3: reader})
    model = stimulus.model
    require(any(entry.set == other.set and entry.way == 1 for entry in model.buffer),
            "no entry of the other set waits for way 1 when A reaches S3")
    present(stimulus)
    refused = WayState(stimulus, set_index)
    stimulus.idle(6)
    again = present(stimulus, first)
    stimulus.idle(6)

    def check(outcome):
        expect_layout(outcome, refused, [first, None, second, third], [None, 4, None, None],
                      [(set_index, 0)], "a hit moves to a way for which another set's entry waits")
        for cycle in (start, start + 1, start + 2, start + 3, again):
            outcome.expect(cycle, "hit")
        expect_write(outcome, start + 5, 4)
        expect_write(outcome, start + 6, 4)
    return [check], {first: allocated[first]}


def relocate_flush(stimulus, set_index, reader):
    """The sequence of relocate_hit with flush_start one cycle ahead of A. flush_busy is high
    when A reaches S3, so A waits for its own way."""
    (first, second, third), allocated = relocation_set(stimulus, set_index)
    present(stimulus, flush=True)
    start = schedule(stimulus, {0: first, 2: reader})
    present(stimulus)
    refused = WayState(stimulus, set_index)
    flush_busy = stimulus.model.flush_busy
    stimulus.idle(6)

    def check(outcome):
        if not flush_busy:
            outcome.fail(start + 3, "flush_busy is low while A is in S3")
        expect_layout(outcome, refused, [first, None, second, third], [None] * WAYS,
                      [(set_index, 0)], "a hit moves while flush_busy is high")
        outcome.expect(start, "hit")
        outcome.expect(start + 2, "hit")
        expect_write(outcome, start + 4, None)
        expect_write(outcome, start + 5, 4)
    return [check], {first: allocated[first]}


def case_relocate(stimulus):
    """A result whose way is busy moves to a free invalid way of its set, with the count of
    the entry that it takes, and stays when that way has another set's entry waiting or a
    flush is under way."""
    rng = stimulus.rng
    stimulus.idle(2)

    # The reader is the only record of its set, so each of its descriptors reads way 0 alone
    reader = Flow(rng, 0x04)
    fill(stimulus, [reader])
    full_sets, _ = fill_sets(stimulus, [0x09, 0x0D], partial=0)
    blocker = full_sets[0x09][0]
    other = full_sets[0x0D][1]

    checks, moved = [], {}
    for variant in (relocate_hit(stimulus, 0x00, reader),
                    relocate_waiting(stimulus, 0x10, reader, blocker),
                    relocate_miss(stimulus, 0x02, reader),
                    relocate_entry(stimulus, 0x20, reader, other)):
        checks += variant[0]
        moved.update(variant[1])
        stimulus.idle(4)
    flush_checks, flushed = relocate_flush(stimulus, 0x80, reader)
    checks += flush_checks
    moved.update(flushed)
    while stimulus.model.flush_busy:
        stimulus.cycle()
    close(stimulus)

    # Each flow leaves once, with the flush, with every packet of its own
    def check(outcome):
        end = len(outcome.rows)
        for flow, allocated in moved.items():
            record = flow_record(outcome.rows, flow, allocated, end, FLUSH)
            taken = [partial for partial in outcome.evicted.values()
                     if partial.fingerprint == fingerprint(flow)]
            if [partial.packed() for partial in taken] != [record.packed()]:
                outcome.fail(end, f"flow {fingerprint(flow):x} leaves as "
                                  f"{[describe(partial) for partial in taken]}, expected "
                                  f"{describe(record)}")
    return checks + [check]


# Case: the update order of every set
def touch_sets(stimulus, residents, orders):
    """Hits on the flows of every set in the set's order of ways, one set after another in
    each round; returns the cycle of each hit."""
    cycles = []
    for position in range(WAYS):
        for set_index, ways in orders.items():
            cycles.append(present(stimulus, residents[set_index][ways[position]]))
    return cycles


def evict_sets(stimulus, residents, allocated, orders):
    """Four new flows of every set, one set after another in each round, so that the ways
    leave in the set's order. Returns the new flows by way and each eviction as the cycle,
    the victim and the cycle that allocated it."""
    taken = {set_index: [None] * WAYS for set_index in orders}
    evictions = []
    for position in range(WAYS):
        for set_index, ways in orders.items():
            way = ways[position]
            victim = residents[set_index][way]
            flow = Flow(stimulus.rng, set_index)
            cycle = present(stimulus, flow)
            allocated[flow] = cycle
            taken[set_index][way] = flow
            evictions.append((cycle, victim, allocated[victim]))
    stimulus.idle(8)
    for set_index in orders:
        tags = [flow.tag for flow in taken[set_index]]
        require(resident(stimulus, set_index) == tags,
                f"set {set_index:02x} did not take its new flows in the ways of its victims")
    return taken, evictions


def case_order_sweep(stimulus):
    """Every set full, its ways hit in one order and evicted oldest first, then hit in the
    reverse order and evicted again. Each eviction reads the three pairs of its victim's
    way, so every bit of every set's update order is used both ways."""
    sets = list(range(256))
    stimulus.idle(2)

    # Back to back, one flow of each set in turn. A result whose way is busy can move to
    # another invalid way, so the ways are read back from the model.
    members = {set_index: [] for set_index in sets}
    allocated = {}
    for _ in range(WAYS):
        for set_index in sets:
            flow = Flow(stimulus.rng, set_index)
            members[set_index].append(flow)
            allocated[flow] = present(stimulus, flow)
    stimulus.idle(8)
    residents = {}
    for set_index in sets:
        require(holds(stimulus, set_index, members[set_index]), f"set {set_index:02x} is not full")
        flows = {flow.tag: flow for flow in members[set_index]}
        residents[set_index] = [flows[tag] for tag in resident(stimulus, set_index)]

    # Each set starts at its own way, so that neighbouring descriptors use different ways.
    # Hits on one way in every set back to back keep that way read, and the buffer overflows.
    ascending = {set_index: [(set_index + step) & 3 for step in range(WAYS)] for set_index in sets}
    descending = {set_index: ways[::-1] for set_index, ways in ascending.items()}
    hits = []
    evictions = []
    for orders in (ascending, descending):
        hits += touch_sets(stimulus, residents, orders)
        stimulus.idle(8)
        residents, evicted = evict_sets(stimulus, residents, allocated, orders)
        evictions += evicted
    close(stimulus)

    def check(outcome):
        rows = outcome.rows
        by_flow = {}
        for descriptor in taken_descriptors(rows):
            by_flow.setdefault(descriptor[1], []).append(descriptor)
        for cycle in hits:
            outcome.expect(cycle, "hit")
        for cycle, victim, first in evictions:
            record = flow_record(rows, victim, first, cycle - 1, CAPACITY,
                                 by_flow.get(fingerprint(victim), []))
            outcome.expect(cycle, "miss", "capacity", record=record)
    return [check]


CASES = {
    "buffer": (1101, case_buffer),
    "capacity": (1202, case_capacity),
    "aging": (1303, case_aging),
    "flush": (1404, case_flush),
    "scan": (1505, case_scan),
    "skip_victim": (1606, case_skip_victim),
    "direct_write": (1707, case_direct_write),
    "overflow_miss": (1808, case_overflow_miss),
    "scan_room": (1909, case_scan_room),
    "scan_hold": (2010, case_scan_hold),
    "relocate": (2111, case_relocate),
    "order_sweep": (2313, case_order_sweep),
}

# Case: the late change, FIN or RST against every other request
def present_closing(stimulus, flow, flags=FIN):
    """A descriptor of `flow` that carries `flags`; returns the cycle."""
    stimulus.cycle(flow.descriptor(stimulus.rng), closing=flags)
    return len(stimulus.rows)


def full_set(stimulus, set_index, partial=None):
    """Four flows in the set, touched again in a random order; returns them oldest first
    and the cycle of each allocation."""
    rng = stimulus.rng
    flows = [Flow(rng, set_index, partial=partial) for _ in range(WAYS)]
    allocated = fill(stimulus, flows)
    order = rng.sample(flows, WAYS)
    touch(stimulus, order)
    stimulus.idle(3)
    require(holds(stimulus, set_index, flows), f"set {set_index:02x} is not full")
    return order, allocated


def evictions_of(outcome, flow):
    return [partial.packed() for partial in outcome.evicted.values()
            if partial.fingerprint == fingerprint(flow)]


# First and second descriptor of each pair: the resident flow F, a new flow N of the set or
# a second new flow G, and whether each carries the closing flags
PAIRS = {
    "close_then_same": (("F", True), ("F", False)),
    "same_then_close": (("F", False), ("F", True)),
    "close_twice": (("F", True), ("F", True)),
    "new_close_then_same": (("N", True), ("N", False)),
    "new_close_twice": (("N", True), ("N", True)),
    "close_then_new": (("F", True), ("G", False)),
    "new_close_then_new": (("N", True), ("G", False)),
}


def closing_pair(stimulus, set_index, pair, spacing, flags):
    """Two descriptors of one flow or one set, `spacing` cycles apart, in a full set."""
    rng = stimulus.rng
    order, allocated = full_set(stimulus, set_index)
    flows = {"F": order[1], "N": Flow(rng, set_index), "G": Flow(rng, set_index)}
    (first, first_closes), (second, second_closes) = PAIRS[pair]
    start = len(stimulus.rows) + 1
    for offset in range(spacing + 1):
        if offset in (0, spacing):
            name, closes = (first, first_closes) if offset == 0 else (second, second_closes)
            present_closing(stimulus, flows[name], flags if closes else 0)
        else:
            present(stimulus)
    stimulus.idle(6)
    later = [present(stimulus, flow) for flow in order[2:]]
    stimulus.idle(4)

    def check(outcome):
        rows = outcome.rows
        second_cycle = start + spacing
        resident, new_flow = flows["F"], flows["N"]
        oldest = flow_record(rows, order[0], allocated[order[0]], start - 1, CAPACITY)
        if first == "F" and first_closes:
            outcome.expect(start, "hit", "aging",
                           record=flow_record(rows, resident, allocated[resident], start, AGING))
        elif first == "F":
            outcome.expect(start, "hit")
        else:
            outcome.expect(start, "miss", "aging",
                           record=flow_record(rows, new_flow, start, start, AGING))

        # A closed record frees its way, and a closed miss leaves the set as it was
        if pair == "same_then_close":
            outcome.expect(second_cycle, "hit", "aging", record=flow_record(
                rows, resident, allocated[resident], second_cycle, AGING))
        elif second_closes:
            outcome.expect(second_cycle, "miss", "aging", record=flow_record(
                rows, flows[second], second_cycle, second_cycle, AGING))
        elif first == "F":
            outcome.expect(second_cycle, "miss")
        else:
            outcome.expect(second_cycle, "miss", "capacity", record=oldest)
        for cycle in later:
            outcome.expect(cycle, "hit")
    return [check]


def closing_saturation(stimulus, set_index, flags):
    """The descriptor that saturates a record on bytes also carries FIN or RST. The record
    leaves as aging, and a new flow takes its way without a capacity eviction."""
    rng = stimulus.rng
    saturating, packets = saturating_flow(stimulus, set_index, False)
    others = [Flow(rng, set_index) for _ in range(3)]
    allocated = fill(stimulus, [saturating] + others)
    for _ in range(packets - 1):
        present(stimulus, saturating)
    stimulus.idle(3)
    way = resident(stimulus, set_index).index(saturating.tag)
    require(stimulus.model.records[WAYS * set_index + way][PACKETS] == packets,
            f"the saturating flow of set {set_index:02x} is not at {packets} packets")
    last = present_closing(stimulus, saturating, flags)
    stimulus.idle(4)
    taker = present(stimulus, Flow(rng, set_index))
    stimulus.idle(4)

    def check(outcome):
        record = flow_record(outcome.rows, saturating, allocated[saturating], last, AGING)
        require(record.bytes > 983_040, "the closing descriptor does not saturate the record")
        outcome.expect(last, "hit", "aging", record=record)
        outcome.expect(taker, "miss")
    return [check]


def closing_buffer_full(stimulus, residents, allocated, hammer, target):
    """FIN on a new flow, then FIN on a hit, each behind eight hits that fill the buffer.
    Neither overflows. The new flow leaves the set as it was, and the hit frees its way."""
    rng = stimulus.rng
    order = rng.sample(residents[target], 4)
    touch(stimulus, order)
    stimulus.idle(4)
    model = stimulus.model
    flow, new_flow = order[1], Flow(rng, target, partial=0)
    checks = []
    cycles = {}
    hammer_cycles = []
    for name, closing in (("miss", new_flow), ("hit", flow)):
        hammer_cycles += [present(stimulus, hammer_flow) for hammer_flow in hammer]
        cycles[name] = present_closing(stimulus, closing, FIN | RST if name == "miss" else RST)
        hammer_cycles += [present(stimulus, hammer_flow) for hammer_flow in hammer[:2]]
        require(len(model.buffer) == BUFFER_ENTRIES and model.s3.cycle == cycles[name],
                f"the buffer is not full when the closing {name} reaches S3")
        stimulus.idle(20)
    again = present(stimulus, new_flow)
    stimulus.idle(2)
    later = [present(stimulus, later_flow) for later_flow in order[2:]]
    stimulus.idle(10)

    def check(outcome):
        rows = outcome.rows
        for cycle in hammer_cycles + later:
            outcome.expect(cycle, "hit")
        outcome.expect(cycles["hit"], "hit", "aging",
                       record=flow_record(rows, flow, allocated[flow], cycles["hit"], AGING))
        outcome.expect(cycles["miss"], "miss", "aging",
                       record=flow_record(rows, new_flow, cycles["miss"], cycles["miss"], AGING))

        # The freed way takes the new flow, so no capacity eviction
        outcome.expect(again, "miss")
    checks.append(check)
    return checks


def closing_fifo_full(stimulus, pool):
    """With the port stalled, four capacity evictions fill the FIFO. A closing hit and a
    closing miss are then dropped and counted as aging, and the hit's way is still freed."""
    rng = stimulus.rng
    model = stimulus.model
    chosen = [pool.pop() for _ in range(6)]
    sets = {set_index: full_set(stimulus, set_index) for set_index in chosen}
    fillers, (hit_set, miss_set) = list(sets)[:4], list(sets)[4:]
    hold_port(stimulus, 0)
    filling = [present(stimulus, Flow(rng, set_index)) for set_index in fillers]
    stimulus.idle(8)
    require(len(model.fifo) == 4, "the FIFO is not full")
    hit_order, hit_allocated = sets[hit_set]
    flow, new_flow = hit_order[2], Flow(rng, miss_set)
    hit_cycle = present_closing(stimulus, flow, FIN)
    miss_cycle = present_closing(stimulus, new_flow, RST)
    stimulus.idle(6)
    stimulus.set_ready("open")
    stimulus.idle(12)
    taker = present(stimulus, Flow(rng, hit_set))
    stimulus.idle(4)

    def check(outcome):
        rows = outcome.rows
        for cycle, set_index in zip(filling, fillers):
            order, allocated = sets[set_index]
            oldest = flow_record(rows, order[0], allocated[order[0]], cycle - 1, CAPACITY)
            outcome.expect(cycle, "miss", "capacity", record=oldest)
        outcome.expect(hit_cycle, "hit", "aging", "drop",
                       dropped=flow_record(rows, flow, hit_allocated[flow], hit_cycle, AGING))
        outcome.expect(miss_cycle, "miss", "aging", "drop",
                       dropped=flow_record(rows, new_flow, miss_cycle, miss_cycle, AGING))
        outcome.expect(taker, "miss")
    return [check]


def closing_flush(stimulus, passed_set, ahead_set):
    """FIN during a flush: on a flow whose record the flush has already evicted, and on one
    that the flush has not reached. Each leaves exactly as stated, and the second flow's
    record is not flushed again."""
    rng = stimulus.rng
    model = stimulus.model
    passed, ahead = Flow(rng, passed_set), Flow(rng, ahead_set)
    allocated = fill(stimulus, [passed, ahead])
    start = present(stimulus, flush=True)
    for _ in range(1100):
        if model.flush_pointer > WAYS * passed_set + WAYS:
            break
        stimulus.cycle()
    require(model.flush_active and model.records[WAYS * passed_set + (passed_set & 3)] is None,
            "the flush has not passed the first set")
    passed_cycle = present_closing(stimulus, passed, FIN)
    ahead_cycle = present_closing(stimulus, ahead, RST)
    require(model.flush_active and model.flush_pointer < WAYS * ahead_set,
            "the flush has passed the second set")
    while model.flush_busy:
        stimulus.cycle()
    stimulus.idle(4)

    def check(outcome):
        rows = outcome.rows
        outcome.expect(passed_cycle, "miss", "aging",
                       record=flow_record(rows, passed, passed_cycle, passed_cycle, AGING))
        outcome.expect(ahead_cycle, "hit", "aging",
                       record=flow_record(rows, ahead, allocated[ahead], ahead_cycle, AGING))
        flushed = flow_record(rows, passed, allocated[passed], start, FLUSH)
        closed = flow_record(rows, passed, passed_cycle, passed_cycle, AGING)
        if evictions_of(outcome, passed) != [flushed.packed(), closed.packed()]:
            outcome.fail(ahead_cycle, f"flow {fingerprint(passed):x} does not leave once by the "
                                      f"flush and once closed")
        closed = flow_record(rows, ahead, allocated[ahead], ahead_cycle, AGING)
        if evictions_of(outcome, ahead) != [closed.packed()]:
            outcome.fail(ahead_cycle, f"flow {fingerprint(ahead):x} does not leave once, closed")
    return [check]


def closing_aging(stimulus, pool):
    """FIN on an aged record one cycle ahead of the scanner's operation on it, and one
    cycle behind. Ahead, the descriptor closes the record and the scanner finds the way
    invalid. Behind, the scanner evicts the record and the descriptor closes a new one."""
    rng = stimulus.rng
    model = stimulus.model

    # Two unused sets a little ahead of the aging pointer, in the order that it visits them
    # and far enough apart for the first variant to end before the second record
    pointer_set = stimulus.scan_pointer() // WAYS
    ahead = sorted((set_index - pointer_set) % 256 for set_index in pool if
                   12 <= (set_index - pointer_set) % 256 < 80)
    later = [offset for offset in ahead if offset >= ahead[0] + 8] if ahead else []
    require(later, "no two unused sets ahead of the aging pointer")
    first_set, second_set = [(pointer_set + offset) % 256 for offset in (ahead[0], later[0])]
    flows = [Flow(rng, first_set), Flow(rng, second_set)]
    allocated = fill(stimulus, flows, gap=1)
    stimulus.idle(3)
    stimulus.aging_enable = 1
    stimulus.aging_timeout = 10
    results = []
    for flow, descriptor_first in zip(flows, (True, False)):
        require(flow.tag in resident(stimulus, flow.set), f"set {flow.set:02x} lost its record")
        target = WAYS * flow.set + resident(stimulus, flow.set).index(flow.tag)
        for _ in range(1100):
            if stimulus.scan_pointer() == target:
                break
            stimulus.cycle()
        require(stimulus.scan_pointer() == target, "the aging pointer did not reach the record")
        if descriptor_first:
            closing_cycle = present_closing(stimulus, flow, FIN)
            scan_cycle = present(stimulus)
        else:
            scan_cycle = present(stimulus)
            closing_cycle = present_closing(stimulus, flow, FIN)
        scan = model.s1 if descriptor_first else model.s2
        require(scan is not None and scan.kind == AGING_SCAN and scan.cycle == scan_cycle
                and WAYS * scan.set + scan.way == target,
                f"the scanner did not issue on record {target} in cycle {scan_cycle}")
        results.append((flow, descriptor_first, closing_cycle, scan_cycle))
        stimulus.idle(6)
    stimulus.aging_enable = 0

    def check(outcome):
        rows = outcome.rows
        for flow, descriptor_first, closing_cycle, scan_cycle in results:
            if descriptor_first:
                outcome.expect(closing_cycle, "hit", "aging", record=flow_record(
                    rows, flow, allocated[flow], closing_cycle, AGING))
                outcome.expect(scan_cycle, descriptor=False)
            else:
                outcome.expect(scan_cycle, "aging", descriptor=False, record=flow_record(
                    rows, flow, allocated[flow], scan_cycle, AGING))
                outcome.expect(closing_cycle, "miss", "aging", record=flow_record(
                    rows, flow, closing_cycle, closing_cycle, AGING))
    return [check]


def case_end_of_flow(stimulus):
    """The revised revision's FIN and RST: pairs in one flow and one set at spacings 1 to 4,
    a saturating record, a full buffer, a full FIFO, a flush and the aging scanner."""
    rng = stimulus.rng
    pool = rng.sample(range(256), 256)
    stimulus.idle(2)
    checks = []
    for index, pair in enumerate(PAIRS):
        for spacing in range(1, 5):
            flags = (FIN, RST, FIN | RST)[(index + spacing) % 3]
            checks += closing_pair(stimulus, pool.pop(), pair, spacing, flags)
    for flags in (FIN, RST):
        checks += closing_saturation(stimulus, pool.pop(), flags)

    # One partial tag for every flow, so that each lookup reads every way of its full set
    sets = [pool.pop() for _ in range(9)]
    hammer_way = rng.randrange(WAYS)
    residents, allocated = fill_sets(stimulus, sets, partial=0)
    hammer = [residents[set_index][hammer_way] for set_index in sets[:8]]
    checks += closing_buffer_full(stimulus, residents, allocated, hammer, sets[8])
    checks += closing_fifo_full(stimulus, pool)

    passed_set = min(pool[-40:])
    ahead_set = max(pool[-40:])
    pool = [set_index for set_index in pool if set_index not in (passed_set, ahead_set)]
    checks += closing_flush(stimulus, passed_set, ahead_set)
    checks += closing_aging(stimulus, pool)
    close(stimulus)
    return checks


# The revised revision adds its own case. The hazard cases build their situations from
# flows that must stay open, so their descriptors carry no FIN or RST there. So do the
# buffer, capacity and flush cases, because closed records empty the write buffer, take
# the capacity victims' places and leave the last set of a flush sweep invalid.
REVISED_CASES = {
    "end_of_flow": (2212, case_end_of_flow),
}
KEEP_OPEN = {"end_of_flow", "buffer", "capacity", "flush", "skip_victim", "direct_write",
             "overflow_miss", "scan_room", "scan_hold", "relocate", "order_sweep"}


# EXPECTED OUTPUTS
def expected(rows, end_of_flow=False):
    """Steps the slice model over the rows and returns the outputs of every cycle."""
    model = FlowSlice(0, end_of_flow=end_of_flow)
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


def write_case(name, directory, end_of_flow=False):
    seed, build = (CASES | REVISED_CASES)[name]
    stimulus = Stimulus(seed, end_of_flow)
    stimulus.keep_open = end_of_flow and name in KEEP_OPEN
    checks = build(stimulus)
    rows = stimulus.rows
    if len(rows) > BENCH_CYCLES:
        raise CaseError(f"case {name} has {len(rows)} cycles, more than the testbench's "
                        f"{BENCH_CYCLES}")
    outputs = expected(rows, end_of_flow)
    if checks is not None:
        judge(name, rows, outputs, checks, end_of_flow)
    path = os.path.join(directory, f"slice_{name}.hex")
    revision = ", end of flow" if end_of_flow else ""
    with open(path, "w") as case:
        case.write(f"// Generated by model/slice_vectors.py, case {name}, seed {seed}{revision}\n")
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
    parser.add_argument("--end-of-flow", action="store_true",
                        help="the revised revision, in which FIN or RST closes a record")
    parser.add_argument("cases", nargs="*", help="cases to write")
    arguments = parser.parse_args()

    # tests/cases holds the base revision only
    known = CASES | REVISED_CASES if arguments.end_of_flow else CASES
    if arguments.end_of_flow and os.path.abspath(arguments.out) == os.path.abspath("tests/cases"):
        parser.error("the revised revision's vectors need an --out of their own")
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases or sorted(known):
        if name not in known:
            parser.error(f"unknown case {name}")
        try:
            path, rows, outputs = write_case(name, arguments.out, arguments.end_of_flow)
        except CaseError as error:
            print(f"slice_vectors: {error}", file=sys.stderr)
            return 1
        if arguments.verbose:
            print(f"{path}: {summary(rows, outputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
