# ============================================================================
# test_scan_shift.py  Scan flush on a small netlist, whole and broken
# ============================================================================

import subprocess
import sys
from pathlib import Path

from netlists import LVT, Netlist

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "scan_shift.py"
CHAINS = 8


def chain_length(chain):
    return 2 + chain % 2


def scan_netlist(broken_chain=None):
    netlist = Netlist()
    for name in ("clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"):
        netlist.port("input", name)
    netlist.port("input", "scan_in", CHAINS)
    netlist.port("output", "scan_out", CHAINS)

    # SDFHx1 has only QN, so every stage inverts
    for chain in range(CHAINS):
        previous = f"scan_in[{chain}]"
        for step in range(chain_length(chain)):
            following = netlist.wire(f"chain{chain}_stage{step}")
            scan_input = "1'b0" if chain == broken_chain and step == 1 else previous
            netlist.cell("SDFHx1" + LVT, f"u_unit{chain}/register{step}",
                         CLK="clk", D="1'b0", SE="scan_en", SI=scan_input, QN=following)
            previous = following
        netlist.cell("BUFx2" + LVT, f"scan_out_buffer{chain}", A=previous, Y=f"scan_out[{chain}]")
    return netlist


def scan_report(path):
    rows = [f"{'chain':<6} {'length':<7} first last"]
    rows += [f"{chain:<6} {chain_length(chain):<7} u_unit{chain}/register0 u_unit{chain}/register{chain_length(chain) - 1}"
             for chain in range(CHAINS)]
    path.write_text("\n".join(rows) + "\nlockup_latches 0\n")
    return path


def run_shift(tmp_path, netlist):
    netlist_file = netlist.write(tmp_path / "netlist.v")
    report = scan_report(tmp_path / "scan.rpt")
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist_file), str(report), str(tmp_path / "run")],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_whole_chains_pass(tmp_path):
    code, output = run_shift(tmp_path, scan_netlist())
    assert code == 0, output
    assert f"SCAN_SHIFT {CHAINS} passed, 0 failed" in output


def test_broken_chain_fails(tmp_path):
    code, output = run_shift(tmp_path, scan_netlist(broken_chain=5))
    assert code == 1, output
    assert f"SCAN_SHIFT {CHAINS - 1} passed, 1 failed" in output
    assert any(line.startswith("5 ") and line.endswith("FAIL") for line in output.splitlines()), output


def test_report_missing_a_chain_fails(tmp_path):
    netlist_file = scan_netlist().write(tmp_path / "netlist.v")
    report = scan_report(tmp_path / "scan.rpt")
    report.write_text("\n".join(line for line in report.read_text().splitlines() if not line.startswith("3 ")))
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist_file), str(report), str(tmp_path / "run")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1
    assert "expected 0 to 7" in result.stderr
