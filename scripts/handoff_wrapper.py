import argparse
import math
import re
import sys
from pathlib import Path

CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    sys.exit(f"handoff: {message}")


def read_ports(path):
    ports, arrivals = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "port":
            name, direction, setup, hold = words[1:]
            ports[name] = (direction, *(None if value == "none" else float(value) for value in (setup, hold)))
        elif words[0] == "arrival":
            arrivals[words[1]] = (float(words[2]), float(words[3]))
    return ports, arrivals


def port_group(name):
    return re.sub(r"^desc\d_", "descN_", re.sub(r"\[\d+\]$", "", name))


# WRAPPER
# The view as the one cell of a wrapper whose ports carry the block's names, under the block's
# constraints as timed. A budget that counted from the reference register counts here from
# the clock edge, moved by that register's arrival as the block's timer took it. Derates stay
# out, since the view's arcs already hold them.
def wrapper(args):
    text = Path(args.netlist).read_text()
    found = re.search(rf"^module {re.escape(args.cell)}\s*\((.*?)\);(.*?)\n\s*\n", text, re.S | re.M)
    if not found:
        fail(f"{args.netlist} has no module {args.cell}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", found.group(2), re.M)
    lines = [f"module {args.cell}_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.cell} block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    Path(args.out_netlist).write_text("\n".join(lines) + "\n")

    _, arrivals = read_ports(args.ports)
    delay = re.compile(r"(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*?)"
                       r"-reference_pin \[get_pins \{[^}]*\}\] ?(.*)")
    constraints = []
    for line in Path(args.timed_sdc).read_text().replace("\\\n", " ").splitlines():
        if line.startswith(("current_design", "set_propagated_clock", "set_timing_derate")):
            continue
        found = delay.match(line)
        if found:
            command, direction, value, clock, before, after = found.groups()
            if clock not in arrivals:
                fail(f"{args.ports} has no arrival of {clock}")
            early, late = arrivals[clock]
            side = "max" if "-max" in before + after else "min"
            if direction == "input":
                shift = late if side == "max" else early
            else:
                shift = -(early if side == "max" else late)
            line = f"{command} {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}] {before}{after}"
        elif "-reference_pin" in line:
            fail(f"cannot move the budget of: {line}")
        constraints.append(line)
    constraints.append("set_propagated_clock [all_clocks]")
    Path(args.out_sdc).write_text("\n".join(constraints) + "\n")


def differences(block_path, view_path):
    block, _ = read_ports(block_path)
    view, _ = read_ports(view_path)
    rows = {}
    for name, (direction, *own) in block.items():
        if name not in view:
            fail(f"{view_path} has no port {name}")
        theirs = view[name][1:]
        for check, mine, other in zip(("setup", "hold"), own, theirs):
            if mine is None:
                continue
            rows[name, check] = (direction, mine, math.inf if other is None else other)
    return rows


# MARGINS
# A port that the view leaves kinder than the block gets the difference, rounded up to 0.1 ps,
# on every arc of its check: added to setup and hold constraints, to the late clock-to-output
# delays for setup and taken from the early ones (the groups with an sdf_cond) for hold. A view
# that stands for several modes takes the largest difference of any of them.
def margins(args):
    if len(args.block) != len(args.view_ports):
        fail("margins: one --view-ports file is needed for each --block file")
    margin = {}
    for block, view_ports in zip(args.block, args.view_ports):
        for (name, check), (direction, mine, other) in differences(block, view_ports).items():
            if other == math.inf:
                fail(f"{view_ports}: the view has no {check} check on {name}")
            if other > mine:
                margin[name, check] = max(margin.get((name, check), 0), math.ceil((other - mine) * 10 - 1e-6) / 10)

    text = Path(args.liberty).read_text()
    out, pin, timing = [], None, None
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        found = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if found:
            pin = found.group(1)
        elif stripped.startswith("timing()"):
            timing = {"lines": [line]}
            continue
        if timing is not None:
            timing["lines"].append(line)
            timing["depth"] = timing.get("depth", 1) + stripped.count("{") - stripped.count("}")
            if timing["depth"] == 0:
                out += shifted(timing["lines"], pin, margin)
                timing = None
            continue
        out.append(line)
    Path(args.out).write_text("".join(out))

    groups = {}
    for (name, check), value in margin.items():
        key = (port_group(name), check)
        if value > groups.get(key, (0, ""))[0]:
            groups[key] = (value, name)
    lines = [f"{args.view} {group} {check} {value:.1f} {name}" for (group, check), (value, name) in sorted(groups.items())]
    Path(args.list).write_text("".join(line + "\n" for line in lines) or f"{args.view} none\n")


def shifted(lines, pin, margin):
    group = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    kind = kind.group(1) if kind else "combinational"
    early = "sdf_cond" in group

    # A combinational arc also carries the margin of the input that it starts from, since an
    # input whose only paths leave through such arcs has no check of its own to take it.
    related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', group)
    source = related.group(1) if related and kind.startswith("combinational") else None
    if kind.startswith("setup") or kind.startswith("recovery"):
        amount = margin.get((pin, "setup"), 0)
    elif kind.startswith("hold") or kind.startswith("removal"):
        amount = margin.get((pin, "hold"), 0)
    elif early:
        amount = -max(margin.get((pin, "hold"), 0), margin.get((source, "hold"), 0))
    else:
        amount = max(margin.get((pin, "setup"), 0), margin.get((source, "setup"), 0))
    if not amount:
        return lines
    tables = ("rise_constraint", "fall_constraint") if "constraint" in group else ("cell_rise", "cell_fall")
    number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
    result, table, values = [], False, False
    for line in lines:
        stripped = line.strip()
        if any(stripped.startswith(name + "(") for name in tables):
            table = True
        elif table and stripped == "}":
            table = False
        if table and "values(" in line:
            values = True
        if values:
            head, _, quoted = line.partition("values(") if "values(" in line else ("", "", line)
            line = head + ("values(" if head or "values(" in line else "") + re.sub(
                r'"[^"]*"', lambda text: number.sub(lambda value: f"{float(value.group(0)) + amount:.3f}", text.group(0)), quoted)
            if ");" in line:
                values = False
        result.append(line)
    return result


# COMPARISON
# Every port's setup and hold slack through the view against the block's own. A view of a
# gated level that is kinder than the block by more than the tolerance, or that leaves a
# checked port unchecked, fails the step. The other levels are listed alone.
def compare(args):
    header = f"{'level':<11} {'mode':<6} {'corner':<8} {'ports':<16} {'setup':>8}  {'worst port':<22} {'hold':>8}  worst port"
    lines = [f"View minus block: worst difference of port slack in ps, positive where the view is kinder; "
             f"tolerance {args.tolerance} ps", "", header]
    misses, listed = [], []
    for entry in args.entries:
        level, mode, corner, block, view = entry.split(",")
        groups = {}
        for (name, check), (direction, mine, other) in differences(block, view).items():
            difference = other - mine
            if difference > args.tolerance:
                (misses if level in args.gate else listed).append(
                    f"{level} {mode} {corner} {name} {check}: view {other:.1f}, block {mine:.1f} ps")
            key = port_group(name)
            groups.setdefault(key, {})
            if check not in groups[key] or difference > groups[key][check][0]:
                groups[key][check] = (difference, name)
        for key in sorted(groups):
            cells = []
            for check in ("setup", "hold"):
                difference, name = groups[key].get(check, (None, ""))
                cells.append(f"{'':>8}  {'':<22}" if difference is None else f"{difference:8.1f}  {name:<22}")
            lines.append(f"{level:<11} {mode:<6} {corner:<8} {key:<16} {cells[0]} {cells[1]}".rstrip())
    lines.append("")
    lines.append(f"Port checks kinder in the view than in the block, levels {' '.join(args.gate)}: {len(misses)}")
    lines += [f"  {miss}" for miss in misses[:50]]
    lines.append(f"Port checks kinder in the view than in the block, other levels (not gated): {len(listed)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    if misses:
        print("\n".join(f"  {miss}" for miss in misses[:10]), file=sys.stderr)
        fail(f"{len(misses)} port checks are kinder in the views than in the block, see {args.out}")


def margin_table(args):
    lines = ["Margins added to the views, in ps: the largest of each port group",
             "", f"{'view':<32} {'ports':<16} {'check':<6} {'margin':>7}  port"]
    for path in args.lists:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[1] == "none":
                lines.append(f"{words[0]:<32} none")
            else:
                lines.append(f"{words[0]:<32} {words[1]:<16} {words[2]:<6} {float(words[3]):7.1f}  {words[4]}")
    Path(args.out).write_text("\n".join(lines) + "\n")


# SLICE VIEWS AGAINST SIGN-OFF
# The slice's views rest on the flow's routed SPEF. Its worst slack there is set against the
# slack on sign-off's extraction, which the hand-off's own reports time.
def worst(path):
    text = Path(path).read_text()
    values = [float(re.search(rf"^{check}: worst slack (\S+) ps", text, re.M).group(1)) for check in ("Setup", "Hold")]
    return values


def basis(args):
    lines = ["Slice timed on the routed SPEF that its views rest on, against sign-off's extraction (worst slack, ps)",
             "", f"{'mode':<6} {'corner':<8} {'setup views':>12} {'sign-off':>9} {'hold views':>11} {'sign-off':>9}"]
    for entry in args.entries:
        mode, corner, routed, signoff = entry.split(",")
        mine, theirs = worst(routed), worst(signoff)
        lines.append(f"{mode:<6} {CORNER_CODES[corner]:<8} {mine[0]:12.1f} {theirs[0]:9.1f} {mine[1]:11.1f} {theirs[1]:9.1f}")
    Path(args.out).write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("wrapper")
for option in ("--netlist", "--cell", "--timed-sdc", "--ports", "--out-netlist", "--out-sdc"):
    command.add_argument(option, required=True)
command.set_defaults(run_command=wrapper)

command = commands.add_parser("margins")
for option in ("--block", "--view-ports"):
    command.add_argument(option, nargs="+", required=True)
for option in ("--liberty", "--view", "--out", "--list"):
    command.add_argument(option, required=True)
command.set_defaults(run_command=margins)

command = commands.add_parser("compare")
command.add_argument("--tolerance", type=float, required=True)
command.add_argument("--gate", nargs="+", required=True, metavar="LEVEL")
command.add_argument("--out", required=True)
command.add_argument("entries", nargs="+", metavar="LEVEL,MODE,CORNER,BLOCK_PORTS,VIEW_PORTS")
command.set_defaults(run_command=compare)

command = commands.add_parser("margin-table")
command.add_argument("--out", required=True)
command.add_argument("lists", nargs="+")
command.set_defaults(run_command=margin_table)

command = commands.add_parser("basis")
command.add_argument("--out", required=True)
command.add_argument("entries", nargs="+", metavar="MODE,CORNER,ROUTED_REPORT,SIGNOFF_REPORT")
command.set_defaults(run_command=basis)

arguments = parser.parse_args()
arguments.run_command(arguments)
