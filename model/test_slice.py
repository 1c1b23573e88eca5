import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from slice import FlowSlice  # noqa: E402


def descriptor(set_index, tag, length=100):
    return length << 64 | tag << 8 | set_index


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
        # Four flows whose tags start their allocation search at each way in turn
        for way in range(4):
            self.step(descriptor(set_index, 0x100 * set_index + way))
            for _ in range(3):
                self.step(None)

    def test_run_of_four_on_one_way(self):
        # Sets 0x40 to 0x4C fill way 0 first, the other sets start at way 1
        run_sets = (0x40, 0x44, 0x48, 0x4C)
        other_sets = (0x41, 0x45, 0x49)
        for set_index in run_sets + other_sets:
            self.fill(set_index)
        for _ in range(20):
            self.step(None)
        self.assertFalse(self.slice.buffer)

        # Hits on way 0 of the run's sets at g+1, g+2, g+4, g+5, and hits on way 2 of other
        # sets in every other descriptor slot. No flow repeats within three cycles, so every
        # lookup reads all four ways.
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


if __name__ == "__main__":
    unittest.main()
