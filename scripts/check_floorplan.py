#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import pending

UTILIZATION = 0.53          # slice, at RTL freeze
UTILIZATION_TOLERANCE = 0.03
CHANNEL_MAX = 12.0          # um between neighbouring slices
FLUSH_TOLERANCE = 0.3       # um, under one row

# Pin sides by level. The first pattern that matches a pin decides.
PIN_SIDES = {
    "slice": [("desc_*", "N"), ("*", "E")],
    "top": [("desc*", "N"), ("clk", "N"), ("rst_n", "N"), ("axi_*", "S"), ("export_*", "S"),
            ("scan_en", "W"), ("scan_in[23]", "W"), ("scan_out[23]", "W"), ("scan_*", "S"),
            ("ring_out_*", "E"), ("*", "W")],
}
TOP_LAYER = {"slice": "M5", "top": "M7"}
MACRO_ORIENTS = {"slice": {"N", "FN"}, "top": {"N", "FN"}}
SLICE_ORIENTS = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"}

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
UNCHAINED = ["*_reset_sync.stage*", "*_sync.meta*"]   # reset synchronizers and first stages
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# READERS
def read_config(path):
    settings = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        match = re.match(r"^(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "+=":
            settings[name] = (settings.get(name, "") + " " + value).strip()
        elif operator != "?=" or name not in settings:
            settings[name] = value.strip()
    return settings


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2 and words[1] not in layers:
                layers.append(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters, layers


def statements(text, section):
    body = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [part.split() for part in re.split(r";\s*(?=-|\Z)", body.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units, site))
    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = {"master": master, "place": place}
    pins = {}
    for words in statements(text, "PINS"):
        pin = {"layer": None, "place": None, "direction": None, "supply": "POWER" in words or "GROUND" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        pins[words[1]] = pin
    nets = {}
    for words in statements(text, "NETS"):
        nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers, "units": units}


# CHECKS
def side_of(point, die, tolerance=0.5):
    x, y = point
    if abs(y - die[3]) <= tolerance:
        return "N"
    if abs(y - die[1]) <= tolerance:
        return "S"
    if abs(x - die[2]) <= tolerance:
        return "E"
    if abs(x - die[0]) <= tolerance:
        return "W"
    return "inside"


def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(design, masters, layers, settings, level, faults):
    components = design["components"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] for row in design["rows"]), max(row[1] for row in design["rows"]))
    row_height = min(row[1] for row in design["rows"][1:] if row[1] > core[1]) - core[1]
    core = core[:3] + (core[3] + row_height,)
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        faults.append("masters without a LEF: %s" % " ".join(unknown[:5]))
        return

    # UTILIZATION
    macros = {name: component for name, component in components.items() if masters[component["master"]]["block"]}
    used = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
               for component in components.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    print("core %.2f x %.2f um, %d cells, %d macros, utilization %.1f%%" % (
        core[2] - core[0], core[3] - core[1], len(components) - len(macros), len(macros), 100 * utilization))
    if level == "slice":
        met = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
        outcome = pending.verdict("slice_utilization", met, pending.own_rows())
        if outcome == "FAIL":
            faults.append("utilization %.1f%% is outside %.0f%% +/- %.0f points" % (
                100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
        elif outcome == "STALE":
            faults.append("utilization %.1f%% meets its target, so slice_utilization must leave "
                          "signoff/pending" % (100 * utilization))
        elif outcome == "OPEN":
            print("OPEN utilization %.1f%% against %.0f%% +/- %.0f points, listed in signoff/pending" % (
                100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))

    # MACROS
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    for name, macro in sorted(macros.items()):
        if macro["place"] is None:
            faults.append("macro %s is not placed" % name)
            continue
        box = box_of(macro, masters)
        orient = macro["place"][2]
        if level == "top" and name in SLICE_ORIENTS:
            if orient != SLICE_ORIENTS[name]:
                faults.append("slice %s has orientation %s, not %s" % (name, orient, SLICE_ORIENTS[name]))
        elif orient not in MACRO_ORIENTS[level]:
            faults.append("macro %s has orientation %s" % (name, orient))
        if level == "slice" and abs(box[1] - core[1]) > FLUSH_TOLERANCE:
            faults.append("macro %s is %.2f um above the south edge of the core" % (name, box[1] - core[1]))
        keep_out = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
        intruders = [cell for cell, component in components.items()
                     if cell not in macros and component["place"] and overlap(box_of(component, masters), keep_out)]
        if intruders:
            faults.append("%d cells within the %s um keep-out of %s, e.g. %s" % (
                len(intruders), " x ".join(map(str, halo)), name, intruders[0]))

    # SLICES IN THE STRIP
    if level == "top":
        slices = sorted((box_of(components[name], masters), name) for name in SLICE_ORIENTS if name in components)
        if [name for _, name in slices] != sorted(SLICE_ORIENTS):
            faults.append("slices missing or out of order west to east: %s" % [name for _, name in slices])
        for (west, west_name), (east, east_name) in zip(slices, slices[1:]):
            gap = east[0] - west[2]
            if (west_name, east_name) in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")) and gap > CHANNEL_MAX:
                faults.append("channel of %.2f um between %s and %s" % (gap, west_name, east_name))

    # PINS
    misplaced = []
    for pin, value in sorted(design["pins"].items()):
        if value["supply"]:
            continue
        if value["place"] is None:
            misplaced.append("%s unplaced" % pin)
            continue
        wanted = next(side for pattern, side in PIN_SIDES[level] if pin == pattern or fnmatch.fnmatchcase(pin, pattern))
        found = side_of(value["place"], design["die"])
        if found != wanted:
            misplaced.append("%s on %s, not %s" % (pin, found, wanted))
        if value["layer"] and layers.index(value["layer"]) > layers.index(TOP_LAYER[level]):
            misplaced.append("%s on %s, above %s" % (pin, value["layer"], TOP_LAYER[level]))
    if misplaced:
        faults.append("%d pins misplaced: %s" % (len(misplaced), ", ".join(misplaced[:6])))
    if level == "slice":
        xs = [value["place"][0] for pin, value in design["pins"].items() if pin.startswith("desc_") and value["place"]]
        middle = (design["die"][0] + design["die"][2]) / 2
        width = design["die"][2] - design["die"][0]
        if xs and abs((min(xs) + max(xs)) / 2 - middle) > 0.1 * width:
            faults.append("descriptor pins are centred at x = %.1f um, not near the middle %.1f" % ((min(xs) + max(xs)) / 2, middle))
    if level == "top":
        for port in range(4):
            xs = [value["place"][0] for pin, value in design["pins"].items() if pin.startswith("desc%d_" % port)]
            if not xs or "u_slice%d" % port not in components:
                faults.append("descriptor pins of port %d or slice %d missing" % (port, port))
                continue
            box = box_of(components["u_slice%d" % port], masters)
            if min(xs) < box[0] or max(xs) > box[2]:
                faults.append("descriptor pins of port %d leave the span of slice %d" % (port, port))

    # ROUTING LAYERS
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER[level]:
        faults.append("MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER[level]))
    if level == "slice":
        high = sorted(layer for layer in design["supply_layers"]
                      if layer in layers and layers.index(layer) > layers.index(TOP_LAYER[level]))
        if high:
            faults.append("supply straps on %s, above %s" % (" ".join(high), TOP_LAYER[level]))

    # SCAN
    check_scan(design, masters, level, faults)


def check_scan(design, masters, level, faults):
    components = design["components"]
    flops = {name for name, component in components.items() if FLOP.match(component["master"])}
    unchained = {name for name in flops
                 if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in UNCHAINED)}
    flops -= unchained
    plain = sorted(name for name in flops if not SCAN_FLOP.match(components[name]["master"]))
    if plain:
        faults.append("%d flops are not scan flops, e.g. %s (%s)" % (len(plain), plain[0], components[plain[0]]["master"]))
    driver = {}
    for net, ends in design["nets"].items():
        for owner, pin in ends:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif owner in components and masters[components[owner]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (owner, pin)
    net_of = {}
    for net, ends in design["nets"].items():
        for owner, pin in ends:
            net_of[(owner, pin)] = net

    def source(owner, pin):
        for _ in range(64):
            net = net_of.get((owner, pin))
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN" or not PASS_THROUGH.match(components[owner]["master"]):
                return owner, pin
            inputs = [name for name, direction in masters[components[owner]["master"]]["pins"].items() if direction == "INPUT"]
            pin = inputs[0]
        return None

    heads = 0
    broken = []
    unenabled = []
    for name in sorted(flops - set(plain)):
        start = source(name, "SI")
        if start is not None and start[0] == "PIN" and start[1].startswith("scan_in"):
            heads += 1
        elif start is None or start[0] not in flops:
            broken.append(name)
        enable = source(name, "SE")
        if enable is None or enable != ("PIN", "scan_en"):
            unenabled.append(name)
    if broken:
        faults.append("%d scan flops are on no chain, e.g. %s" % (len(broken), broken[0]))
    if unenabled:
        faults.append("%d scan flops are not enabled by scan_en, e.g. %s" % (len(unenabled), unenabled[0]))
    chains = len([pin for pin in design["pins"] if pin.startswith("scan_in")])
    for pin in sorted(design["pins"]):
        if not pin.startswith("scan_out"):
            continue
        tail = source("PIN", pin)
        if tail is not None and tail[0] in components and masters[components[tail[0]]["master"]]["block"]:
            continue
        if tail is None or tail[0] not in flops:
            faults.append("%s is not driven by a scan flop" % pin)
    expected = 4 if level == "slice" else 8
    if flops and heads != expected:
        faults.append("%d chains start at a scan input, not %d" % (heads, expected))
    print("%d flops, %d scan flops, %d chains, %d scan inputs" % (len(flops), len(flops) - len(plain), heads, chains))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    masters, layers = read_lefs(arguments.lef)
    faults = []
    check(read_def(arguments.def_file), masters, layers, read_config(arguments.config), arguments.level, faults)
    for fault in faults:
        print("FAULT", fault)
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
