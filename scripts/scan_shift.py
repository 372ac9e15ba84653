#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Flush a pattern through every scan chain of the netlist
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_bench  # noqa: E402

CHAINS = 8
TAIL = 256
PERIOD_NS = 5.0


def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"^(\d+)\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def bench(ports, cycles):
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1"}
    settings = []
    for direction, width, name in ports:
        if direction != "input" or name in ("clk", "hclk", "scan_in"):
            continue
        settings.append(f"    {name} = {held.get(name, str(width) + chr(39) + 'd0')};")
    half = PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{netlist_bench.declarations(ports)}
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

{netlist_bench.instance(ports)}

  // Both clocks in phase at the shift period
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #{half} clk = 1'b1;
      hclk = 1'b1;
      #{half} clk = 1'b0;
      hclk = 1'b0;
    end
  end

  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("scan_out.trace", "w");
{chr(10).join(settings)}
    scan_in = {CHAINS}'d0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("scan_report")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    lengths = chain_lengths(arguments.scan_report)
    cycles = max(lengths.values()) + TAIL
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)

    # Pattern bits enter at the falling edge, one row per shift cycle
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    (folder / "pattern.mem").write_text(
        "".join("".join(str(row[chain]) for chain in reversed(range(CHAINS))) + "\n" for row in pattern))

    ports = netlist_bench.top_ports(arguments.netlist)
    bench_file = folder / "scan_shift_tb.v"
    bench_file.write_text(bench(ports, cycles))
    models = netlist_bench.write_models(arguments.netlist, folder)
    netlist_bench.run_icarus(folder, [models, netlist_bench.SRAM_MODEL, arguments.netlist, bench_file],
                             "scan_shift_tb", arguments.timeout)

    rows = (folder / "scan_out.trace").read_text().split()
    if len(rows) != cycles:
        sys.exit(f"trace has {len(rows)} rows, expected {cycles}")

    # The sample after pattern row k has seen k + 1 rising edges, so a chain
    # of n registers shows row k + 1 - n. Every SDFH stores its input
    # inverted at QN, so a chain of odd length inverts.
    failures = 0
    print(f"{'chain':<6} {'length':>7} {'latency':>8} {'inverted':>9} {'checked':>8}  result")
    for chain in range(CHAINS):
        length = lengths[chain]
        inverted = length % 2
        outputs = [row[CHAINS - 1 - chain] for row in rows]
        latency = None
        for delay in range(1, cycles - TAIL + 2):
            if all(outputs[k] in "01" and int(outputs[k]) == pattern[k + 1 - delay][chain] ^ inverted
                   for k in range(delay - 1, cycles)):
                latency = delay
                break
        checked = cycles - latency + 1 if latency is not None else 0
        passed = latency == length and checked >= TAIL
        failures += 0 if passed else 1
        shown = "none" if latency is None else str(latency)
        print(f"{chain:<6} {length:>7} {shown:>8} {inverted:>9} {checked:>8}  {'pass' if passed else 'FAIL'}")

    print(f"SCAN_SHIFT {CHAINS - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
