# ============================================================================
# test_hold_cells.py  Hold delay cells sorted by the path they mend
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "hold_cells.py"

LVT = "_ASAP7_75t_L"


def dump(lines):
    return "\n".join("\t".join(fields) for fields in lines) + "\n"


def small_design():
    return [
        ["port", "ref_data[0]", "INPUT", "ref_data_0"],
        ["port", "clk", "INPUT", "clk"],
        ["cell", "u_gate_a", "ICGx1" + LVT, "ICLK=clk", "OGCLK=clock_a"],
        ["cell", "u_gate_b", "ICGx1" + LVT, "ICLK=clk", "OGCLK=clock_b"],
        ["cell", "u_leaf_a", "BUFx12" + LVT, "IA=clock_a", "OY=leaf_a"],
        ["cell", "u_leaf_b", "BUFx12" + LVT, "IA=clock_b", "OY=leaf_b"],
        ["cell", "u_capture", "SDFHx1" + LVT, "ICLK=leaf_a", "ID=captured", "OQN=capture_q", "ISI=scan_first"],
        ["cell", "u_first", "SDFHx1" + LVT, "ICLK=leaf_a", "ID=data_a", "OQN=first_q", "ISI=capture_q"],
        ["cell", "u_second", "SDFHx1" + LVT, "ICLK=leaf_b", "ID=data_b", "OQN=second_q", "ISI=scan_hop"],
        ["cell", "u_logic", "INVx1" + LVT, "IA=first_q", "OY=logic_out"],
        ["cell", "hold1", "HB4xp67" + LVT, "IA=ref_data_0", "OY=captured"],
        ["cell", "hold2", "HB4xp67" + LVT, "IA=first_q", "OY=scan_hop"],
        ["cell", "hold3", "HB4xp67" + LVT, "IA=logic_out", "OY=data_b"],
        ["clock", "u_capture", "leaf_a", "u_gate_a"],
        ["clock", "u_first", "leaf_a", "u_gate_a"],
        ["clock", "u_second", "leaf_b", "u_gate_b"],
    ]


def run(tmp_path, final_lines, earlier_lines=None):
    final = tmp_path / "final.txt"
    final.write_text(dump(final_lines))
    command = [sys.executable, str(SCRIPT), str(final)]
    if earlier_lines is not None:
        earlier = tmp_path / "earlier.txt"
        earlier.write_text(dump(earlier_lines))
        command += ["--earlier", f"clock tree={earlier}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, name):
    for line in output.splitlines():
        if line.startswith(name):
            return [int(value) for value in line[len(name):].split()]
    raise AssertionError(f"no row {name}")


def test_classes_and_stages(tmp_path):
    design = small_design()
    earlier = [line for line in design if line[1] != "hold3"]
    code, output = run(tmp_path, design, earlier)
    assert code == 0, output
    assert row(output, "input port") == [1, 0, 1]
    assert row(output, "scan hop, other gate") == [1, 0, 1]
    assert row(output, "register, other gate") == [0, 1, 1]
    assert row(output, "all") == [2, 1, 3]


def test_unparsed_line_fails(tmp_path):
    design = small_design() + [["net", "stray"]]
    code, output = run(tmp_path, design)
    assert code != 0
    assert "unparsed" in output
