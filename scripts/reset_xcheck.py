#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  Four-state netlist run: control outputs known after reset
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist_bench  # noqa: E402

CONTROLS = ["img_ready", "ref_ready", "rec_valid", "hreadyout", "hresp"]

# The interface's minimum reset lengths: 15 ns for rst_n, 10 ns for hresetn
RESET_NS = 15.0
AFTER_CYCLES = 200
CLK_HALF_NS = 0.4445
HCLK_HALF_NS = 1.25


def bench(ports):
    # Idle but legal inputs; rec_ready high so the record FIFO can drain
    idle = {"rec_ready": "1'b1", "hready": "1'b1", "scan_en": "1'b0", "test_mode": "1'b0"}
    settings = []
    for direction, width, name in ports:
        if direction != "input" or name in ("clk", "hclk", "rst_n", "hresetn"):
            continue
        settings.append(f"    {name} = {idle.get(name, str(width) + chr(39) + 'd0')};")
    checks = "\n".join(
        f"      if ({name} !== 1'b0 && {name} !== 1'b1) begin\n"
        f"        unknown = unknown + 1;\n"
        f"        if (unknown <= 20) $display(\"UNKNOWN {name}=%b at %0.3f ns\", {name}, $realtime);\n"
        f"      end" for name in CONTROLS)
    return f"""`timescale 1ns/1ps
module reset_xcheck_tb;
{netlist_bench.declarations(ports)}
  integer cycle;
  integer unknown;

{netlist_bench.instance(ports)}

  initial begin
    clk = 1'b0;
    forever #{CLK_HALF_NS} clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #{HCLK_HALF_NS} hclk = ~hclk;
  end

  // Both resets from time zero for the minimum length, then released
  initial begin
    unknown = 0;
{chr(10).join(settings)}
    rst_n = 1'b0;
    hresetn = 1'b0;
    #{RESET_NS};
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    for (cycle = 0; cycle < {AFTER_CYCLES}; cycle = cycle + 1) begin
      @(negedge clk);
{checks}
    end
    $display("XCHECK samples %0d unknown %0d", {AFTER_CYCLES}, unknown);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    ports = netlist_bench.top_ports(arguments.netlist)
    names = {name for _, _, name in ports}
    missing = [name for name in CONTROLS if name not in names]
    if missing:
        sys.exit(f"netlist has no port {', '.join(missing)}")

    bench_file = folder / "reset_xcheck_tb.v"
    bench_file.write_text(bench(ports))
    models = netlist_bench.write_models(arguments.netlist, folder)
    output = netlist_bench.run_icarus(folder, [models, netlist_bench.SRAM_MODEL, arguments.netlist, bench_file],
                                      "reset_xcheck_tb", arguments.timeout)
    print(output, end="")

    summary = [line for line in output.splitlines() if line.startswith("XCHECK")]
    if len(summary) != 1:
        sys.exit("RESET_XCHECK FAIL: the run ended without its summary")
    unknown = int(summary[0].split()[-1])
    print(f"RESET_XCHECK {'pass' if unknown == 0 else 'FAIL'}: {unknown} unknown control samples")
    sys.exit(1 if unknown else 0)


if __name__ == "__main__":
    main()
