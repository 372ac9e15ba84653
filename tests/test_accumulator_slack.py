# ============================================================================
# test_accumulator_slack.py  Loop report on a small placed database
# ============================================================================

import os
import subprocess
from pathlib import Path

from netlists import LVT, Netlist

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "accumulator_slack.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LANES = 4
WIDTH = 32

# Placement of the netlist's cells on a grid, then the database
BUILD_DATABASE = """
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(TEST_NETLIST)
link_design ddb_channel
initialize_floorplan -die_area {0 0 60 60} -core_area {2.16 2.16 57.84 57.84} -site asap7sc7p5t
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
  set x [expr {round((3.0 + 1.5 * ($index % 32)) * $units)}]
  set y [expr {round((3.0 + 1.08 * ($index / 32)) * $units)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
write_db $::env(TEST_DATABASE)
"""

SDC = "create_clock -name clk -period 889 [get_ports clk]\n"


def loop_netlist(missing=None, open_loop=None):
    netlist = Netlist()
    netlist.port("input", "clk")
    netlist.port("output", "flag")

    # Each sum bit toggles through an inverter: a register-to-itself path
    outputs = []
    for lane in range(LANES):
        for loop in ("sum1", "sum2"):
            if (lane, loop) == missing:
                continue
            for bit in range(WIDTH):
                stem = f"g_lane_{lane}_{loop}_{bit}"
                stored_n = netlist.wire(f"{stem}_n")
                next_state = netlist.wire(f"{stem}_next")
                source = "1'b0" if (lane, loop) == open_loop else stored_n
                netlist.cell("INVx1" + LVT, f"g_lane[{lane}].u_lane/{loop}_feedback[{bit}]", A=source, Y=next_state)
                netlist.cell("DFFHQNx1" + LVT, f"g_lane[{lane}].u_lane/{loop}[{bit}]$_DFF_P_",
                             CLK="clk", D=next_state, QN=stored_n)
                outputs.append(stored_n)
    netlist.cell("BUFx2" + LVT, "u_flag", A=outputs[0], Y="flag")
    return netlist


def run_report(tmp_path, netlist):
    netlist_file = netlist.write(tmp_path / "netlist.v")
    database = tmp_path / "loops.odb"
    sdc = tmp_path / "clock.sdc"
    sdc.write_text(SDC)
    builder = tmp_path / "build_database.tcl"
    builder.write_text(BUILD_DATABASE)
    environment = dict(os.environ, FLOW_HOME=str(FLOW_HOME), TEST_NETLIST=str(netlist_file),
                       TEST_DATABASE=str(database), FLOW_BUILD=str(tmp_path), SDC_FILES=str(sdc),
                       NUM_CORES="1", ACCUMULATOR_DB=str(database))
    built = subprocess.run(["openroad", "-no_init", "-exit", str(builder)], env=environment,
                           capture_output=True, text=True, timeout=300)
    assert built.returncode == 0 and database.exists(), built.stdout + built.stderr
    result = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], env=environment,
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_all_loops_reported(tmp_path):
    code, output = run_report(tmp_path, loop_netlist())
    assert code == 0, output
    assert "ACCUMULATOR worst_slack_ps" in output
    assert output.count("g_lane[") >= 2 * LANES


def test_missing_and_open_loops_fail(tmp_path):
    code, output = run_report(tmp_path, loop_netlist(missing=(3, "sum2"), open_loop=(1, "sum1")))
    assert code == 1, output
    assert "ACCUMULATOR FAIL: no registers match g_lane[3].u_lane/sum2[*]" in output
    assert "ACCUMULATOR FAIL: no timed path from g_lane[1].u_lane/sum1 back to itself" in output
    assert "ACCUMULATOR FAIL: 2 of 8 loops without a path" in output
