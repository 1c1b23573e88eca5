#!/usr/bin/env python3

import gzip
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# KIT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048                       # horizontal pins, east edge
M4_OFFSET = 0.012
M5_PITCH = 0.048                       # vertical pins, north edge
M5_OFFSET = 0.012
HEIGHT_GRID = 2.16                     # rows in pairs (supply rails) on whole M4 tracks
WIDTH_GRID = 0.432                     # whole sites on whole M5 tracks

# OUTLINES FIXED AT RTL FREEZE
# The slice's outline is derived from the netlist of RTL freeze (239fd23) by
# 'floorplan.py derive': 53% utilization, the way macros' height and 41 um of rows above
# them. 41 um rather than 30: in the routed slice of release 1.1 nine tenths of the
# horizontal overflow of global routing lay in the rows above the macros, the only place
# where wires cross between channels below M5. Fixed here, so later logic raises the
# utilization instead of moving the outline.
UTILIZATION = 0.53
ROWS_ABOVE_MACROS = 41.0
TAP_AREA_AT_FREEZE = 74.07             # 2,540 taps of the release 1.1 slice, as the targets check counts them
SLICE_OUTLINE = (160.272, 125.280)     # the slice's die, 53% of the frozen netlist
TOP_REGION_WIDTH = 119.664             # between slices 1 and 2
CORE_INSET_Y = ROW_HEIGHT              # one row off the north and south edges

# BUDGETS
WAY_MACRO = "fakeram_256x128"
WAYS = 4
TAP_DISTANCE = 25.0
OUTER_CHANNEL = 16.416                  # west and east: the pins of one way each; the middle takes the rest
PIN_GAP = 2.0                          # between pin groups
PIN_EDGE_CLEARANCE = 1.0
NORTH_PIN_PITCH = 8 * M5_PITCH

# STRIP
SLICE_CHANNEL = 12.0                   # repeaters of the end slices' buses, at most
DIE_EDGE_MARGIN = 3.78                 # about 14 rows north and south of the slices
SIDE_MARGIN = 10.0                     # time base and ring registers (west), ring output (east)
MIRROR_OFFSET = 0.024                  # a mirrored slice's tracks land on the top's at this x
TOP_MACROS = {"fakeram7_64x256": 1, "fakeregfile_32x46": 3}
TOP_CELL_AREA = 3500.0                 # the plan's estimate until the top is synthesized
HARDENED = ("flow_slice",)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def on_track(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def macro_size(name, lef=None):
    text = open(os.path.join(PLATFORM, "lef", (lef or name) + ".lef")).read()
    body = re.search(r"MACRO\s+" + name + r"\b(.*?)END\s+" + name, text, re.S).group(1)
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
    return float(width), float(height)


def liberty_areas():
    areas = {}
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    for name in os.listdir(folder):
        if "_SS_nldm" not in name or "FAKE" in name or "SRAM" in name:
            continue
        opener = gzip.open if name.endswith(".gz") else open
        with opener(os.path.join(folder, name), "rt") as lib:
            cell = None
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_netlist(path):
    """Ports in declaration order, and instance counts by cell."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    name, port_list, body = module.groups()
    order = [port.strip() for port in port_list.split(",")]
    widths, directions = {}, {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for port in names.split(","):
            port = port.strip()
            directions[port] = direction
            widths[port] = (int(msb), int(lsb)) if msb else None
    bits = []
    for port in order:
        if widths[port] is None:
            bits.append((port, directions[port]))
        else:
            msb, lsb = widths[port]
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits.append((f"{port}[{index}]", directions[port]))
    counts = {}
    for cell in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", body, re.M):
        if cell not in ("input", "output", "wire", "assign"):
            counts[cell] = counts.get(cell, 0) + 1
    return name, bits, counts


def scan_cell_area(counts, areas, skip):
    """Cell area with every DFFHQN at the area of its SDFH twin, and the number of such flops."""
    cell_area = 0.0
    flops = 0
    for cell, count in counts.items():
        if cell in skip:
            continue
        if cell not in areas:
            raise SystemExit(f"floorplan: no area for cell {cell}")
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell)
        if twin != cell:
            flops += count
        cell_area += count * areas[twin]
    return cell_area, flops


def group_of(bit):
    base = bit.split("[")[0]
    if base in ("desc_valid", "desc_data"):
        return "descriptor"
    if base in ("clk", "rst_n"):
        return "clock"
    if base in ("now", "aging_enable", "aging_timeout", "flush_start", "flush_busy"):
        return "control"
    if base.startswith("evict_"):
        return "eviction"
    if base.startswith("event_") or base in ("drop_packets", "drop_bytes", "write_latency"):
        return "events"
    if base.startswith("scan_"):
        return "scan"
    raise SystemExit(f"floorplan: port {bit} belongs to no pin group")


def bit_key(bit):
    """Parser's order: valid first, then data from bit 0 upward."""
    base, _, index = bit.partition("[")
    return (not base.endswith("_valid"), base, int(index.rstrip("]")) if index else -1)


def slice_floorplan(netlist, stem):
    top, bits, counts = read_netlist(netlist)
    areas = liberty_areas()
    macro_width, macro_height = macro_size(WAY_MACRO)

    cell_area, flops = scan_cell_area(counts, areas, (WAY_MACRO,))
    if counts.get(WAY_MACRO, 0) != WAYS:
        raise SystemExit(f"floorplan: {counts.get(WAY_MACRO, 0)} way macros, not {WAYS}")
    macro_area = WAYS * macro_width * macro_height

    # Outline: fixed at RTL freeze, so later logic raises the utilization. The core stops one
    # row short of the north and south edges, because the end rows' rails, wells and strap
    # vias reach 46 nm past their row and would stand outside the outline. The macros stay
    # flush with the south edge: a gap under them drew wires into a slot without rails.
    width, height = SLICE_OUTLINE
    if height < macro_height + 2 * CORE_INSET_Y:
        raise SystemExit(f"floorplan: the way macros do not fit in {height} um")
    taps_per_row = 2 + math.ceil(width / TAP_DISTANCE)
    tap_width, _ = macro_size("TAPCELL_ASAP7_75t_R", "asap7sc7p5t_28_R_1x_220121a")
    core = [0.0, CORE_INSET_Y, width, height - CORE_INSET_Y]
    core_height = core[3] - core[1]
    tap_area = (core_height / ROW_HEIGHT) * taps_per_row * tap_width * ROW_HEIGHT

    # Channels: the middle one faces the pins of two ways and takes the shared S0..S3 logic
    # as well, the outer ones only the pins of one way each. The outer channels keep the
    # width of release 1.1, where they were placed to 27% and 34% against 57% in the middle
    # channel and the rows above, and stay wider than the 14 um under which rows beside a
    # macro get no taps. The middle channel takes all the width that the outline adds.
    free = width - WAYS * macro_width
    west = east = OUTER_CHANNEL
    middle = free - west - east
    if middle < 2 * OUTER_CHANNEL:
        raise SystemExit(f"floorplan: a middle channel of {middle:.3f} um is narrower than the outer two")
    x = west
    macros = []
    for way, orient in enumerate(["R0", "MY", "R0", "MY"]):
        macros.append({"way": way, "x": round(x, 4), "y": 0.0, "orient": orient,
                       "pins_face": "west" if orient == "R0" else "east"})
        x += macro_width + (middle if way == 1 else 0.0)

    # Pins
    pins = []
    descriptor = sorted([b for b, _ in bits if group_of(b) == "descriptor"], key=bit_key)
    span = (len(descriptor) - 1) * NORTH_PIN_PITCH
    start = on_track(width / 2 - span / 2, M5_PITCH, M5_OFFSET)
    for index, bit in enumerate(descriptor):
        pins.append({"name": bit, "edge": "north", "layer": "M5",
                     "x": round(start + index * NORTH_PIN_PITCH, 4), "y": round(height, 4)})

    # The scan group stands next to the clock, so that the chains end beside the root of the
    # tree and not in the far corner, where the end flops took the clock 30 ps late.
    order = ["clock", "scan", "control", "eviction", "events"]
    groups = [[b for b, _ in bits if group_of(b) == name] for name in order]
    groups = [sorted(group, key=bit_key) for group in groups if group]
    count = sum(len(group) for group in groups)
    room = height - 2 * PIN_EDGE_CLEARANCE - (len(groups) - 1) * PIN_GAP
    pitch = snap_down(room / (count - len(groups)), M4_PITCH)
    if pitch < 2 * M4_PITCH:
        raise SystemExit(f"floorplan: {count} east pins do not fit on {height} um")
    y = height - PIN_EDGE_CLEARANCE
    for group in groups:
        for bit in group:
            pins.append({"name": bit, "edge": "east", "layer": "M4",
                         "x": round(width, 4), "y": round(on_track(y, M4_PITCH, M4_OFFSET), 4)})
            y -= pitch
        y += pitch - PIN_GAP

    plan = {
        "design": top,
        "die": [0.0, 0.0, round(width, 4), round(height, 4)],
        "core": [round(value, 4) for value in core],
        "cell_area_um2": round(cell_area, 2),
        "scan_flops": flops,
        "tap_area_um2": round(tap_area, 2),
        "macro_area_um2": round(macro_area, 2),
        "utilization": round((cell_area + tap_area + macro_area) / (width * core_height), 4),
        "rows_above_macros_um": round(core[3] - macro_height, 4),
        "channels_um": {"west": round(west, 4), "middle": round(middle, 4), "east": round(east, 4)},
        "macro": WAY_MACRO,
        "macro_size_um": [macro_width, macro_height],
        "macros": macros,
        "east_pin_pitch_um": round(pitch, 4),
        "north_pin_pitch_um": NORTH_PIN_PITCH,
        "pins": pins,
    }
    write(plan, stem, "slice")


def derive(netlist):
    """The derivation of the slice outline from a netlist, as the plan's table gives it."""
    _, _, counts = read_netlist(netlist)
    cell_area, flops = scan_cell_area(counts, liberty_areas(), (WAY_MACRO,))
    macro_width, macro_height = macro_size(WAY_MACRO)
    macro_area = counts.get(WAY_MACRO, 0) * macro_width * macro_height
    core_area = (cell_area + macro_area + TAP_AREA_AT_FREEZE) / UTILIZATION
    height = snap_up(macro_height + ROWS_ABOVE_MACROS, HEIGHT_GRID)
    width = snap_up(core_area / height, WIDTH_GRID)
    rows = [("standard cells, scan flops counted", f"{cell_area:,.2f} um2 ({flops:,} scan flops)"),
            ("way macros", f"{macro_area:,.2f} um2"),
            ("taps (release 1.1's count)", f"{TAP_AREA_AT_FREEZE:.2f} um2"),
            (f"die at {100 * UTILIZATION:.0f}%", f"{core_area:,.1f} um2"),
            ("height", f"{height:.3f} um (macro {macro_height} + {ROWS_ABOVE_MACROS} um of rows, up to {HEIGHT_GRID} um)"),
            ("width", f"{width:.3f} um (die / height, up to {WIDTH_GRID} um)"),
            ("outline", f"{width:.3f} x {height:.3f} um = {width * height:,.1f} um2"),
            ("utilization", f"{100 * (cell_area + macro_area + TAP_AREA_AT_FREEZE) / (width * height):.2f}%")]
    for item, figure in rows:
        print(f"{item:40s} {figure}")
    if (round(width, 3), round(height, 3)) != SLICE_OUTLINE:
        print(f"note: the fixed outline is {SLICE_OUTLINE[0]:.3f} x {SLICE_OUTLINE[1]:.3f} um")


def strip_floorplan(slice_json, stem, top_netlist=None):
    part = json.load(open(slice_json))
    slice_width, slice_height = part["die"][2], part["die"][3]

    # Top region: its own cells (scan twins counted) and macros at the top's utilization
    top_cell_area = TOP_CELL_AREA
    if top_netlist:
        _, _, counts = read_netlist(top_netlist)
        top_cell_area, _ = scan_cell_area(counts, liberty_areas(), HARDENED + tuple(TOP_MACROS))
    macro_area = sum(count * macro_size(name)[0] * macro_size(name)[1]
                     for name, count in TOP_MACROS.items())
    top_width = TOP_REGION_WIDTH
    top_utilization = (top_cell_area + macro_area) / (top_width * slice_height)

    # West to east: margin, slice 0, channel, slice 1, top region, slice 2, channel, slice 3, margin.
    # Slices 2 and 3 are mirrored so that every east edge (eviction port) faces the top region.
    # Origins sit on whole sites and tracks. A mirrored slice's is offset so that its tracks,
    # counted from its far edge, still fall on the top's.
    channel = snap_down(SLICE_CHANNEL, WIDTH_GRID)
    y = snap_up(DIE_EDGE_MARGIN, HEIGHT_GRID)
    x = snap_up(SIDE_MARGIN, WIDTH_GRID)
    slices = []
    regions = {}
    for index in range(4):
        mirrored = index >= 2
        slices.append({"instance": f"u_slice{index}", "x": round(x + (MIRROR_OFFSET if mirrored else 0.0), 4),
                       "y": round(y, 4), "orient": "MY" if mirrored else "R0"})
        x += slice_width
        if index in (0, 2):
            x += channel
        if index == 1:
            regions["top"] = [round(x, 4), round(y, 4), round(x + top_width, 4), round(y + slice_height, 4)]
            x += top_width
    width = snap_up(x + MIRROR_OFFSET + SIDE_MARGIN, WIDTH_GRID)
    height = slice_height + 2 * y

    # The core stops a row short of the north and south edges, as in the slice, because the
    # end rows' rails, wells and strap vias reach up to 63 nm past their row. The slices'
    # origins then lie a whole number of rows above the core, so their rails meet the top's
    # in phase.
    core = [0.0, CORE_INSET_Y, width, height - CORE_INSET_Y]

    plan = {
        "design": "flow_cache",
        "die": [0.0, 0.0, round(width, 4), round(height, 4)],
        "core": [round(value, 4) for value in core],
        "aspect": round(width / height, 2),
        "slice_size_um": [slice_width, slice_height],
        "slices": slices,
        "top_region": regions["top"],
        "top_cell_area_um2": round(top_cell_area, 2),
        "top_utilization": round(top_utilization, 4),
        "channel_um": round(channel, 4),
        "side_margin_um": round(slices[0]["x"], 4),
        "edge_margin_um": round(y, 4),
    }
    write(plan, stem, "strip")


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s\[\]{}$]", text) else text


def write(plan, stem, name):
    os.makedirs(os.path.dirname(os.path.abspath(stem)), exist_ok=True)
    with open(stem + ".json", "w") as out:
        json.dump(plan, out, indent=1)
    with open(stem + ".tcl", "w") as out:
        for key, value in plan.items():
            out.write(f"set {name}_{key} {tcl_value(value)}\n")


USAGE = """usage:
    floorplan.py slice NETLIST OUT_STEM                   slice outline, way macros and pins
    floorplan.py strip SLICE_JSON OUT_STEM [TOP_NETLIST]  die, slice places and top region
    floorplan.py derive NETLIST                           the slice outline's derivation
Each writes OUT_STEM.json and OUT_STEM.tcl, the same figures as Tcl variables for the hooks."""


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "slice":
        slice_floorplan(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "derive":
        derive(sys.argv[2])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "strip":
        strip_floorplan(*sys.argv[2:])
    else:
        raise SystemExit(USAGE)
