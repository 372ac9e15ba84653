# ============================================================================
# test_check_pins.py  Pin check on views made from the release table
# ============================================================================

import subprocess
import sys
from collections import defaultdict
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "pin_table.py"
TABLE = ROOT / "constraints" / "ddb_channel.pins.txt"

sys.path.insert(0, str(SCRIPT.parent))
from pin_table import plain, read_table  # noqa: E402


# ----------------------------------------------------------------------------
# Views written back from the table
# ----------------------------------------------------------------------------

def abstract(table, moved=None, shift_um=0.216):
    width, height = table["outline"][0]
    shapes = defaultdict(list)
    for port, direction, use, layer, _edge, _position, x0, y0, x1, y1 in table["pin"]:
        box = [float(x0), float(y0), float(x1), float(y1)]
        if port == moved:
            box[1] += shift_um
            box[3] += shift_um
        shapes[port].append((direction, use, layer, box))

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO ddb_channel", "  FOREIGN ddb_channel 0 0 ;",
             "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;"]
    for port, entries in shapes.items():
        direction, use = entries[0][:2]
        lines += [f"  PIN {port}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for _direction, _use, layer, box in entries:
            lines += [f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;"]
        lines += ["    END", f"  END {port}"]
    lines += ["  OBS", "    LAYER M1 ;", f"      RECT  0 0 {width} {height} ;", "  END",
              "END ddb_channel", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def constraints(table, mode, changed=None):
    lines = ["current_design ddb_channel",
             "create_clock -name clk -period 889.0000 [get_ports {clk}]"]
    for port, row_mode, delay, clock, maximum, minimum in table["budget"]:
        if row_mode != mode:
            continue
        if (port, mode) == changed:
            maximum = str(float(maximum) + 4.0)
        for limit, value in (("min", minimum), ("max", maximum)):
            lines.append(f"set_{delay}_delay {float(value):.4f} -clock [get_clocks {{{clock}}}] -{limit} -add_delay "
                         f"-reference_pin [get_pins {{u_regs/stage[0]$_DFF_P_/CLK}}] [get_ports {{{port}}}]")
    lines.append("set_load -pin_load 4.0000 [get_ports {img_ready}]")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, lef_text, func_text, shift_text):
    views = {"lef": "ddb_channel.lef", "func-sdc": "ddb_channel.func.sdc", "shift-sdc": "ddb_channel.shift.sdc"}
    command = [sys.executable, str(SCRIPT), "check", "--table", str(TABLE)]
    for option, text in zip(views, (lef_text, func_text, shift_text)):
        path = tmp_path / views[option]
        if text is not None:
            path.write_text(text)
        command += [f"--{option}", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_release_table_passes_against_itself(tmp_path):
    table = read_table(TABLE)
    code, output = run_check(tmp_path, abstract(table), constraints(table, "func"), constraints(table, "shift"))
    assert code == 0, output
    assert "CHECK_PINS pass" in output


def test_moved_pin_fails(tmp_path):
    table = read_table(TABLE)
    code, output = run_check(tmp_path, abstract(table, moved="img_ready"),
                             constraints(table, "func"), constraints(table, "shift"))
    assert code == 1, output
    position = next(Decimal(row[5]) for row in table["pin"] if row[0] == "img_ready")
    assert f"pin img_ready: position {plain(position)} -> {plain(position + Decimal('0.216'))}" in output
    assert "CHECK_PINS FAIL: 1 difference " in output


def test_changed_budget_fails(tmp_path):
    table = read_table(TABLE)
    code, output = run_check(tmp_path, abstract(table),
                             constraints(table, "func", changed=("ref_data[17]", "func")),
                             constraints(table, "shift"))
    assert code == 1, output
    assert "budget ref_data[17] func input clk: max 356 -> 360" in output
    assert "CHECK_PINS FAIL: 1 difference " in output


def test_missing_view_fails(tmp_path):
    table = read_table(TABLE)
    code, output = run_check(tmp_path, None, constraints(table, "func"), constraints(table, "shift"))
    assert code == 2, output
    assert "CHECK_PINS FAIL: cannot read" in output


def test_unreadable_budget_fails(tmp_path):
    table = read_table(TABLE)
    func_text = constraints(table, "func") + "set_input_delay 10 -clock clk -max [get_ports {hsel}]\n"
    code, output = run_check(tmp_path, abstract(table), func_text, constraints(table, "shift"))
    assert code == 2, output
    assert "not read" in output
