import argparse
import json
import re
import sys
from collections import Counter, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUFx|HB\dxp|INVx|INVxp|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF")
STITCH_LINE = re.compile(r"scan_stitch: scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {name: netlist.Connectivity(module) for name, module in modules.items()}
        self.outputs = {}
        self.index = {}
        for name, module in modules.items():
            connectivity = self.connectivity[name]
            self.outputs[name] = {connectivity.root(bit): bit
                                  for port in module.order if module.ports[port][0] == "output"
                                  for bit in module.port_bits(port)}

    def sinks(self, module_name, net):
        """Chain sinks behind a net, through buffers and inverters: (kind, detail, inversions)."""
        connectivity = self.connectivity[module_name]
        found = []
        queue = deque([(connectivity.root(net), 0)])
        seen = set()
        while queue:
            net, inversions = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs[module_name] and self.outputs[module_name][net].startswith("scan_out["):
                found.append(("port", self.outputs[module_name][net], inversions))
            for cell, instance, pin, index, width in connectivity.loads[net]:
                if cell in self.modules and pin == "scan_in":
                    found.append(("block", (cell, instance, index, width), inversions))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    output = self._pin_net(module_name, instance, "Y")
                    if output is not None:
                        queue.append((connectivity.root(output), inversions + bool(INVERTER.match(cell))))
        return found

    def _pin_net(self, module_name, instance_name, pin):
        nets = self.instance(module_name, instance_name)[2].get(pin)
        return nets[0] if nets else None

    def instance(self, module_name, instance_name):
        if module_name not in self.index:
            self.index[module_name] = {entry[1]: entry for entry in self.modules[module_name].instances}
        return self.index[module_name][instance_name]

    def trace(self, module_name, port_bit):
        """Follow one chain from an input bit to the scan_out bit it reaches."""
        flops = 0
        inversions = 0
        segments = []
        net = port_bit
        for _ in range(100000):
            found = self.sinks(module_name, net)
            if len(found) != 1:
                raise ChainError(f"{module_name}: after {flops} flops from {port_bit}, "
                                 f"{len(found)} chain sinks ({[item[1] for item in found][:4]})")
            kind, detail, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                return {"from": port_bit, "to": detail, "flops": flops, "inversions": inversions,
                        "segments": segments}
            if kind == "flop":
                cell, instance, pins = self.instance(module_name, detail)
                flops += 1
                inversions += 1  # SDFH drives QN only
                net = pins["QN"][0]
                continue
            cell, instance, index, width = detail
            inner_bit = f"scan_in[{width - 1 - index}]"
            inner = self.trace(cell, inner_bit)
            segments.append({"instance": instance, "from": inner_bit, "to": inner["to"],
                             "flops": inner["flops"]})
            flops += inner["flops"]
            inversions += inner["inversions"]
            out_index = int(re.search(r"\[(\d+)\]", inner["to"]).group(1))
            out_nets = self.instance(module_name, instance)[2]["scan_out"]
            net = out_nets[len(out_nets) - 1 - out_index]
        raise ChainError(f"{module_name}: chain from {port_bit} does not end")


def stitch_counts(log):
    counts = {}
    for line in Path(log).read_text().splitlines():
        match = STITCH_LINE.search(line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not counts:
        raise ChainError(f"no chain lines in the stitch log {log}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist against the stitch log")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then linked blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitch-log", nargs="+", required=True, help="MODULE=LOG for each level")
    parser.add_argument("--out", required=True, help="chain table (JSON)")
    args = parser.parse_args()

    modules = netlist.read(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"scan_chains: no module {args.top}")
    logs = dict(item.split("=", 1) for item in args.stitch_log)
    stitched = {module: stitch_counts(log) for module, log in logs.items()}
    tracer = Tracer(modules)

    faults = []
    chains = []
    top = modules[args.top]
    for bit in reversed(top.port_bits("scan_in")):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        try:
            chain = tracer.trace(args.top, bit)
        except ChainError as error:
            faults.append(str(error))
            continue
        # Expected length: the stitch's own count for each level that the chain passes
        expected = 0
        own = chain["flops"] - sum(segment["flops"] for segment in chain["segments"])
        stitch_own = stitched.get(args.top, {}).get(index)
        if stitch_own is not None:
            if stitch_own[0] != index or f"scan_out[{index}]" != chain["to"]:
                faults.append(f"{bit}: stitched to scan_out[{stitch_own[0]}], traced to {chain['to']}")
            if own != stitch_own[1]:
                faults.append(f"{bit}: {own} flops of {args.top} traced, {stitch_own[1]} stitched")
            expected += stitch_own[1]
        elif own:
            faults.append(f"{bit}: {own} flops of {args.top} on a chain that its stitch did not make")
        for segment in chain["segments"]:
            cell = tracer.instance(args.top, segment["instance"])[0]
            inner_index = int(re.search(r"\[(\d+)\]", segment["from"]).group(1))
            if cell not in stitched or inner_index not in stitched[cell]:
                faults.append(f"{bit}: no stitch count for {cell} {segment['from']}")
                continue
            expected += stitched[cell][inner_index][1]
        chain["index"] = index
        chain["stitched"] = expected
        if chain["flops"] != expected:
            faults.append(f"{bit}: {chain['flops']} flops traced, {expected} stitched")
        chains.append(chain)
        path = " ".join(f"{segment['instance']}.{segment['from']}" for segment in chain["segments"])
        print(f"chain {index:2d}: {chain['flops']} flops traced, {expected} stitched, "
              f"{chain['inversions']} inversions, to {chain['to']} {path}".rstrip())

    # Every scan flop of each level sits on one chain
    traced = Counter()
    for chain in chains:
        traced[args.top] += chain["flops"] - sum(segment["flops"] for segment in chain["segments"])
        for segment in chain["segments"]:
            traced[tracer.instance(args.top, segment["instance"])[0]] += segment["flops"]
    blocks = Counter(cell for cell, _, _ in top.instances if cell in modules)
    for name, module in modules.items():
        if name != args.top and name not in blocks:
            continue
        flops = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
        copies = blocks.get(name, 1)
        if traced[name] != flops * copies:
            faults.append(f"{name}: {flops * copies - traced[name]} of {flops * copies} scan flops on no chain")
        else:
            print(f"{name}: every one of {flops} scan flops is on a chain" + (f", in {copies} copies" if copies > 1 else ""))

    Path(args.out).write_text(json.dumps({"top": args.top, "chains": chains}, indent=1))
    for fault in faults:
        print(f"FAULT {fault}")
    if faults or not chains:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
