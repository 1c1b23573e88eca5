import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import pending  # noqa: E402

# TARGETS OF THE SPECIFICATION THAT SIGN-OFF DOES NOT MEASURE
UTILIZATION_PCT = 53.0          # slice, at RTL freeze
UTILIZATION_ROUNDING = 0.5      # points, from snapping the outline to sites and tracks
CHANNEL_MAX_UM = 12.0           # plain channels between neighbouring slices
SLVT_MAX_PCT = 32.0             # of the cells, at each level and overall
IR_TOTAL_PCT = 2.5              # per rail, slice and top added
IR_SHARE_PCT = {"slice": 1.0, "top": 1.5}
LEVEL_OFFSET_MAX_PS = 30.0      # mean insertion delay of a slice's registers against the top's
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CHANNELS = [("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP_TWIN = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(R|L|SL)$")

results = []


# Targets that a row of signoff/pending may hold open, by the row's key, for a whole name or
# for every name that starts so
PENDING_KEYS = {"slice utilization at RTL freeze": "slice_utilization"}
PENDING_PREFIXES = {"max budget of scan_out, u_slice2 ": "scan_out_setup_budget"}


def pending_key(name):
    if name in PENDING_KEYS:
        return PENDING_KEYS[name]
    for prefix, key in PENDING_PREFIXES.items():
        if name.startswith(prefix):
            return key
    return None


def judge(name, figure, limit, passed, note=""):
    verdict = "PASS" if passed else "FAIL"
    key = pending_key(name)
    if key:
        verdict = pending.verdict(key, passed, pending.own_rows())
        if verdict == "STALE":
            note = f"{note} (met, so {key} must leave signoff/pending)".strip()
    results.append((name, verdict))
    print(f"{verdict} {name}: {figure} (target {limit}){' ' + note if note else ''}")


def cannot(name, reason):
    results.append((name, "FAIL"))
    print(f"FAIL {name}: not measured, {reason}")


def need(path, name):
    if not path or not Path(path).is_file():
        cannot(name, f"missing {path or 'input'}")
        return None
    return Path(path)


# READERS
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


def def_components(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for statement in section.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[words[1].replace("\\", "")] = (words[2], place)
    return die, components


# UTILIZATION
def utilization(args, sizes):
    synth = need(args.slice_synth, "slice utilization at RTL freeze")
    layout = need(args.slice_def, "slice utilization")
    if not synth or not layout:
        return
    die, components = def_components(layout)
    core = (die[2] - die[0]) * (die[3] - die[1])
    masters = Counter(master for master, _ in components.values())
    missing = sorted(master for master in masters if master not in sizes)
    if missing:
        cannot("slice utilization", f"no LEF size for {missing[:3]}")
        return
    taps = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items() if master.startswith("TAPCELL"))
    placed = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items()
                 if not master.startswith(("FILLER", "DECAP")))

    # Cells of the synthesized netlist, each flop at the area of its scan twin
    module = netlist.read([synth])[args.slice_module]
    area = 0.0
    for cell, _, _ in module.instances:
        twin = FLOP_TWIN.match(cell)
        master = f"SDFH{twin.group(1)}_ASAP7_75t_{twin.group(2)}" if twin else cell
        if master not in sizes:
            cannot("slice utilization at RTL freeze", f"no LEF size for {master}")
            return
        area += sizes[master][0] * sizes[master][1]
    frozen = 100.0 * (area + taps) / core
    judge("slice utilization at RTL freeze", f"{frozen:.1f}% ({area:.0f} um2 of cells and macros, "
          f"{taps:.0f} um2 of taps, core {core:.0f} um2)", f"{UTILIZATION_PCT:.0f}%",
          abs(frozen - UTILIZATION_PCT) <= UTILIZATION_ROUNDING)
    print(f"note: {layout.name} fills {100.0 * placed / core:.1f}% of the core with the buffers and tree of the layout")


# CHANNELS
def channels(args, sizes):
    layout = need(args.top_def, "channels between slices")
    if not layout:
        return
    _, components = def_components(layout)
    boxes = {}
    for name in SLICES:
        if name not in components or components[name][1] is None or components[name][0] not in sizes:
            cannot("channels between slices", f"{name} is not placed or has no LEF size")
            return
        master, (x, y, orient) = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, x + width)
    for west, east in CHANNELS:
        gap = boxes[east][0] - boxes[west][1]
        judge(f"channel {west} to {east}", f"{gap:.3f} um", f"{CHANNEL_MAX_UM:.0f} um or less",
              0.0 <= gap <= CHANNEL_MAX_UM)


# SLVT SHARE
def cell_counts(path, module_name):
    module = netlist.read([path])[module_name]
    counts = Counter()
    for cell, _, _ in module.instances:
        match = STANDARD_CELL.search(cell)
        if match and not PHYSICAL_ONLY.match(cell):
            counts[match.group(1)] += 1
    return counts


def slvt(args):
    slice_netlist = need(args.slice_netlist, "SLVT share")
    top_netlist = need(args.top_netlist, "SLVT share")
    if not slice_netlist or not top_netlist:
        return
    levels = {"slice": cell_counts(slice_netlist, args.slice_module), "top": cell_counts(top_netlist, args.top_module)}
    overall = Counter()
    for threshold in ("R", "L", "SL"):
        overall[threshold] = levels["top"][threshold] + len(SLICES) * levels["slice"][threshold]
    levels["overall"] = overall
    for level, counts in levels.items():
        total = sum(counts.values())
        if not total:
            cannot(f"SLVT share, {level}", "no standard cells found")
            continue
        share = 100.0 * counts["SL"] / total
        judge(f"SLVT share, {level}", f"{share:.1f}% ({counts['SL']} of {total} cells)", f"{SLVT_MAX_PCT:.0f}% or less",
              share <= SLVT_MAX_PCT)


# FLAT TIMING AND CLOCKS
def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            summary[words[0]] = words[1]
    return summary


def flat(args):
    folder = Path(args.flat) if args.flat else None
    checks = [("func", "slow", "setup_wns"), ("shift", "slow", "setup_wns"), ("scan_enable", "slow", "setup_wns"),
              ("func", "fast", "hold_wns"), ("shift", "fast", "hold_wns"), ("scan_enable", "fast", "hold_wns")]
    for mode, corner, key in checks:
        name = f"flat {key.split('_')[0]}, {mode} at {corner}"
        path = need(folder / f"{mode}_{corner}.summary" if folder else None, name)
        if not path:
            continue
        summary = read_summary(path)
        if key not in summary:
            cannot(name, f"no {key} in {path}")
            continue
        if summary.get("parasitics") != "spef" or summary.get("clocks") != "propagated":
            cannot(name, f"the run had parasitics {summary.get('parasitics')} and {summary.get('clocks')} clocks "
                         f"(slack {summary[key]} ps)")
            continue
        slack = float(summary[key])
        judge(name, f"{slack:+.1f} ps", "0 ps or more", slack >= 0.0)
    scan_enable(args, folder)


# SCAN ENABLE ACROSS THE HIERARCHY
# The slice's budget for scan_en is the last max input delay on it from clk, once the shift
# constraints and then the scan_enable ones are read. Only the forms that the constraints use
# are understood, and any other line that sets or removes an input delay stops the check.
SCAN_PORT = "scan_en"
SCAN_CLOCK = "clk"
SE_CLASSES = ("clock_gates", "scan_flops")
SLICE_SCAN_SDC = [Path(__file__).resolve().parent.parent / "constraints" / "flow_slice" / name
                  for name in ("shift.sdc", "scan_enable.sdc")]


def sdc_commands(path):
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def port_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def covers_port(target, variables):
    """True or False where the target's ports are known, None where they are not."""
    target = target.strip()
    if target.startswith("$"):
        return variables.get(target[1:], {}).get("ports")
    if re.fullmatch(r"\[all_inputs(?: -no_clocks)?\]", target):
        return True
    match = re.fullmatch(r'\[get_ports (?:-filter "direction == input" )?(\{[^{}]*\}|[^\s\[\]{}]+)\]', target)
    if not match:
        return None
    return any(port_pattern(word).match(SCAN_PORT) for word in match.group(1).strip("{}").split())


def input_budget(paths):
    """The max input delay on scan_en from SCAN_CLOCK, whether it counts from the mean arrival, and a
    reason where it cannot be read."""
    variables = {}
    delays = {}
    for path in paths:
        if not Path(path).is_file():
            return None, None, f"missing {path}"
        for line in sdc_commands(path):
            words = line.split()
            if words[0] == "set" and len(words) >= 3:
                value = line.split(None, 2)[2]
                mean = re.fullmatch(r"\[at_mean_arrival (\S+)\]", value)
                if mean:
                    variables[words[1]] = {"clock": mean.group(1), "mean": True}
                elif value.startswith(("[get_ports", "[all_inputs")):
                    variables[words[1]] = {"ports": covers_port(value, variables)}
                continue
            if "input_delay" not in line:
                continue
            if words[0] != "set_input_delay":
                return None, None, f"cannot follow '{line}' in {path}"
            match = re.fullmatch(r"set_input_delay (?:\{\*\}\$(\w+)|-clock (\S+)) (-max|-min) (-?[0-9.]+)( -add_delay)? (.+)",
                                 line)
            if not match:
                return None, None, f"cannot read '{line}' in {path}"
            reference, clock, side, value, add, target = match.groups()
            if reference:
                if reference not in variables or "clock" not in variables[reference]:
                    return None, None, f"no clock for ${reference} in {path}"
                clock, mean = variables[reference]["clock"], variables[reference]["mean"]
            else:
                mean = False
            covered = covers_port(target, variables)
            if covered is None:
                return None, None, f"cannot tell the ports of '{target}' in {path}"
            if not covered or side != "-max":
                continue
            if not add:
                delays = {}
            delays[clock] = (float(value), mean)
    if SCAN_CLOCK not in delays:
        return None, None, f"no max input delay on {SCAN_PORT} from {SCAN_CLOCK} in {', '.join(map(str, paths))}"
    return delays[SCAN_CLOCK][0], delays[SCAN_CLOCK][1], None


def se_counts(path, module_name):
    counts = Counter()
    for cell, _, _ in netlist.read([path])[module_name].instances:
        if cell.startswith("ICG"):
            counts["clock_gates"] += 1
        elif cell.startswith("SDF"):
            counts["scan_flops"] += 1
    return counts


def read_scan_report(path):
    rows = {"se": {}, "delivery": {}, "unreached": []}
    ended = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise ValueError(f"text after the end: {line.strip()}")
        if words[0] == "se" and len(words) == 7 and words[2] in SE_CLASSES:
            slack = None if words[5] == "-" else float(words[5])
            rows["se"][(words[1], words[2])] = (int(words[3]), int(words[4]), slack, words[6])
        elif words[0] == "delivery" and len(words) == 7:
            figures = None if "-" in words[4:] else tuple(float(word) for word in words[4:])
            rows["delivery"][words[1]] = (words[2], figures)
        elif words[0] == "unreached" and len(words) == 2:
            rows["unreached"].append(words[1])
        elif words == ["end"]:
            ended = True
        else:
            raise ValueError(f"unknown line: {line.strip()}")
    if not ended:
        raise ValueError("no end line, so the report is cut short")
    return rows


def scan_enable(args, folder):
    slice_netlist = need(args.slice_netlist, "scan_en SE pins of the slices")
    expected = se_counts(slice_netlist, args.slice_module) if slice_netlist else None
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        name = f"scan_en {check} slack to the slices' SE pins, scan_enable at {corner}"
        delivery_name = f"delivery of scan_en to the slices, scan_enable at {corner}"
        summary_path = need(folder / f"scan_enable_{corner}.summary" if folder else None, name)
        report_path = need(folder / f"scan_enable_{corner}.scan_en" if folder else None, name)
        if not summary_path or not report_path:
            continue
        summary = read_summary(summary_path)
        if summary.get("parasitics") != "spef" or summary.get("clocks") != "propagated":
            cannot(name, f"the run had parasitics {summary.get('parasitics')} and {summary.get('clocks')} clocks")
            continue
        try:
            rows = read_scan_report(report_path)
        except ValueError as error:
            cannot(name, f"{report_path}: {error}")
            continue

        # Pins reached and their slack
        missing = [(block, kind) for block in SLICES for kind in SE_CLASSES if (block, kind) not in rows["se"]]
        if missing:
            cannot(name, f"no row for {missing[:3]} in {report_path}")
            continue
        for block in SLICES:
            counts = ", ".join(f"{rows['se'][(block, kind)][1]} of {rows['se'][(block, kind)][0]} "
                               f"{kind.replace('_', ' ')}" for kind in SE_CLASSES)
            print(f"scan_en at {corner}, {block}: {counts} reached")
        present = sum(rows["se"][key][0] for key in rows["se"])
        reached = sum(rows["se"][key][1] for key in rows["se"])
        wrong_counts = [f"{block} {kind} {rows['se'][(block, kind)][0]} against {expected[kind]} in the netlist"
                        for block in SLICES for kind in SE_CLASSES
                        if expected is not None and rows["se"][(block, kind)][0] != expected[kind]]
        judge(f"scan_en reaches every SE pin of the slices, {corner}", f"{reached} of {present} pins, "
              f"{len(rows['unreached'])} listed unreached", "every pin of the netlist reached",
              reached == present and not rows["unreached"] and expected is not None and not wrong_counts,
              "; ".join(wrong_counts[:2] + rows["unreached"][:3]))
        slacks = [(rows["se"][key][2], rows["se"][key][3]) for key in rows["se"] if rows["se"][key][2] is not None]
        if len(slacks) != len(rows["se"]):
            cannot(name, f"a class of pins without slack in {report_path}")
        else:
            slack, pin = min(slacks)
            judge(name, f"{slack:+.1f} ps ({pin})", "0 ps or more", slack >= 0.0)

        # Delivery against the slice's budget
        deliveries = {}
        for block in SLICES:
            entry, figures = rows["delivery"].get(block, (None, None))
            if figures is None:
                continue
            arrival, mean, delivery = figures
            deliveries[block] = delivery
            print(f"scan_en at {corner}, {block}: {arrival:.1f} ps at {entry}, clock mean {mean:.1f} ps, "
                  f"delivery {delivery:.1f} ps")
        if len(deliveries) != len(SLICES):
            cannot(delivery_name, f"no delivery for {sorted(set(SLICES) - set(deliveries))} in {report_path}")
            continue
        if corner == "fast":
            block = min(deliveries, key=deliveries.get)
            print(f"note: scan_en reaches {block} {deliveries[block]:.1f} ps after the mean clock arrival at its "
                  "registers at the fast corner")
            continue
        budget, from_mean, reason = input_budget(args.slice_scan_sdc)
        if reason:
            cannot(delivery_name, reason)
            continue
        if not from_mean:
            cannot(delivery_name, f"the slice's budget on {SCAN_PORT} does not count from the mean clock arrival")
            continue
        block = max(deliveries, key=deliveries.get)
        judge(delivery_name, f"{deliveries[block]:.1f} ps ({block}), {budget - deliveries[block]:+.1f} ps to spare",
              f"{budget:.0f} ps or less, the slice's max input delay on {SCAN_PORT}", deliveries[block] <= budget)


def clocks(args):
    folder = Path(args.flat) if args.flat else None
    for corner in ("slow", "fast"):
        name = f"clock across the hierarchy, func at {corner}"
        summary_path = need(folder / f"func_{corner}.summary" if folder else None, name)
        arrivals_path = need(folder / f"func_{corner}.arrivals" if folder else None, name)
        if not summary_path or not arrivals_path:
            continue
        if read_summary(summary_path).get("clocks") != "propagated":
            cannot(name, "the run had ideal clocks, so no tree to measure")
            continue
        groups = defaultdict(list)
        for line in arrivals_path.read_text().splitlines():
            clock, pin, cell, early, late = line.split()
            if clock != "clk" or cell.startswith("fake"):
                continue
            level = pin.split("/")[0] if pin.split("/")[0] in SLICES else "top"
            groups[level].append((float(early) + float(late)) / 2.0)
        if "top" not in groups or any(name_ not in groups for name_ in SLICES):
            cannot(name, f"registers of {sorted(groups)} only")
            continue
        every = [value for values in groups.values() for value in values]
        means = {level: sum(values) / len(values) for level, values in groups.items()}
        for level in ["top"] + SLICES:
            values = groups[level]
            print(f"insertion delay at {corner}, {level}: mean {means[level]:.1f} ps, {min(values):.1f} to "
                  f"{max(values):.1f} ps over {len(values)} registers")
        print(f"skew at {corner}, every clk register of both levels: {max(every) - min(every):.1f} ps")
        worst = max(SLICES, key=lambda level: abs(means[level] - means["top"]))
        offset = means[worst] - means["top"]
        judge(f"mean insertion of a slice against the top, {corner}", f"{offset:+.1f} ps ({worst})",
              f"{LEVEL_OFFSET_MAX_PS:.0f} ps or less", abs(offset) <= LEVEL_OFFSET_MAX_PS)


# PORT BUDGETS OF THE SLICE
# Flat timing gives, for each group of the slice's ports, the largest share of a path outside
# the slice at the slow corner and the smallest at the fast one, both from the mean clock
# arrival at the slice's registers. Each must keep within the -max or -min delay of every port
# of the group in the slice's own constraints. The reader knows only the commands and forms
# that those constraints use, and stops at any other line, so that no budget is missed.
SLICE_SDC_DIR = Path(__file__).resolve().parent.parent / "constraints" / "flow_slice"
BUDGET_MODES = {"func": ["func.sdc"], "shift": ["shift.sdc"], "scan_enable": ["shift.sdc", "scan_enable.sdc"]}
BUDGET_CLOCK = "clk"
BOUNDARY_GROUPS = {
    "descriptors": ("input", ["desc_valid", "desc_data*"]),
    "controls": ("input", ["rst_n", "now*", "aging_*", "flush_start"]),
    "evict_ready": ("input", ["evict_ready"]),
    "evictions": ("output", ["evict_valid", "evict_data*"]),
    "flush_busy": ("output", ["flush_busy"]),
    "events": ("output", ["event_*", "write_latency*"]),
    "drops": ("output", ["drop_packets*", "drop_bytes*"]),
    "scan_in": ("input", ["scan_in*"]),
    "scan_out": ("output", ["scan_out*"]),
    "scan_en": ("input", ["scan_en"]),
}
SDC_INERT = {"set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "unset_case_analysis",
             "set_driving_cell", "set_load", "source"}
NUMBER = re.compile(r"-?\d+(\.\d+)?")


class SdcError(Exception):
    pass


def tcl_words(line):
    words, word, depth = [], "", 0
    for char in line:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise SdcError("unbalanced braces or brackets")
    return words + ([word] if word else [])


def sdc_ports(value, variables, ports, clock_ports):
    """The ports that a [get_ports ...], [all_inputs], [all_outputs] or $variable names."""
    if value.startswith("$"):
        kind, found = variables.get(value[1:], (None, None))
        if kind != "ports":
            raise SdcError(f"{value} holds no ports")
        return found
    if not (value.startswith("[") and value.endswith("]")):
        raise SdcError(f"cannot tell the ports of {value}")
    words = tcl_words(value[1:-1])
    if words == ["all_inputs"] or words == ["all_inputs", "-no_clocks"]:
        skip = clock_ports if "-no_clocks" in words else set()
        return {port for port, direction in ports.items() if direction == "input" and port not in skip}
    if words == ["all_outputs"]:
        return {port for port, direction in ports.items() if direction == "output"}
    if words[0] != "get_ports" or len(words) != 2:
        raise SdcError(f"cannot tell the ports of {value}")
    found = set()
    for pattern in words[1].strip("{}").split():
        matched = {port for port in ports if port_pattern(pattern).match(port)}
        if not matched:
            raise SdcError(f"{pattern} matches no port of the slice")
        found |= matched
    return found


def sdc_budgets(paths, ports):
    """{port: {"max" or "min": {clock: (delay, from_mean)}}} once every file is read in order."""
    variables = {}
    clock_ports = set()
    budgets = defaultdict(lambda: {"max": {}, "min": {}})
    for path in paths:
        if not Path(path).is_file():
            raise SdcError(f"missing {path}")
        block = 0
        for line in sdc_commands(path):
            if re.fullmatch(r"if \{.*\} \{", line):
                block += 1
                continue
            if line == "}":
                block -= 1
                continue
            try:
                words = tcl_words(line)
                command = words[0]
                if command in SDC_INERT:
                    pass
                elif command == "create_clock":
                    clock_ports |= {port for word in words if word.startswith("[")
                                    for port in sdc_ports(word, variables, ports, clock_ports)}
                elif command == "set" and len(words) == 3:
                    value = words[2]
                    mean = re.fullmatch(r"\[at_mean_arrival (\S+)\]", value)
                    if mean:
                        variables[words[1]] = ("mean", mean.group(1))
                    elif NUMBER.fullmatch(value):
                        variables[words[1]] = ("number", float(value))
                    else:
                        variables[words[1]] = ("ports", sdc_ports(value, variables, ports, clock_ports))
                elif command in ("set_input_delay", "set_output_delay"):
                    if block:
                        raise SdcError("a budget under a condition")
                    sdc_delay(command, words[1:], variables, ports, clock_ports, budgets)
                else:
                    raise SdcError("a command that the check does not know")
            except SdcError as error:
                raise SdcError(f"{path}: cannot read '{line}': {error}")
        if block:
            raise SdcError(f"{path}: a block is left open")
    return budgets


def sdc_delay(command, words, variables, ports, clock_ports, budgets):
    clock, mean, sides, add, values = None, False, [], False, []
    position = 0
    while position < len(words):
        word = words[position]
        if word.startswith("{*}$"):
            kind, value = variables.get(word[4:], (None, None))
            if kind != "mean":
                raise SdcError(f"{word} is no clock from the mean arrival")
            clock, mean = value, True
        elif word == "-clock" and position + 1 < len(words):
            clock, mean = words[position + 1], False
            position += 1
        elif word in ("-max", "-min"):
            sides.append(word[1:])
        elif word == "-add_delay":
            add = True
        elif word.startswith("-") and not NUMBER.fullmatch(word):
            raise SdcError(f"the option {word}")
        else:
            values.append(word)
        position += 1
    if clock is None or len(values) != 2:
        raise SdcError("no clock, or not one delay and one list of ports")
    delay, target = values
    if delay.startswith("$") and variables.get(delay[1:], (None,))[0] == "number":
        delay = variables[delay[1:]][1]
    elif NUMBER.fullmatch(delay):
        delay = float(delay)
    else:
        raise SdcError(f"the delay {delay}")
    direction = "input" if command == "set_input_delay" else "output"
    targets = sdc_ports(target, variables, ports, clock_ports)
    wrong = sorted(port for port in targets if ports[port] != direction)
    if wrong:
        raise SdcError(f"{wrong[0]} is no {direction}")
    for port in targets:
        for side in sides or ["max", "min"]:
            if not add:
                budgets[port][side] = {}
            budgets[port][side][clock] = (delay, mean)


def group_ports(ports):
    groups = {}
    for group, (direction, patterns) in BOUNDARY_GROUPS.items():
        groups[group] = sorted(port for port in ports if ports[port] == direction
                               and any(port_pattern(pattern).match(port) for pattern in patterns))
    return groups


def read_boundary(path):
    """The delay kind and {(block, group): (pins, timed, share or None, pin)} of a .boundary file."""
    delay, rows, ended = None, {}, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise ValueError(f"text after the end: {line.strip()}")
        if words[0] == "delay" and len(words) == 2 and words[1] in ("max", "min"):
            delay = words[1]
        elif words == ["end"]:
            ended = True
        elif len(words) >= 8 and words[0] in SLICES and words[1] in BOUNDARY_GROUPS:
            key = (words[0], words[1])
            if key in rows:
                raise ValueError(f"a second row for {key}")
            try:
                share = None if words[6] == "-" else float(words[6])
                rows[key] = (int(words[2]), int(words[3]), share, words[7])
                float(words[4])
            except ValueError:
                raise ValueError(f"unknown line: {line.strip()}")
        else:
            raise ValueError(f"unknown line: {line.strip()}")
    if not ended:
        raise ValueError("no end line, so the report is cut short")
    if delay is None:
        raise ValueError("no delay line")
    return delay, rows


def budgets(args):
    name = "slice port budgets"
    slice_netlist = need(args.slice_netlist, name)
    folder = Path(args.flat) if args.flat else None
    if not slice_netlist or not folder:
        if not folder:
            cannot(name, "no flat timing folder")
        return
    module = netlist.read([slice_netlist])[args.slice_module]
    ports = {bit: direction for port, (direction, _, _) in module.ports.items() for bit in module.port_bits(port)}
    groups = group_ports(ports)
    empty = [group for group, members in groups.items() if not members]
    if empty:
        cannot(name, f"no ports of {', '.join(empty)} in {slice_netlist}")
        return

    timed = Counter()
    read_modes = Counter()
    for corner, side in (("slow", "max"), ("fast", "min")):
        for mode, files in BUDGET_MODES.items():
            label = f"{mode} at {corner}"
            try:
                budget_of = sdc_budgets([Path(args.slice_sdc_dir) / file for file in files], ports)
            except SdcError as error:
                cannot(f"{name}, {label}", str(error))
                continue
            report = need(folder / f"{mode}_{corner}.boundary", f"{name}, {label}")
            if not report:
                continue
            try:
                delay, rows = read_boundary(report)
            except ValueError as error:
                cannot(f"{name}, {label}", f"{report}: {error}")
                continue
            if delay != side:
                cannot(f"{name}, {label}", f"{report} holds {delay} delays, not {side}")
                continue
            read_modes[corner] += 1
            for block in SLICES:
                for group, members in groups.items():
                    check = f"{side} budget of {group}, {block} {label}"
                    if (block, group) not in rows:
                        cannot(check, f"no row in {report}")
                        continue
                    pins, timed_pins, share, pin = rows[(block, group)]
                    if pins != len(members):
                        cannot(check, f"{pins} pins in {report} against {len(members)} ports in the netlist")
                        continue
                    if share is None:
                        print(f"note: {check}: no timed path from {BUDGET_CLOCK} in the strip")
                        continue
                    timed[(block, group, corner)] += 1
                    values = [budget_of[port][side].get(BUDGET_CLOCK) for port in members]
                    missing = [port for port, value in zip(members, values) if value is None]
                    if missing:
                        cannot(check, f"no {side} delay from {BUDGET_CLOCK} on {len(missing)} ports "
                                      f"({', '.join(missing[:3])}) in the slice's constraints")
                        continue
                    if not all(from_mean for _, from_mean in values):
                        cannot(check, "a budget that does not count from the mean clock arrival")
                        continue
                    delays = sorted({value for value, _ in values})
                    spread = f", budgets {delays[0]:.0f} to {delays[-1]:.0f} ps" if len(delays) > 1 else ""
                    if side == "max":
                        budget = delays[0]
                        margin = budget - share
                        limit = f"{budget:.0f} ps or less"
                    else:
                        budget = delays[-1]
                        margin = share - budget
                        limit = f"{budget:.0f} ps or more"
                    judge(check, f"outside {share:.1f} ps ({pin}, {timed_pins} of {pins} pins timed), "
                                 f"margin {margin:+.1f} ps", f"{limit}{spread}", margin >= 0.0)

    # Every group must be timed in some mode, or the check measured nothing for it
    for corner in ("slow", "fast"):
        if read_modes[corner] != len(BUDGET_MODES):
            continue
        for block in SLICES:
            for group in groups:
                if not timed[(block, group, corner)]:
                    cannot(f"budget of {group}, {block} at {corner}", "no mode times a path through it")


# IR DROP
def ir_figure(path, level):
    report = need(path, f"IR drop, {level}")
    if not report:
        return None
    data = json.loads(report.read_text())
    figure = data.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if figure is None:
        cannot(f"IR drop, {level}", f"{path} gives no ir_drop_pct (verdict {data.get('verdict')})")
        return None
    return float(figure)


def ir(args):
    figures = {"slice": ir_figure(args.slice_report, "slice"), "top": ir_figure(args.top_report, "top")}
    for level, figure in figures.items():
        if figure is not None:
            judge(f"IR drop, {level}", f"{figure:.2f}%", f"{IR_SHARE_PCT[level]}% or less", figure <= IR_SHARE_PCT[level])
    if None not in figures.values():
        total = figures["slice"] + figures["top"]
        judge("IR drop, slice and top added", f"{total:.2f}%", f"{IR_TOTAL_PCT}% or less", total <= IR_TOTAL_PCT,
              "(worst rail of each level)")


# ECO
# Cells added or moved against the base slice, fill aside. A cell of the same name with
# another master counts as resized, and one that keeps its place and master is untouched.
DISTURBANCE_MAX_PCT = 1.0
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")


def eco(args):
    base_layout = need(args.base_slice_def, "ECO disturbance")
    layout = need(args.slice_def, "ECO disturbance")
    base_text = need(args.base_slice_netlist, "ECO flip-flops on existing clock leaves")
    text = need(args.slice_netlist, "ECO flip-flops on existing clock leaves")
    if not base_layout or not layout or not base_text or not text:
        return
    _, base = def_components(base_layout)
    _, revised = def_components(layout)
    base = {name: cell for name, cell in base.items() if not PHYSICAL_ONLY.match(cell[0])}
    revised = {name: cell for name, cell in revised.items() if not PHYSICAL_ONLY.match(cell[0])}
    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    kept = set(base) & set(revised)
    moved = sorted(name for name in kept if revised[name][1] != base[name][1])
    resized = sorted(name for name in kept if revised[name][0] != base[name][0])
    share = 100.0 * (len(added) + len(moved)) / len(base)
    judge("ECO disturbance", f"{len(added)} added and {len(moved)} moved of {len(base)} base cells, {share:.2f}% "
          f"({len(removed)} removed, {len(resized)} resized)", f"under {DISTURBANCE_MAX_PCT}% added or moved",
          share < DISTURBANCE_MAX_PCT)

    # New flops on existing clock leaves and in existing chains
    base_module = netlist.read([base_text])[args.slice_module]
    module = netlist.read([text])[args.slice_module]
    leaves = set()
    for cell, _, pins in base_module.instances:
        if SEQUENTIAL.match(cell):
            for pin in ("CLK", "GCLK"):
                leaves.update(pins.get(pin, []))
    base_names = {instance for _, instance, _ in base_module.instances}
    new_flops = [(cell, instance, pins) for cell, instance, pins in module.instances
                 if SEQUENTIAL.match(cell) and instance not in base_names]
    off_leaf = [instance for _, instance, pins in new_flops if not set(pins.get("CLK", [])) <= leaves]
    judge("ECO flip-flops on existing clock leaves", f"{len(new_flops) - len(off_leaf)} of {len(new_flops)} new flip-flops",
          "every new flip-flop on a base clock leaf", not off_leaf, f"off a leaf: {off_leaf[:5]}" if off_leaf else "")
    scan_inputs = set()
    for cell, _, pins in module.instances:
        scan_inputs.update(pins.get("SI", []))
    scan_outputs = {net for port, (direction, _, _) in module.ports.items() if port.startswith("scan_out")
                    for net in ([port] if direction else [])}
    scan_outputs |= {right for left, right in module.assigns if left.startswith("scan_out")}
    unchained = []
    for cell, instance, pins in new_flops:
        fed = [net for net in pins.get("SI", []) if not net.startswith("1'b")]
        drives = [net for net in pins.get("QN", []) + pins.get("Q", []) if net in scan_inputs or net in scan_outputs]
        if not cell.startswith("SDF") or not fed or not drives:
            unchained.append(instance)
    judge("ECO flip-flops in scan chains", f"{len(new_flops) - len(unchained)} of {len(new_flops)} new flip-flops "
          "between two links of a chain", "every new flip-flop in a chain", not unchained,
          f"outside: {unchained[:5]}" if unchained else "")


def main():
    parser = argparse.ArgumentParser(description="Targets of the specification that sign-off does not measure")
    parser.add_argument("--only", default="utilization,channels,slvt,flat,clocks,budgets,ir")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--slice-module", default="flow_slice")
    parser.add_argument("--top-module", default="flow_cache")
    parser.add_argument("--slice-synth")
    parser.add_argument("--slice-def")
    parser.add_argument("--top-def")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--flat", help="folder of the flat timing run")
    parser.add_argument("--slice-report", help="sign-off report.json of the slice")
    parser.add_argument("--top-report", help="sign-off report.json of the top")
    parser.add_argument("--base-slice-def", help="the base slice's final DEF, for an ECO's disturbance")
    parser.add_argument("--base-slice-netlist", help="the base slice's final netlist, for an ECO's new flip-flops")
    parser.add_argument("--slice-scan-sdc", nargs="+", default=SLICE_SCAN_SDC,
                        help="the slice's constraints of the scan_enable mode, in the order they are read")
    parser.add_argument("--slice-sdc-dir", default=SLICE_SDC_DIR, help="the slice's constraints of every mode")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    sections = {"utilization": lambda: utilization(args, sizes), "channels": lambda: channels(args, sizes),
                "slvt": lambda: slvt(args), "flat": lambda: flat(args), "clocks": lambda: clocks(args),
                "budgets": lambda: budgets(args), "ir": lambda: ir(args), "eco": lambda: eco(args)}
    for section in args.only.split(","):
        sections[section]()

    failed = [name for name, verdict in results if verdict in ("FAIL", "STALE")]
    listed = [name for name, verdict in results if verdict == "OPEN"]
    print(f"targets: {len(results) - len(failed) - len(listed)} of {len(results)} passed, "
          f"{len(listed)} open and listed in signoff/pending, {len(failed)} failed")
    if failed or not results:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
