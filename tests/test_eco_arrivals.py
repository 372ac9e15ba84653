# ============================================================================
# test_eco_arrivals.py  New register clock arrivals on a small clock tree
# ============================================================================

import os
import subprocess
from pathlib import Path

from netlists import LVT, Netlist

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "eco" / "arrivals.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
FAR_BUFFERS = 8

BUILD_DATABASE = """
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(TEST_NETLIST)
link_design ddb_channel
initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.84 27.84} -site asap7sc7p5t
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
  $inst setLocation [expr {round((3.0 + 1.5 * ($index % 12)) * $units)}] [expr {round((3.0 + 1.08 * ($index / 12)) * $units)}]
  $inst setPlacementStatus PLACED
  incr index
}
write_db $::env(TEST_DATABASE)
"""

SDC = """create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]
"""

# The output net alone carries parasitics; the clock nets have none
SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "ddb_channel"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "0"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET q 0.5
*CONN
*P q O
*I u_out:Y O
*CAP
1 q 0.5
*END
"""


def tree_netlist():
    netlist = Netlist()
    netlist.port("input", "clk")
    netlist.port("input", "data")
    netlist.port("output", "q")

    # One leaf a buffer below the port, another eight buffers below
    netlist.cell("BUFx4" + LVT, "u_near_buffer", A="clk", Y=netlist.wire("leaf_near"))
    previous = "clk"
    for index in range(FAR_BUFFERS):
        following = netlist.wire(f"far{index}")
        netlist.cell("BUFx2" + LVT, f"u_far_buffer{index}", A=previous, Y=following)
        previous = following

    registers = [("u_solve/control[20]", "leaf_near"), ("u_solve/control[21]", "leaf_near"),
                 ("u_solve/far", previous)]
    for index, (name, leaf) in enumerate(registers):
        netlist.cell("DFFHQNx1" + LVT, name, CLK=leaf, D="data", QN=netlist.wire(f"stored{index}"))
    netlist.cell("BUFx2" + LVT, "u_out", A="stored2", Y="q")
    return netlist


def run_arrivals(tmp_path, pairs):
    netlist_file = tree_netlist().write(tmp_path / "netlist.v")
    database = tmp_path / "6_final.odb"
    (tmp_path / "clock.sdc").write_text(SDC)
    (tmp_path / "6_final.spef").write_text(SPEF)
    (tmp_path / "build_database.tcl").write_text(BUILD_DATABASE)
    (tmp_path / "reports").mkdir(exist_ok=True)
    if pairs is not None:
        (tmp_path / "reports" / "eco_registers.tsv").write_text("".join("\t".join(pair) + "\n" for pair in pairs))
    environment = dict(os.environ, FLOW_HOME=str(FLOW_HOME), TEST_NETLIST=str(netlist_file),
                       TEST_DATABASE=str(database), FLOW_BUILD=str(tmp_path),
                       SDC_FILES=str(tmp_path / "clock.sdc"), NUM_CORES="1")
    built = subprocess.run(["openroad", "-no_init", "-exit", str(tmp_path / "build_database.tcl")],
                           env=environment, capture_output=True, text=True, timeout=300)
    assert built.returncode == 0 and database.exists(), built.stdout + built.stderr
    result = subprocess.run(["openroad", "-no_init", "-exit", str(SCRIPT)], env=environment,
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_register_on_reference_leaf_passes(tmp_path):
    code, output = run_arrivals(tmp_path, [("u_solve/control[21]", "u_solve/control[20]", "leaf_near")])
    assert code == 0, output
    assert "ECO_ARRIVALS pass: 1 registers within 10 ps of their references" in output
    assert (tmp_path / "reports" / "eco_arrivals.rpt").exists()


def test_register_on_distant_leaf_fails(tmp_path):
    code, output = run_arrivals(tmp_path, [("u_solve/control[21]", "u_solve/control[20]", "leaf_near"),
                                           ("u_solve/far", "u_solve/control[20]", f"far{FAR_BUFFERS - 1}")])
    assert code == 1, output
    assert "ECO_ARRIVALS FAIL: u_solve/far arrives +" in output
    assert "at the slow corner" in output


def test_wrong_leaf_and_unknown_register_fail(tmp_path):
    code, output = run_arrivals(tmp_path, [("u_solve/control[21]", "u_solve/control[20]", "leaf_far"),
                                           ("u_solve/absent", "u_solve/control[20]", "leaf_near")])
    assert code == 1, output
    assert "u_solve/control[21] is clocked by leaf_near, not by the listed leaf leaf_far" in output
    assert "ECO_ARRIVALS FAIL: u_solve/absent is not in the database" in output


def test_missing_and_empty_lists_fail(tmp_path):
    code, output = run_arrivals(tmp_path, None)
    assert code == 1, output
    assert "ECO_ARRIVALS FAIL: no register list" in output
    code, output = run_arrivals(tmp_path, [])
    assert code == 1, output
    assert "lists no register" in output
