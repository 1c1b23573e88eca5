#!/usr/bin/env python3
"""Placed cells of a routed level by the step that made them, against the synthesized netlist."""

import argparse
import re
import sys

# KINDS BY INSTANCE NAME
# First match wins. Names are those that the flow's steps and the project's hooks give.
KINDS = [
    ("fill", r"^(FILLER|DECAP)"),
    ("taps and end caps", r"^(TAP_|PHY_)"),
    ("hold repair", r"^hold\d"),
    ("setup repair", r"^(rebuffer|split|remap|gate_clone|sizeup)\d"),
    ("slew, capacitance and length repair", r"^(load_slew|max_cap|max_length|wire)\d"),
    ("clock tree", r"^(clkbuf|clkload|cts_|delaybuf)|_clock(_delay)?$"),
    ("port buffers", r"^(input|output)\d|_(buffer|load_buffer|port_buffer)$"),
    ("antenna diodes", r"^ANTENNA"),
    ("spares and their ties", r"^spare_"),
]


def components(path):
    """Instance name and master of every component of a DEF."""
    found = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found.append((match.group(1).replace("\\", ""), match.group(2)))
    if not found:
        raise SystemExit(f"cell_overhead: no component in {path}")
    return found


def netlist_cells(path, skip):
    """Number of cell instances in the top module of a flat netlist, macros and skipped masters aside."""
    count = 0
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign") \
                    and not re.match(skip, match.group(1)):
                count += 1
    if count == 0:
        raise SystemExit(f"cell_overhead: no cell in {path}")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--macros", default=r"^(fakeram|fakeregfile|flow_slice)",
                        help="masters that are macros or hardened blocks")
    args = parser.parse_args()

    counts = {kind: 0 for kind, _ in KINDS}
    counts["logic"] = 0
    macros = 0
    for name, master in components(args.def_file):
        if re.match(args.macros, master):
            macros += 1
            continue
        for kind, pattern in KINDS:
            if re.search(pattern, name):
                counts[kind] += 1
                break
        else:
            counts["logic"] += 1
    synthesized = netlist_cells(args.synth, args.macros)

    placed = sum(count for kind, count in counts.items() if kind != "fill")
    added = placed - counts["logic"]
    print(f"{'kind':40s} {'cells':>8s}")
    print(f"{'logic from synthesis':40s} {counts['logic']:8d}   (synthesized {synthesized}, "
          f"{counts['logic'] - synthesized:+d} from scan stitching, splits and removals)")
    for kind, _ in KINDS:
        if kind != "fill":
            print(f"{kind:40s} {counts[kind]:8d}   {100.0 * counts[kind] / placed:5.1f}% of placed")
    print(f"{'placed without fill':40s} {placed:8d}   ({added} added by layout, macros {macros} aside)")
    print(f"{'fill':40s} {counts['fill']:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
