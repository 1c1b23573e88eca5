#!/usr/bin/env python3
import sys

from registers import Registers
from ring import CoreAccess, RingNode
from fields import ModelError
from slice import FlowSlice, Partial
from top import QUEUE_DEPTH, Arbiter, Engine, Queue, PartialFifo, widen_partial

CORE_OUTPUTS = ("axi_awid", "axi_awaddr", "axi_awvalid", "axi_wdata", "axi_wvalid", "axi_bready",
                "axi_arid", "axi_araddr", "axi_arvalid", "axi_rready", "export_valid", "export_data")
RING_OUTPUTS = ("ring_out_valid", "ring_out_data")

SLICE_COUNTER = {
    "descriptor": "descriptors",
    "hit": "hits",
    "miss": "misses",
    "capacity": "evict_capacity",
    "aging": "evict_aging",
    "saturation": "evict_saturation",
    "flush": "evict_flush",
    "overflow": "buffer_overflows",
}


class FlowCache:
    """Reference model of flow_cache. Each clock edge of the trace steps its own domain."""

    def __init__(self, queue_depth=QUEUE_DEPTH, end_of_flow=False):
        # Core reset: synchronizer and two distribution registers
        self.reset_meta = 0
        self.reset_sync = 0
        self.reset_slices = 0
        self.reset_top = 0

        self.time_stage1 = 0
        self.time_stage2 = 0

        self.slices = [FlowSlice(index, end_of_flow=end_of_flow) for index in range(4)]
        self.evict_buffers = [PartialFifo() for _ in range(4)]
        self.partial_fifo = PartialFifo()
        self.arbiter = Arbiter()
        self.queue = Queue(queue_depth)
        self.engine = Engine()
        self.registers = Registers()
        self.core_access = CoreAccess()
        self.ring_node = RingNode()
        self.reset_top_logic()
        self.totals = {}

    def reset_top_logic(self):
        for buffer in self.evict_buffers:
            buffer.reset()
        self.partial_fifo.reset()
        self.arbiter.reset()
        self.queue.reset()
        self.engine.reset()
        self.registers.reset()
        self.phase = 0
        self.flush_start = 0
        self.slice_events = [None] * 4          # slice outputs registered in the top
        self.top_events = []
        self.status_word = 0

    # OUTPUTS
    def core_outputs(self, inputs):
        """The ports just before the next edge. The valids are masked by the synchronizer
        output, which is low as soon as rst_n is."""
        engine = self.engine
        enable = int(bool(inputs["rst_n"] and self.reset_sync))
        return {
            "axi_awid": engine.awid,
            "axi_awaddr": engine.awaddr,
            "axi_awvalid": engine.awvalid & enable,
            "axi_wdata": engine.wdata,
            "axi_wvalid": engine.wvalid & enable,
            "axi_bready": engine.bready,
            "axi_arid": engine.arid,
            "axi_araddr": engine.araddr,
            "axi_arvalid": engine.arvalid & enable,
            "axi_rready": engine.rready,
            "export_valid": engine.export_valid & enable,
            "export_data": engine.export_data,
        }

    def slice_inputs(self, index):
        """What the top drives into slice `index` in this cycle, as the trace names it."""
        return {
            "rst_n": self.reset_slices,
            "now": self.time_stage2 & 0xFFFF,
            "aging_enable": self.registers.aging_enable,
            "aging_timeout": self.registers.aging_timeout,
            "flush_start": self.flush_start,
            "evict_ready": self.evict_buffers[index].ready,
        }

    def ring_outputs(self, inputs):
        return self.ring_node.outputs()

    # RING CLOCK EDGE
    def ring_clock(self, cycle, inputs):
        self.ring_node.step(inputs, self.core_access)

    # CORE CLOCK EDGE
    def clock(self, cycle, inputs, slice_ports=None):
        """Advance over clk edge `cycle`. With slice_ports, the slices' recorded outputs
        stand in for the slice models, so that the top is checked on its own."""
        if inputs["scan_en"] or inputs["test_mode"]:
            raise ModelError(f"clk cycle {cycle}: scan_en or test_mode is high, which the model leaves out")

        # The synchronizer output falls with rst_n, and the port flops follow the first
        # distribution register one edge later
        if not inputs["rst_n"]:
            self.reset_meta = self.reset_sync = 0
        port_reset = not self.reset_slices
        top_reset = not self.reset_top
        slice_rst_n = self.reset_slices

        now = self.time_stage2
        registers = self.registers
        aging_enable = registers.aging_enable
        aging_timeout = registers.aging_timeout
        configuration = (registers.table_base, registers.table_index_bits)
        flush_start = self.flush_start
        phase = self.phase

        # Slices' ports in this cycle
        slice_outputs = []
        handed = []
        for index, model_slice in enumerate(self.slices):
            ready = self.evict_buffers[index].ready
            if slice_ports is None:
                outputs = model_slice.port_outputs()
                handed.append(model_slice.fifo[0] if model_slice.evict_valid and ready else None)
            else:
                outputs = slice_ports[index]
                handed.append(Partial.unpacked(outputs["evict_data"])
                              if outputs["evict_valid"] and ready else None)
            slice_outputs.append(outputs)

        # Arbiter, queue compare and drain decision of this cycle
        granted = self.arbiter.choose(self.evict_buffers, self.partial_fifo.ready)
        granted_partial = self.evict_buffers[granted].output if granted is not None else None
        draining = self.engine.draining(phase, port_reset)
        index_mask = self.engine.index_mask
        partial = self.partial_fifo.output
        outcome = self.queue.compare(partial, phase, draining) if partial is not None else None
        queue_empty = (self.queue.occupancy == 0 and not self.partial_fifo.holds
                       and not any(buffer.holds for buffer in self.evict_buffers))
        engine_idle = self.engine.idle

        # Ring access in the core: reads see the counters and status of this cycle
        started_flush = self.core_access.step(self.ring_node, registers, self.status_word, top_reset)

        # Counters take the events registered at the edge before
        if not top_reset:
            self.count(self.slice_events, self.top_events)

        # Slices
        for index, model_slice in enumerate(self.slices if slice_ports is None else ()):
            model_slice.step(cycle, inputs[f"desc{index}_valid"], inputs[f"desc{index}_data"], now & 0xFFFF,
                             aging_enable, aging_timeout, flush_start,
                             self.evict_buffers[index].ready, slice_rst_n)

        # Top units
        events = []
        if not top_reset:
            for index, buffer in enumerate(self.evict_buffers):
                buffer.update(granted == index, handed[index])
            self.partial_fifo.update(outcome is not None, granted_partial)
            self.arbiter.update(granted)
            self.engine.step(phase, port_reset, inputs, self.queue, configuration, events)
            if outcome is not None:
                kind, entry = outcome
                if kind == "merge":
                    entry.add(widen_partial(partial, now))
                    events.append("queue_merges")
                else:
                    entry = widen_partial(partial, now)
                    entry.index = (partial.fingerprint >> 8) & index_mask
                    self.queue.entries.append(entry)
                    events.append("queue_allocations")
            self.slice_events = slice_outputs
            self.top_events = events
            self.status_word = (sum(outputs["flush_busy"] << index for index, outputs in enumerate(slice_outputs))
                                | queue_empty << 4 | engine_idle << 5)
            self.flush_start = int(started_flush)
            self.phase = phase ^ 1
        else:
            self.reset_top_logic()
        if port_reset:
            self.engine.force_ports_low()

        # Time base and reset distribution
        self.time_stage2 = self.time_stage1
        self.time_stage1 = inputs["time_base"]
        self.reset_top = self.reset_slices
        self.reset_slices = self.reset_sync
        self.reset_sync = self.reset_meta
        self.reset_meta = inputs["rst_n"]

    def count(self, slice_events, top_events):
        registers = self.registers
        for index, outputs in enumerate(slice_events):
            if outputs is None:
                continue
            for name, counter in SLICE_COUNTER.items():
                if outputs["event_" + name]:
                    registers.count_slice(index, counter)
                    self.totals[counter] = self.totals.get(counter, 0) + 1
            if outputs["event_drop"]:
                registers.count_slice(index, "drops")
                registers.count_slice(index, "dropped_packets", outputs["drop_packets"])
                registers.count_slice(index, "dropped_bytes", outputs["drop_bytes"])
                self.totals["drops"] = self.totals.get("drops", 0) + 1
            if outputs["event_write"]:
                registers.note_latency(index, outputs["write_latency"])
        for name in top_events:
            registers.count_top(name)
            self.totals[name] = self.totals.get(name, 0) + 1

    def summary(self):
        return dict(self.totals)


if __name__ == "__main__":
    import replay
    sys.exit(replay.main())
