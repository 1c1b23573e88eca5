from collections import deque

from fields import (AGING, BYTES_LIMIT, CAPACITY, FIN, FIRST_SEEN_LIMIT, FLUSH, MASK16,
                    PACKETS_LIMIT, RST, SATURATION, ModelError)

SETS = 256
WAYS = 4
RECORDS = SETS * WAYS
BUFFER_ENTRIES = 8
FIFO_DEPTH = 4
FIFO_ROOM_LIMIT = 3
SCAN_HOLD_LIMIT = 16                # idle cycles that may hold the scanner back
LATENCY_DIRECT = 3
LATENCY_MAX = 15

DESCRIPTOR = 0
AGING_SCAN = 1
FLUSH_SCAN = 2

# Record fields
TAG, LAST, FIRST, PACKETS, BYTES, FLAGS = range(6)

EVENTS = ("descriptor", "hit", "miss", "capacity", "aging", "saturation", "flush",
          "overflow", "drop")


class Operation:
    __slots__ = ("kind", "set", "way", "tag", "length", "flags", "now", "cycle", "reads")

    def __init__(self, kind, set_index, way, tag, length, flags, now, cycle):
        self.kind = kind
        self.set = set_index
        self.way = way              # scanner and flush operations only
        self.tag = tag
        self.length = length
        self.flags = flags
        self.now = now
        self.cycle = cycle          # cycle in which the operation entered S0
        self.reads = None           # ways read in S1, kept only where reads are narrowed


class Partial:
    __slots__ = ("fingerprint", "packets", "bytes", "first", "last", "flags", "cause")

    @classmethod
    def unpacked(cls, data):
        partial = cls.__new__(cls)
        partial.fingerprint = data & ((1 << 64) - 1)
        partial.packets = (data >> 64) & 0xFFF
        partial.bytes = (data >> 76) & 0xFFFFF
        partial.first = (data >> 96) & 0xFFFF
        partial.last = (data >> 112) & 0xFFFF
        partial.flags = (data >> 128) & 0xFF
        partial.cause = (data >> 136) & 3
        return partial

    def __init__(self, set_index, record, cause):
        self.fingerprint = record[TAG] << 8 | set_index
        self.packets = record[PACKETS]
        self.bytes = record[BYTES]
        self.first = record[FIRST]
        self.last = record[LAST]
        self.flags = record[FLAGS]
        self.cause = cause

    def packed(self):
        return (self.fingerprint | self.packets << 64 | self.bytes << 76 | self.first << 96
                | self.last << 112 | self.flags << 128 | self.cause << 136)


class BufferEntry:
    __slots__ = ("set", "way", "age", "oldest")

    def __init__(self, set_index, way, age, oldest):
        self.set = set_index
        self.way = way
        self.age = age              # cycle in which it entered or was renewed
        self.oldest = oldest        # cycle of its oldest descriptor


class FlowSlice:
    """One slice, stepped once per clk cycle.

    partial_bits selects narrowed way reads: each way keeps that many low bits of its tag
    in flops, each set keeps the order in which its ways were updated, and a miss in a full
    set evicts the way updated longest ago. relocate lets a result that can't be written at
    once go to an invalid way of its set whose macro is free, and needs partial_bits. The
    defaults are the specified scheme. FlowSlice(index, partial_bits=None, relocate=False)
    is the earlier scheme, with full reads and the victim by last-seen age.

    end_of_flow adds the late change of the revised revision: a descriptor with FIN or RST
    closes its record after the update, and the record leaves with cause aging.
    """

    def __init__(self, index, partial_bits=2, relocate=True, end_of_flow=False):
        if relocate and partial_bits is None:
            raise ValueError("relocation needs partial_bits")
        self.index = index
        self.partial_bits = partial_bits
        self.relocate = relocate
        self.end_of_flow = end_of_flow
        self.reset_registered = 0
        self.trace = None                            # list that collects the S3 decisions, or None
        self.clear()

    def clear(self):
        self.records = [None] * RECORDS
        self.s1 = self.s2 = self.s3 = None
        self.pending_push = []                       # evictions pushed at the coming edge
        self.next_push = []
        self.buffer = []
        self.fifo = deque()
        self.aging_pointer = 0
        self.scan_held = 0                           # idle cycles the scanner was held back, up to the limit
        self.flush_pointer = 0
        self.flush_active = False
        self.aging_enable = 0
        self.aging_timeout = 0
        self.events = None                           # outputs of this cycle, or None
        self.write_event = None                      # latency of this cycle's write event
        self.way_writes = [None] * WAYS              # latency of each way written at the last edge
        self.order = [list(range(WAYS)) for _ in range(SETS)]   # ways of each set, updated longest ago first
        self.recent = deque([set(), set()], maxlen=2)           # (set, way) changed by the last two S3 operations

    # OUTPUTS OF THE CYCLE
    @property
    def in_reset(self):
        return not self.reset_registered

    @property
    def evict_valid(self):
        return bool(self.fifo)

    @property
    def flush_busy(self):
        if self.flush_active:
            return True
        for op in (self.s1, self.s2, self.s3):
            if op is not None and op.kind == FLUSH_SCAN:
                return True
        for partial in self.pending_push:
            if partial.cause == FLUSH:
                return True
        for partial in self.fifo:
            if partial.cause == FLUSH:
                return True
        return False

    def port_outputs(self):
        """The slice's own ports in this cycle, as the trace names them."""
        events = self.events
        outputs = {
            "evict_valid": int(bool(self.fifo)),
            "evict_data": self.fifo[0].packed() if self.fifo else None,
            "flush_busy": int(self.flush_busy),
            "event_write": int(self.write_event is not None),
            "write_latency": self.write_event,
        }
        for name in EVENTS:
            outputs["event_" + name] = events[name] if events else 0
        if events and events["drop"]:
            outputs["drop_packets"] = events["drop_packets"]
            outputs["drop_bytes"] = events["drop_bytes"]
        else:
            outputs["drop_packets"] = outputs["drop_bytes"] = None
        return outputs

    # CLOCK EDGE
    def step(self, cycle, desc_valid, desc_data, now, aging_enable, aging_timeout,
             flush_start, evict_ready, rst_n):
        """Advance over edge `cycle`, given this cycle's inputs."""
        if self.in_reset:
            self.clear()
            self.reset_registered = rst_n
            return
        self.reset_registered = rst_n

        popped = evict_ready and bool(self.fifo)
        records_held = len(self.fifo) + len(self.pending_push)
        room_used = records_held + (self.s1 is not None) + (self.s2 is not None) + (self.s3 is not None)
        scans_used = records_held + sum(self.is_scan(op) for op in (self.s1, self.s2, self.s3))
        way_waiting = [False] * WAYS
        for entry in self.buffer:
            way_waiting[entry.way] = True

        # S1 reads decide which ways are free for writing in this cycle
        reads = self.ways_read(self.s1)
        if self.partial_bits is not None and self.s1 is not None:
            self.s1.reads = reads
        wrote, write_latency = self.execute(self.s3, reads, cycle, popped)
        self.write_event = write_latency if wrote else None

        # FIFO at this edge
        if popped:
            self.fifo.popleft()
        self.fifo.extend(self.pending_push)
        self.pending_push = self.next_push

        # Scanner or flush issue into S0
        entering = None
        if desc_valid:
            entering = Operation(DESCRIPTOR, desc_data & 0xFF, 0, (desc_data >> 8) & ((1 << 56) - 1),
                                 (desc_data >> 64) & 0xFFFF, (desc_data >> 80) & 0xFF, now, cycle)
        else:
            # Waiting writes of the way and a FIFO without room hold the scanner back, but not
            # for ever, because a stream that keeps one way busy or the FIFO full would
            # otherwise stop aging and flush. After the limit only the places of the scanner's
            # own operations count, since descriptors then leave a place for it.
            pointer = self.flush_pointer if self.flush_active else self.aging_pointer
            if self.scan_claim:
                issue = scans_used <= FIFO_ROOM_LIMIT
            else:
                issue = room_used <= FIFO_ROOM_LIMIT and not way_waiting[pointer & 3]
                if not issue:
                    self.scan_held += 1
            if issue:
                self.scan_held = 0
                if self.flush_active:
                    entering = Operation(FLUSH_SCAN, pointer >> 2, pointer & 3, 0, 0, 0, now, cycle)
                    self.flush_pointer = (pointer + 1) % RECORDS
                    if pointer == RECORDS - 1:
                        self.flush_active = False
                else:
                    entering = Operation(AGING_SCAN, pointer >> 2, pointer & 3, 0, 0, 0, now, cycle)
                    self.aging_pointer = (pointer + 1) % RECORDS
        if flush_start:
            self.flush_active = True
            self.flush_pointer = 0

        self.s3, self.s2, self.s1 = self.s2, self.s1, entering
        self.aging_enable = aging_enable
        self.aging_timeout = aging_timeout

    @property
    def scan_claim(self):
        """The scanner's operation has been held back for the limit, and descriptors leave
        a place in the FIFO for it."""
        return self.scan_held >= SCAN_HOLD_LIMIT

    @staticmethod
    def is_scan(op):
        return op is not None and op.kind != DESCRIPTOR

    # S1
    def ways_read(self, op):
        """Ways that the S1 operation reads: a list of four booleans."""
        if op is None:
            return (False, False, False, False)
        base = op.set * WAYS
        records = self.records
        if op.kind != DESCRIPTOR:
            read = [False] * WAYS
            read[op.way] = records[base + op.way] is not None
            return read
        valid = [records[base + way] is not None for way in range(WAYS)]

        # The newest operation of the set one or two ahead holds the record already. An
        # invalid way must be left for each descriptor of the set ahead, in case one misses
        # and overflows, because a descriptor that reads nothing can't choose a victim.
        newest = None
        ahead_descriptors = 0
        for ahead in (self.s2, self.s3):
            if ahead is not None and ahead.set == op.set:
                if newest is None:
                    newest = ahead
                if ahead.kind == DESCRIPTOR:
                    ahead_descriptors += 1
        if (newest is not None and newest.kind == DESCRIPTOR and newest.tag == op.tag
                and valid.count(False) >= ahead_descriptors):
            return (False, False, False, False)
        if self.partial_bits is None or ahead_descriptors:
            return valid

        # Partial tags and the update order are exact here, because no descriptor of the set
        # is one or two ahead, and the one three ahead is forwarded from the result register.
        mask = (1 << self.partial_bits) - 1
        read = [valid[way] and (records[base + way][TAG] & mask) == (op.tag & mask)
                for way in range(WAYS)]
        if all(valid):
            read[self.order[op.set][0]] = True
        return read

    # S3
    def execute(self, op, reads, cycle, popped):
        """Decide the S3 operation and the way writes of the cycle.

        Returns whether any way was written and the largest latency of those writes. The
        events of the operation go to self.events and its evictions to self.next_push.
        """
        # Step 2: every free way with waiting entries writes its oldest
        oldest = [None] * WAYS
        for entry in self.buffer:
            way = entry.way
            if not reads[way] and (oldest[way] is None or entry.age < oldest[way].age):
                oldest[way] = entry
        written = [entry for entry in oldest if entry is not None]
        for entry in written:
            self.note("entry", cycle, entry.way, entry.set, entry.oldest)
        latencies = [None] * WAYS
        for entry in written:
            latencies[entry.way] = min(cycle - entry.oldest, LATENCY_MAX)

        events = None
        evictions = []
        if op is not None:
            events = dict.fromkeys(EVENTS, 0)
            before = self.records[op.set * WAYS:(op.set + 1) * WAYS]
            if op.kind == DESCRIPTOR:
                self.execute_descriptor(op, reads, cycle, oldest, written, latencies, events, evictions)
            else:
                self.execute_scan(op, written, events, evictions)
            if self.partial_bits is not None:
                after = self.records[op.set * WAYS:(op.set + 1) * WAYS]
                self.recent.append({(op.set, way) for way in range(WAYS) if before[way] is not after[way]})
        elif self.partial_bits is not None:
            self.recent.append(set())
        for entry in written:
            self.buffer.remove(entry)
        self.way_writes = latencies
        latency = max((value for value in latencies if value is not None), default=None)

        # Evictions that would find the FIFO full after this edge are dropped. A descriptor's
        # eviction also leaves a place for each scanner operation in S1 and S2 and for one
        # held back for the limit.
        held = len(self.fifo) + len(self.pending_push) - popped
        if op is not None and op.kind == DESCRIPTOR:
            held += self.is_scan(self.s1) + self.is_scan(self.s2) + self.scan_claim
        self.next_push = []
        for partial in evictions:
            if held < FIFO_DEPTH:
                self.next_push.append(partial)
                held += 1
            elif op.kind != DESCRIPTOR:
                raise ModelError(f"slice {self.index}: scanner eviction found the FIFO full in cycle {cycle}")
            else:
                events["drop"] = 1
                events["drop_packets"] = partial.packets
                events["drop_bytes"] = partial.bytes
        self.events = events
        return latency is not None, latency

    def execute_descriptor(self, op, reads, cycle, oldest, written, latencies, events, evictions):
        """Apply a descriptor in S3, and note the latency of a write that carries it."""
        records = self.records
        base = op.set * WAYS
        events["descriptor"] = 1

        way = None
        for w in range(WAYS):
            record = records[base + w]
            if record is not None and record[TAG] == op.tag:
                way = w
                break

        victim = None
        if way is not None:
            events["hit"] = 1
            old = records[base + way]
            record = [old[TAG], op.now, old[FIRST], old[PACKETS] + 1, old[BYTES] + op.length,
                      old[FLAGS] | op.flags]
            fresh = False
        else:
            events["miss"] = 1
            way = self.allocation_way(op)
            victim = records[base + way]
            record = [op.tag, op.now, op.now, 1, op.length, op.flags]
            fresh = True

        closing = self.end_of_flow and bool(op.flags & (FIN | RST))

        # A narrowed read must still have fetched the hit or the victim, unless an operation
        # one or two ahead forwards it
        if self.partial_bits is not None and (not fresh or (victim is not None and not closing)):
            if not op.reads[way] and (op.set, way) not in self.recent[0] | self.recent[1]:
                raise ModelError(f"slice {self.index}: set {op.set:#04x} way {way} used in S3 in "
                                 f"cycle {cycle} but not read in S1")

        # A saturated or closed record leaves at once, and its way is not written. Closing
        # takes precedence, so a saturating FIN leaves as aging, and a closed miss leaves
        # the set as it was, as an overflowing miss does.
        if closing or record[PACKETS] >= PACKETS_LIMIT or record[BYTES] > BYTES_LIMIT:
            self.note("result", cycle, op, way, fresh, "closed" if closing else "saturated", way)
            evictions.append(Partial(op.set, record, AGING if closing else SATURATION))
            events["aging" if closing else "saturation"] = 1
            if fresh:
                return
            records[base + way] = None
            self.remove_entry(op.set, way, written)
            return

        # Step 2: written in place of the way's oldest entry. A fresh record carries only its
        # own descriptor, because the entry's record left as the capacity victim.
        entry = oldest[way]
        if entry is not None and entry.set == op.set:
            self.note("result", cycle, op, way, fresh, "in place of entry", way)
            if fresh:
                latencies[way] = LATENCY_DIRECT
            self.commit(op, way, record, victim, events, evictions)
            return

        # Step 3: written directly into a free way with nothing waiting
        if entry is None and not reads[way]:
            self.note("result", cycle, op, way, fresh, "direct", way)
            latencies[way] = LATENCY_DIRECT
            self.commit(op, way, record, victim, events, evictions)
            return

        # Step 4: an invalid way of the set whose macro is free takes the result, and a hit
        # leaves its old way invalid, with the waiting entry of that way merged into it. No
        # record moves while flush_busy is high, so that a record can't move behind the
        # flush pointer and outlive the flush.
        if self.relocate and not self.flush_busy:
            target = self.relocation_way(op, way, reads, oldest)
            if target is not None:
                self.note("result", cycle, op, way, fresh, "relocated", target)
                latency = LATENCY_DIRECT
                for waiting in self.buffer:
                    if waiting.set == op.set and waiting.way == way:
                        latency = min(cycle - waiting.oldest, LATENCY_MAX)
                        self.buffer.remove(waiting)
                        break
                latencies[target] = latency
                if not fresh:
                    records[base + way] = None
                self.commit(op, target, record, victim, events, evictions)
                return

        # Step 5: replaces the waiting entry of its set and way, or takes a free entry
        for waiting in self.buffer:
            if waiting.set == op.set and waiting.way == way:
                self.note("result", cycle, op, way, fresh, "renews entry" if fresh else "merged into entry", way)
                if fresh:
                    waiting.age = cycle
                    waiting.oldest = op.cycle
                self.commit(op, way, record, victim, events, evictions)
                return
        if len(self.buffer) - len(written) < BUFFER_ENTRIES:
            self.note("result", cycle, op, way, fresh, "new entry", way)
            self.buffer.append(BufferEntry(op.set, way, cycle, op.cycle))
            self.commit(op, way, record, victim, events, evictions)
            return

        # Overflow: the result leaves as a saturation eviction, and a miss leaves the set alone
        self.note("result", cycle, op, way, fresh, "overflow", way)
        events["overflow"] = 1
        events["saturation"] = 1
        evictions.append(Partial(op.set, record, SATURATION))
        if not fresh:
            records[base + way] = None

    def allocation_way(self, op):
        """First invalid way from fingerprint 1:0 upward, else the way seen longest ago,
        the first of equal ages in the same order."""
        records = self.records
        base = op.set * WAYS
        order = [(op.set + step) & 3 for step in range(WAYS)]
        for way in order:
            if records[base + way] is None:
                return way
        if self.partial_bits is not None:
            return self.order[op.set][0]
        choice = None
        oldest_age = -1
        for way in order:
            age = (op.now - records[base + way][LAST]) & MASK16
            if age > oldest_age:
                oldest_age = age
                choice = way
        return choice

    def relocation_way(self, op, way, reads, oldest):
        """First invalid way of the set, other than way, that is free with nothing waiting."""
        base = op.set * WAYS
        for step in range(WAYS):
            target = (op.set + step) & 3
            if (target != way and self.records[base + target] is None and not reads[target]
                    and oldest[target] is None):
                return target
        return None

    def note(self, *event):
        if self.trace is not None:
            self.trace.append(event)

    def commit(self, op, way, record, victim, events, evictions):
        if victim is not None:
            evictions.append(Partial(op.set, victim, CAPACITY))
            events["capacity"] = 1
        self.records[op.set * WAYS + way] = record
        if self.partial_bits is not None:
            order = self.order[op.set]
            order.remove(way)
            order.append(way)

    def remove_entry(self, set_index, way, written):
        """Step 6: an invalidated way drops its waiting entry, unless step 2 writes it."""
        for entry in self.buffer:
            if entry.set == set_index and entry.way == way:
                if entry not in written:
                    self.buffer.remove(entry)
                return

    def execute_scan(self, op, written, events, evictions):
        index = op.set * WAYS + op.way
        record = self.records[index]
        if record is None:
            return
        if op.kind == FLUSH_SCAN:
            cause = FLUSH
        else:
            last_age = (op.now - record[LAST]) & MASK16
            first_age = (op.now - record[FIRST]) & MASK16
            if not ((self.aging_enable and last_age > self.aging_timeout)
                    or first_age >= FIRST_SEEN_LIMIT):
                return
            cause = AGING
        self.records[index] = None
        evictions.append(Partial(op.set, record, cause))
        events["aging" if cause == AGING else "flush"] = 1
        self.remove_entry(op.set, op.way, written)
