# ============================================================================
# test_check_views.py  LEF part of the view check on written abstracts
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_views.py"

WIDTH = 215.460
HEIGHT = 143.640

PORTS = {
    "west":  [("img_valid", 1), ("img_ready", 1), ("img_data", 64), ("ref_valid", 1), ("ref_ready", 1),
              ("ref_data", 288), ("rst_n", 1)],
    "south": [("thru_in", 264)],
    "north": [("clk", 1), ("thru_out", 264)],
    "east":  [("rec_valid", 1), ("rec_ready", 1), ("rec_data", 128), ("hclk", 1), ("hresetn", 1),
              ("hsel", 1), ("haddr", 12), ("htrans", 2), ("hwrite", 1), ("hsize", 3), ("hwdata", 32),
              ("hready", 1), ("hreadyout", 1), ("hresp", 1), ("hrdata", 32), ("scan_en", 1),
              ("test_mode", 1), ("scan_in", 8), ("scan_out", 8)],
}


def pin_box(edge, position):
    if edge == "west":
        return (0.0, position, 0.084, position + 0.024)
    if edge == "east":
        return (WIDTH - 0.084, position, WIDTH, position + 0.024)
    if edge == "south":
        return (position, 0.0, position + 0.024, 0.084)
    return (position, HEIGHT - 0.084, position + 0.024, HEIGHT)


def abstract(width=WIDTH, moved=None):
    lines = ["VERSION 5.8 ;", "MACRO ddb_channel", "  CLASS BLOCK ;", f"  SIZE {width} BY {HEIGHT} ;"]
    for edge, ports in PORTS.items():
        position = 10.0
        for base, bits in ports:
            for bit in range(bits):
                name = base if bits == 1 else f"{base}[{bit}]"
                side = "west" if name == moved else edge
                span = HEIGHT if side in ("west", "east") else WIDTH
                x0, y0, x1, y1 = pin_box(side, position % (span - 20.0) + 10.0)
                position += 0.1
                lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                          "      LAYER M4 ;", f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
                          "    END", f"  END {name}"]
    lines += ["END ddb_channel", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    lef = tmp_path / "ddb_channel.lef"
    lef.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--lef", str(lef), "--corners", "",
                             "--out", str(tmp_path / "out")], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_frozen_outline_passes(tmp_path):
    code, output = run_check(tmp_path, abstract())
    assert code == 0, output
    assert "CHECK_VIEWS pass" in output


def test_wrong_size_fails(tmp_path):
    code, output = run_check(tmp_path, abstract(width=215.892))
    assert code == 1, output
    assert "is not the frozen outline" in output


def test_moved_clock_pin_fails(tmp_path):
    code, output = run_check(tmp_path, abstract(moved="clk"))
    assert code == 1, output
    assert "clk pins off the north edge" in output
