#!/usr/bin/env python3
import argparse
import os
import sys
import time

# Keep compiled copies of the model out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from flow_cache_model import FlowCache, CORE_OUTPUTS, RING_OUTPUTS  # noqa: E402
from fields import ModelError  # noqa: E402
from slice import FlowSlice  # noqa: E402
from port_trace import Trace, TraceFormatError  # noqa: E402

# Every output of flow_cache is compared in every cycle, except axi_wdata and export_data
# before their first transfer, which the model leaves as None. The scan outputs belong to
# the shift mode. The slices leave evict_data, and the counts of a drop and of a write, open
# while their qualifier is low.
QUALIFIERS = {
    "evict_data": "evict_valid",
    "drop_packets": "event_drop",
    "drop_bytes": "event_drop",
    "write_latency": "event_write",
}
UNCHECKED = {"scan_out"}

# The first edges come before every flop has seen its reset
SETTLE = {"C": 8, "R": 4}


class Mismatch(Exception):
    pass


checked_groups = set()


def compare(kind, cycle, edge_time, line, expected, seen, prefix=""):
    if (kind, prefix, len(expected)) not in checked_groups:
        missing = [prefix + port for port in expected if prefix + port not in seen]
        if missing:
            raise TraceFormatError(f"trace line {line}: no column for {', '.join(missing)}")
        checked_groups.add((kind, prefix, len(expected)))
    qualified = []
    for port, value in expected.items():
        if value is None:
            continue
        qualifier = QUALIFIERS.get(port)
        if qualifier is not None:
            qualified.append((port, qualifier, value))
        elif seen[prefix + port] != value:
            report(kind, cycle, edge_time, line, prefix + port, value, seen[prefix + port])
    for port, qualifier, value in qualified:
        if seen[prefix + qualifier] and seen[prefix + port] != value:
            report(kind, cycle, edge_time, line, prefix + port, value, seen[prefix + port])


def report(kind, cycle, edge_time, line, port, value, seen):
    domain = "clk" if kind == "C" else "ring_clk"
    raise Mismatch(f"{domain} cycle {cycle} (time {edge_time} ps, trace line {line}): {port} "
                   f"expected {value:#x}, seen {seen:#x}")


def check_columns(trace_outputs, model_outputs, kind):
    missing = set(model_outputs) - set(trace_outputs)
    unknown = set(trace_outputs) - set(model_outputs) - UNCHECKED
    if missing or unknown:
        raise TraceFormatError(
            f"{kind} columns differ from the model: missing {sorted(missing)}, unknown {sorted(unknown)}")


def slice_inputs(index, inputs, probes):
    prefix = f"s{index}."
    return dict(
        desc_valid=inputs[f"desc{index}_valid"],
        desc_data=inputs[f"desc{index}_data"],
        now=probes[prefix + "now"],
        aging_enable=probes[prefix + "aging_enable"],
        aging_timeout=probes[prefix + "aging_timeout"],
        flush_start=probes[prefix + "flush_start"],
        evict_ready=probes[prefix + "evict_ready"],
        rst_n=probes[prefix + "rst_n"],
    )


def slice_outputs(index, probes):
    prefix = f"s{index}."
    return {name[len(prefix):]: value for name, value in probes.items() if name.startswith(prefix)}


def replay(path, limit=None, mode="all", verbose=False, end_of_flow=False):
    """Replays one trace; returns the cycle counts of both clocks and the elapsed time."""
    trace = Trace(path)
    parameters = trace.parameters()
    if "QUEUE_DEPTH" not in parameters:
        raise TraceFormatError(f"{path}: no QUEUE_DEPTH line in the header")
    model = FlowCache(parameters["QUEUE_DEPTH"], end_of_flow=end_of_flow)
    slices = [FlowSlice(index, end_of_flow=end_of_flow) for index in range(4)]
    cycles = {"C": 0, "R": 0}
    checked = set()
    start = time.time()
    for kind, edge_time, inputs, outputs, probes, line in trace.edges():
        cycles[kind] += 1
        cycle = cycles[kind]
        settled = cycle > SETTLE[kind]
        if mode == "slices":
            if kind != "C":
                continue
            if not probes:
                raise TraceFormatError(f"{path}: the trace has no slice ports")
            for index, model_slice in enumerate(slices):
                if settled:
                    compare(kind, cycle, edge_time, line, model_slice.port_outputs(), probes, f"s{index}.")
                model_slice.step(cycle, **slice_inputs(index, inputs, probes))
        else:
            if kind not in checked:
                check_columns(outputs, CORE_OUTPUTS if kind == "C" else RING_OUTPUTS, kind)
                checked.add(kind)
            if kind == "C":
                if settled:
                    compare(kind, cycle, edge_time, line, model.core_outputs(inputs), outputs)
                    for index, model_slice in enumerate(model.slices):
                        prefix = f"s{index}."
                        if probes:
                            compare(kind, cycle, edge_time, line, model.slice_inputs(index), probes, prefix)
                        if probes and mode == "all":
                            compare(kind, cycle, edge_time, line, model_slice.port_outputs(), probes, prefix)
                if mode == "top":
                    if not probes:
                        raise TraceFormatError(f"{path}: the trace has no slice ports")
                    model.clock(cycle, inputs, [slice_outputs(index, probes) for index in range(4)])
                else:
                    model.clock(cycle, inputs)
            else:
                if settled:
                    compare(kind, cycle, edge_time, line, model.ring_outputs(inputs), outputs)
                model.ring_clock(cycle, inputs)
        if limit is not None and cycles["C"] >= limit:
            break
    elapsed = time.time() - start
    if cycles["C"] == 0 or cycles["R"] == 0:
        raise TraceFormatError(f"{path}: no edges of one clock")
    if verbose and mode != "slices":
        for name, value in sorted(model.summary().items()):
            print(f"  {name} {value}")
    return cycles, elapsed, trace.comment


def main():
    parser = argparse.ArgumentParser(description="Replay a flow_cache port trace through the reference model.")
    parser.add_argument("traces", nargs="+", help="trace files written by the trace testbench")
    parser.add_argument("--cycles", type=int, help="stop after this many clk cycles")
    parser.add_argument("--slices", action="store_const", const="slices", dest="mode", default="all",
                        help="check only the slice models, driven by the slices' recorded inputs")
    parser.add_argument("--top", action="store_const", const="top", dest="mode",
                        help="check the top alone, with the slices' recorded outputs in place of the slice models")
    parser.add_argument("--verbose", action="store_true", help="print the model's event totals")
    parser.add_argument("--end-of-flow", action="store_true",
                        help="the revised revision, in which FIN or RST closes a record")
    arguments = parser.parse_args()

    for path in arguments.traces:
        try:
            cycles, elapsed, comment = replay(path, arguments.cycles, arguments.mode, arguments.verbose,
                                              arguments.end_of_flow)
        except Mismatch as mismatch:
            print(f"MISMATCH {path}: {mismatch}")
            return 1
        except (TraceFormatError, ModelError, OSError) as error:
            print(f"ERROR {path}: {error}")
            return 2
        label = comment[0] if comment else ""
        print(f"MATCH {path}: {cycles['C']} clk and {cycles['R']} ring_clk cycles in {elapsed:.1f} s"
              + (f" ({label})" if label else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
