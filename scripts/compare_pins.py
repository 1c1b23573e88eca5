#!/usr/bin/env python3
"""Compare the outline and the pin shapes of two LEF abstracts of one macro."""
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        raise SystemExit(f"compare_pins: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"compare_pins: {path} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin] = sorted(shapes)
    if not pins:
        raise SystemExit(f"compare_pins: {path} has no pins")
    return name, (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    args = parser.parse_args()

    base_name, base_size, base_pins = read_abstract(args.base)
    name, size, pins = read_abstract(args.revised)
    faults = []
    if name != base_name:
        faults.append(f"macro {name} where the base has {base_name}")
    if size != base_size:
        faults.append(f"size {size} where the base has {base_size}")
    for pin in sorted(set(base_pins) | set(pins)):
        if pin not in pins:
            faults.append(f"pin {pin} missing")
        elif pin not in base_pins:
            faults.append(f"pin {pin} added")
        elif pins[pin] != base_pins[pin]:
            faults.append(f"pin {pin} shapes differ")
    for fault in faults[:20]:
        print(f"compare_pins: {fault}")
    if faults:
        print(f"compare_pins: FAIL, {len(faults)} differences")
        sys.exit(1)
    print(f"compare_pins: {name} {size[0]} x {size[1]} um, {len(pins)} pins with equal shapes")


if __name__ == "__main__":
    main()
