# ============================================================================
# test_slvt_share.py  SLVT share on netlists below and above the limit
# ============================================================================

import subprocess
import sys
from pathlib import Path

from netlists import LVT, SLVT, Netlist

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "slvt_share.py"


def mixed_netlist(lvt_cells, slvt_cells):
    netlist = Netlist()
    netlist.port("input", "a")
    netlist.port("output", "y")
    previous = "a"
    for index in range(lvt_cells + slvt_cells):
        flavour = SLVT if index < slvt_cells else LVT
        following = netlist.wire(f"n{index}")
        netlist.cell("INVx1" + flavour, f"u_inverter{index}", A=previous, Y=following)
        previous = following
    netlist.cell("BUFx2" + LVT, "u_port", A=previous, Y="y")

    # Taps and fill carry no logic and must not count
    for index in range(20):
        netlist.cell("TAPCELL_ASAP7_75t_SL", f"u_tap{index}")
    return netlist


def run_share(tmp_path, netlist):
    netlist_file = netlist.write(tmp_path / "netlist.v")
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist_file)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_share_at_limit_passes(tmp_path):
    code, output = run_share(tmp_path, mixed_netlist(lvt_cells=29, slvt_cells=10))
    assert code == 0, output
    assert "SLVT_SHARE pass: 25.0% of 40 cells (limit 25%)" in output


def test_share_over_limit_fails(tmp_path):
    code, output = run_share(tmp_path, mixed_netlist(lvt_cells=28, slvt_cells=11))
    assert code == 1, output
    assert "SLVT_SHARE FAIL: 27.5% of 40 cells (limit 25%)" in output


def test_netlist_without_cells_fails(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module ddb_channel (a);\n  input a;\nendmodule\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(empty)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "SLVT_SHARE FAIL: no standard cells" in result.stderr
