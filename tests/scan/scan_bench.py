import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

PATTERN_BITS = 96
CLOCKS = ("clk", "ring_clk")
HELD_HIGH = ("scan_en", "test_mode")


def write_bench(args):
    table = json.loads(Path(args.chains).read_text())
    module = netlist.read([args.netlist])[table["top"]]
    chains = sorted(table["chains"], key=lambda chain: chain["index"])
    if not chains:
        raise SystemExit("scan_bench: no chains in the table")
    width = len(module.port_bits("scan_in"))
    cycles = max(chain["stitched"] for chain in chains) + PATTERN_BITS

    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        if port in CLOCKS or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            value = "'1" if port in HELD_HIGH else "'0"
            connections.append(f"    .{port}({value})")
        else:
            connections.append(f"    .{port}()")
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in module.ports:
            raise SystemExit(f"scan_bench: {table['top']} has no port {needed}")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int PATTERN_BITS = {PATTERN_BITS};
  localparam int PORT_BIT [CHAINS] = {array(chain['index'] for chain in chains)};
  localparam int STITCHED [CHAINS] = {array(chain['stitched'] for chain in chains)};
  localparam bit INVERTED [CHAINS] = {array(chain['inversions'] % 2 for chain in chains)};

  logic clk = 1'b0;
  logic ring_clk;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic captured [CHAINS][CYCLES + 1];

  assign ring_clk = clk;
  always #5 clk = ~clk;

  {table['top']} dut (
{(","+chr(10)).join(connections)}
  );

  // Bit of a non-periodic sequence, different on every chain
  function automatic logic pattern(int chain, int cycle);
    int unsigned hash;
    hash = (cycle + 1) * 32'h9E3779B1 ^ (chain + 7) * 32'h85EBCA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    return hash[17];
  endfunction

  initial begin
    int first_known [CHAINS];
    int errors;
    for (int chain = 0; chain < CHAINS; chain++) first_known[chain] = -1;

    // SHIFT
    // Bit n is presented before edge n + 1, and scan_out is sampled 1 ns after every edge.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[PORT_BIT[chain]] = pattern(chain, cycle - 1);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[PORT_BIT[chain]];
        if (first_known[chain] < 0 && !$isunknown(scan_out[PORT_BIT[chain]]))
          first_known[chain] = cycle;
      end
    end

    // LENGTH AND PATTERN
    // The length is the shortest delay at which every later bit matches the input, with the
    // inversion of the traced path.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int compared;
      measured = -1;
      for (int delay = 1; delay <= CYCLES - PATTERN_BITS && measured < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle <= CYCLES && match; cycle++)
          if (captured[chain][cycle] !== (pattern(chain, cycle - delay) ^ INVERTED[chain]))
            match = 1'b0;
        if (match)
          measured = delay;
      end
      compared = measured < 0 ? 0 : CYCLES - measured + 1;
      $display("chain %0d: length %0d, stitched %0d, first known bit after %0d edges, %0d bits compared",
               PORT_BIT[chain], measured, STITCHED[chain], first_known[chain], compared);
      if (measured != STITCHED[chain] || compared < PATTERN_BITS) begin
        errors++;
        $error("chain %0d: the pattern does not come out intact after %0d edges", PORT_BIT[chain], STITCHED[chain]);
      end
    end

    if (errors == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
"""
    Path(args.out).write_text(text)
    print(f"scan_bench: {len(chains)} chains, {cycles} cycles, bench in {args.out}")


def judge(args):
    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    table = json.loads(Path(args.chains).read_text())
    expected = len(table["chains"])
    lines = re.findall(r"^chain (\d+): length (-?\d+), stitched (\d+).*$", log, re.M)
    for line in re.findall(r"^chain \d+: length.*$", log, re.M):
        print(line)
    passed = re.search(rf"^SCAN PASS {expected} chains$", log, re.M)
    good = [line for line in lines if line[1] == line[2]]
    if not passed or len(lines) != expected or len(good) != expected:
        print(f"scan shift: FAIL ({len(good)} of {expected} chains intact; see {args.log})")
        raise SystemExit(1)
    print(f"scan shift: PASS, {expected} chains intact")


def main():
    parser = argparse.ArgumentParser(description="Scan shift bench from a chain table, and its verdict")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--netlist", required=True, help="netlist of the level's own module")
    bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    write_bench(args) if args.command == "bench" else judge(args)


if __name__ == "__main__":
    main()
