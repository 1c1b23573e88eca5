from fields import MASK32

IDENTITY = 0xCAFC0001

DONE = 0
IN_RESET = 1
REFUSED = 3

# Counters of each slice, at 0x100 + 0x40 * slice
SLICE_COUNTERS = ("descriptors", "hits", "misses", "evict_capacity", "evict_aging",
                  "evict_saturation", "evict_flush", "buffer_overflows", "drops", "late_writes",
                  "max_write_latency", "dropped_packets", "dropped_bytes")

# Counters of the top, from 0x200
TOP_COUNTERS = ("queue_allocations", "queue_merges", "drains", "lines_written", "exports",
                "axi_read_errors", "axi_write_errors")


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.aging_enable = 0
        self.aging_timeout = 0xFFFF
        self.table_base_low = 0            # address bits 31:5
        self.table_base_high = 0           # address bits 39:32
        self.table_index_bits = 20
        self.slice_counters = [dict.fromkeys(SLICE_COUNTERS, 0) for _ in range(4)]
        self.top_counters = dict.fromkeys(TOP_COUNTERS, 0)

    # CONFIGURATION SEEN BY THE DATAPATH
    @property
    def table_base(self):
        return self.table_base_high << 32 | self.table_base_low << 5

    @property
    def index_mask(self):
        return (1 << min(self.table_index_bits, 24)) - 1

    # COUNTING
    def count_slice(self, slice_index, name, amount=1):
        counters = self.slice_counters[slice_index]
        counters[name] = (counters[name] + amount) & MASK32

    def count_top(self, name):
        self.top_counters[name] = (self.top_counters[name] + 1) & MASK32

    def note_latency(self, slice_index, latency):
        counters = self.slice_counters[slice_index]
        if latency > counters["max_write_latency"]:
            counters["max_write_latency"] = latency
        if latency > 6:
            self.count_slice(slice_index, "late_writes")

    # RING ACCESS
    def read(self, address, status_word):
        """Returns (status, data) of a read; status_word is the live STATUS value."""
        address &= 0xFFC
        if address == 0x000:
            return DONE, IDENTITY
        if address == 0x004:
            return DONE, self.aging_enable
        if address == 0x008:
            return DONE, status_word
        if address == 0x00C:
            return DONE, self.aging_timeout
        if address == 0x010:
            return DONE, self.table_base_low << 5
        if address == 0x014:
            return DONE, self.table_base_high
        if address == 0x018:
            return DONE, self.table_index_bits
        if 0x100 <= address < 0x200:
            slice_index = (address - 0x100) >> 6
            offset = (address & 0x3F) >> 2
            if offset < len(SLICE_COUNTERS):
                return DONE, self.slice_counters[slice_index][SLICE_COUNTERS[offset]]
        if 0x200 <= address < 0x200 + 4 * len(TOP_COUNTERS):
            return DONE, self.top_counters[TOP_COUNTERS[(address - 0x200) >> 2]]
        return REFUSED, 0

    def write(self, address, data):
        """Returns (status, flush) of a write; flush is set when it starts a flush."""
        address &= 0xFFC
        if address == 0x004:
            self.aging_enable = data & 1
            return DONE, bool(data & 2)
        if address == 0x00C:
            self.aging_timeout = data & 0xFFFF
        elif address == 0x010:
            self.table_base_low = (data >> 5) & 0x7FF_FFFF
        elif address == 0x014:
            self.table_base_high = data & 0xFF
        elif address == 0x018:
            self.table_index_bits = data & 0x1F
        else:
            return REFUSED, False
        return DONE, False
