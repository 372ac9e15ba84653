# ============================================================================
# test_reset_xcheck.py  Four-state reset run on a small netlist
# ============================================================================

import subprocess
import sys
from pathlib import Path

from netlists import LVT, Netlist

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "reset_xcheck.py"

# Control outputs and the clock of the register behind each
CONTROLS = {"img_ready": "clk", "ref_ready": "clk", "rec_valid": "clk", "hreadyout": "hclk", "hresp": "hclk"}


def control_netlist(unreset=None):
    netlist = Netlist()
    for name in ("clk", "hclk", "rst_n", "hresetn", "img_valid", "rec_ready", "hready", "scan_en", "test_mode"):
        netlist.port("input", name)
    for name in CONTROLS:
        netlist.port("output", name)

    # Each output is a register that holds its value, cleared while its
    # reset is low: D = reset_n & Q, with Q = ~QN.
    for name, clock in CONTROLS.items():
        reset_n = "rst_n" if clock == "clk" else "hresetn"
        stored_n = netlist.wire(f"{name}_stored_n")
        held = netlist.wire(f"{name}_held")
        next_state = netlist.wire(f"{name}_next")
        netlist.cell("INVx1" + LVT, f"u_{name}_hold", A=stored_n, Y=held)
        if name == unreset:
            netlist.cell("BUFx2" + LVT, f"u_{name}_load", A=held, Y=next_state)
        else:
            netlist.cell("AND2x2" + LVT, f"u_{name}_load", A=reset_n, B=held, Y=next_state)
        netlist.cell("DFFHQNx1" + LVT, f"u_{name}_register", CLK=clock, D=next_state, QN=stored_n)
        netlist.cell("BUFx2" + LVT, f"u_{name}_port", A=held, Y=name)
    return netlist


def run_xcheck(tmp_path, netlist):
    netlist_file = netlist.write(tmp_path / "netlist.v")
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist_file), str(tmp_path / "run")],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_reset_controls_pass(tmp_path):
    code, output = run_xcheck(tmp_path, control_netlist())
    assert code == 0, output
    assert "RESET_XCHECK pass: 0 unknown control samples" in output


def test_unreset_control_register_fails(tmp_path):
    code, output = run_xcheck(tmp_path, control_netlist(unreset="rec_valid"))
    assert code == 1, output
    assert "RESET_XCHECK FAIL: 200 unknown control samples" in output
    assert "UNKNOWN rec_valid=x" in output


def test_missing_control_port_fails(tmp_path):
    netlist = control_netlist()
    netlist.ports = [port for port in netlist.ports if port[1] != "hresp"]
    netlist.cells = [cell for cell in netlist.cells if cell[2].get("Y") != "hresp"]
    code, output = run_xcheck(tmp_path, netlist)
    assert code == 1, output
    assert "netlist has no port hresp" in output
