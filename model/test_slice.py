import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fields import AGING, CAPACITY, FIN, RST, SATURATION  # noqa: E402
from slice import EVENTS, FlowSlice  # noqa: E402


def descriptor(set_index, tag, length=100, flags=0):
    return flags << 80 | length << 64 | tag << 8 | set_index


class LineRateWrites(unittest.TestCase):
    """The worked example of the slice note: one way written by a run at line rate."""

    def setUp(self):
        self.slice = FlowSlice(0)
        self.cycle = 0
        for _ in range(3):
            self.step(None, rst_n=0)
        self.step(None)

    def step(self, data, rst_n=1):
        self.cycle += 1
        self.slice.step(self.cycle, data is not None, data or 0, 0x1234, 0, 0xFFFF, 0, 1, rst_n)
        return self.slice.way_writes

    def fill(self, set_index):
        # Four flows, allocated from way fingerprint 1:0 upward in the order of their tags
        for way in range(4):
            self.step(descriptor(set_index, 0x100 * set_index + way))
            for _ in range(3):
                self.step(None)

    def test_run_of_four_on_one_way(self):
        # Every set here fills from way 0, so flow 0x100 x set + w sits in way w and way 0 is
        # the way updated longest ago
        run_sets = (0x40, 0x44, 0x48, 0x4C)
        other_sets = (0x50, 0x54, 0x58)
        for set_index in run_sets + other_sets:
            self.fill(set_index)
        for _ in range(20):
            self.step(None)
        self.assertFalse(self.slice.buffer)

        # Hits on way 0 of the run's sets at g+1, g+2, g+4, g+5, and hits on way 1 of other
        # sets in every other descriptor slot. Each lookup reads way 0, the run's for its
        # record and the others' for their victim, as a lookup that reads every way would.
        # The sets are full, so no result can move to another way.
        g = self.cycle + 3
        run = {g + 1: run_sets[0], g + 2: run_sets[1], g + 4: run_sets[2], g + 5: run_sets[3]}
        written = {}
        others = 0
        for cycle in range(self.cycle + 1, g + 16):
            if (cycle - g) % 3 == 0:
                data = None
            elif cycle in run:
                data = descriptor(run[cycle], 0x100 * run[cycle])
            else:
                other = other_sets[others % 3]
                others += 1
                data = descriptor(other, 0x100 * other + 1)
            way_writes = self.step(data)
            if way_writes[0] is not None:
                written[cycle] = way_writes[0]

        # Way 0 is written in its free cycles only, oldest entry first
        self.assertEqual(written, {g + 4: 3, g + 7: 5, g + 10: 6, g + 13: 8})



class WayChoice(unittest.TestCase):
    """Victim by update order, relocation, and no relocation during a flush."""

    def setUp(self):
        self.slice = FlowSlice(0)
        self.cycle = 0
        self.evicted = []
        for _ in range(3):
            self.step(None, rst_n=0)
        self.step(None)

    def step(self, data, rst_n=1, flush=0):
        self.cycle += 1
        self.slice.step(self.cycle, data is not None, data or 0, 0x1234, 0, 0xFFFF, flush, 1, rst_n)
        self.evicted += [(partial.fingerprint, partial.cause) for partial in self.slice.next_push]
        return self.slice.way_writes

    def spaced(self, data):
        self.step(data)
        for _ in range(3):
            self.step(None)

    def record(self, set_index, way):
        return self.slice.records[4 * set_index + way]

    def test_victim_is_way_updated_longest_ago(self):
        # Every stamp is equal, so the age alone would take way 0
        for way in range(4):
            self.spaced(descriptor(0x40, 0x100 + way))
        self.spaced(descriptor(0x40, 0x100))
        self.spaced(descriptor(0x40, 0x101))
        self.spaced(descriptor(0x40, 0x200))
        self.assertEqual(self.evicted, [(0x102 << 8 | 0x40, 0)])
        self.assertEqual(self.record(0x40, 2)[0], 0x200)

    def test_hit_moves_to_free_invalid_way(self):
        # Flow A alone in way 0 of set 0x40, flow B in way 0 of set 0x44
        self.spaced(descriptor(0x40, 0x100))
        self.spaced(descriptor(0x44, 0x100))

        # B two cycles behind A reads way 0 in the cycle in which A is in S3
        self.step(descriptor(0x40, 0x100))
        self.step(None)
        self.step(descriptor(0x44, 0x100))
        way_writes = self.step(None)
        self.assertEqual(way_writes, [None, 3, None, None])
        self.assertIsNone(self.record(0x40, 0))
        self.assertEqual(self.record(0x40, 1)[3], 2)

    def test_no_record_outlives_a_flush(self):
        # A hit on each offset against a flush that starts at once: a record that moved
        # into a way the flush had passed would still hold two packets afterwards
        for offset in range(2, 24):
            with self.subTest(offset=offset):
                self.setUp()
                self.spaced(descriptor(0x03, 0x100))
                for index in range(1, 2000):
                    self.step(descriptor(0x03, 0x100) if index == offset else None, flush=int(index == 1))
                    if index > 5 and not self.slice.flush_busy:
                        break
                left = [record for record in self.slice.records if record is not None]
                self.assertEqual([record for record in left if record[3] > 1], [])


class EndOfFlow(unittest.TestCase):
    """The late change: FIN or RST closes the record after its update."""

    def start(self, end_of_flow=True):
        self.slice = FlowSlice(0, end_of_flow=end_of_flow)
        self.cycle = 0
        self.evicted = []
        self.events = []
        for _ in range(3):
            self.step(None, rst_n=0)
        self.step(None)

    def step(self, data, rst_n=1, ready=1):
        self.cycle += 1
        self.slice.step(self.cycle, data is not None, data or 0, 0x1234, 0, 0xFFFF, 0, ready, rst_n)
        events = self.slice.events
        if events and events["descriptor"]:
            self.events.append(sorted(name for name in EVENTS if events[name]))
        self.evicted += [(partial.fingerprint, partial.packets, partial.flags, partial.cause)
                         for partial in self.slice.next_push]

    def spaced(self, data, ready=1):
        self.step(data, ready=ready)
        for _ in range(3):
            self.step(None, ready=ready)

    def record(self, set_index, way):
        return self.slice.records[4 * set_index + way]

    def test_off_by_default(self):
        self.start(end_of_flow=False)
        self.spaced(descriptor(0x40, 0x100))
        self.spaced(descriptor(0x40, 0x100, flags=FIN))
        self.assertEqual(self.evicted, [])
        self.assertEqual(self.record(0x40, 0)[5], FIN)

    def test_hit_closes_and_frees_its_way(self):
        self.start()
        self.spaced(descriptor(0x40, 0x100, flags=0x10))
        self.spaced(descriptor(0x40, 0x100, flags=RST))
        self.assertEqual(self.evicted, [(0x100 << 8 | 0x40, 2, 0x10 | RST, AGING)])
        self.assertEqual(self.events[-1], ["aging", "descriptor", "hit"])
        self.assertIsNone(self.record(0x40, 0))

        # The flow's next descriptor starts a new record
        self.spaced(descriptor(0x40, 0x100))
        self.assertEqual(self.record(0x40, 0)[3], 1)

    def test_new_flow_in_full_set_leaves_the_set_alone(self):
        self.start()
        for way in range(4):
            self.spaced(descriptor(0x40, 0x100 + way))
        before = list(self.slice.records[0x100:0x104])
        self.spaced(descriptor(0x40, 0x200, flags=FIN))
        self.assertEqual(self.evicted, [(0x200 << 8 | 0x40, 1, FIN, AGING)])
        self.assertEqual(self.events[-1], ["aging", "descriptor", "miss"])
        self.assertEqual(self.slice.records[0x100:0x104], before)

        # The way updated longest ago is still the victim
        self.spaced(descriptor(0x40, 0x200))
        self.assertEqual(self.evicted[-1], (0x100 << 8 | 0x40, 1, 0, CAPACITY))

    def test_saturating_fin_leaves_as_aging(self):
        self.start()
        for _ in range(15):
            self.spaced(descriptor(0x40, 0x100, length=65535))
        self.spaced(descriptor(0x40, 0x100, length=65535, flags=FIN))
        self.assertEqual(self.evicted, [(0x100 << 8 | 0x40, 16, FIN, AGING)])
        self.assertEqual(self.events[-1], ["aging", "descriptor", "hit"])

        # Without the change the same stream saturates
        self.start(end_of_flow=False)
        for _ in range(15):
            self.spaced(descriptor(0x40, 0x100, length=65535))
        self.spaced(descriptor(0x40, 0x100, length=65535, flags=FIN))
        self.assertEqual(self.evicted, [(0x100 << 8 | 0x40, 16, FIN, SATURATION)])

    def test_back_to_back_in_one_flow(self):
        # The second descriptor finds the record closed at every spacing
        for spacing in range(1, 5):
            with self.subTest(spacing=spacing):
                self.start()
                self.spaced(descriptor(0x40, 0x100))
                self.step(descriptor(0x40, 0x100, flags=FIN))
                for _ in range(spacing - 1):
                    self.step(None)
                self.spaced(descriptor(0x40, 0x100, flags=FIN))
                self.assertEqual(self.evicted, [(0x100 << 8 | 0x40, 2, FIN, AGING),
                                                (0x100 << 8 | 0x40, 1, FIN, AGING)])
                self.assertEqual(self.events[-2:], [["aging", "descriptor", "hit"],
                                                    ["aging", "descriptor", "miss"]])

    def test_full_fifo_drops_and_counts_aging(self):
        self.start()
        for way in range(4):
            self.spaced(descriptor(0x40, 0x100 + way))
        for index in range(4):
            self.spaced(descriptor(0x44 + index, 0x300, flags=FIN), ready=0)
        self.spaced(descriptor(0x40, 0x101, flags=FIN), ready=0)
        self.assertEqual(self.events[-1], ["aging", "descriptor", "drop", "hit"])
        events = self.slice.events
        self.assertEqual((events["drop_packets"], events["drop_bytes"]), (2, 200))
        self.assertIsNone(self.record(0x40, 1))


if __name__ == "__main__":
    unittest.main()
