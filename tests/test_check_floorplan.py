# ============================================================================
# test_check_floorplan.py  Floorplan check on a good and doctored layouts
# ============================================================================

import copy
import json
import math
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_floorplan.py"

MACRO_WIDTH = 16.72
MACRO_HEIGHT = 42.0
HALO = 1.08
CORE = [2.0, 2.0, 148.0, 98.0]
DIE = [0.0, 0.0, 150.0, 100.0]


def macro(parity, index, x):
    y = CORE[1] if parity == "even" else CORE[3] - MACRO_HEIGHT
    return {
        "name": f"u_image_buffer/u_sram_{parity}{index}/u_macro",
        "master": "fakeram_256x64",
        "box": [x, y, x + MACRO_WIDTH, y + MACRO_HEIGHT],
        "orient": "MY" if index % 2 == 0 else "R0",
        "status": "FIRM",
        "halo": [HALO] * 4,
    }


def pin(name, edge, position, layer):
    if edge == "west":
        box = [DIE[0], position, DIE[0] + 0.2, position + 0.024]
    elif edge == "east":
        box = [DIE[2] - 0.2, position, DIE[2], position + 0.024]
    elif edge == "south":
        box = [position, DIE[1], position + 0.024, DIE[1] + 0.2]
    else:
        box = [position, DIE[3] - 0.2, position + 0.024, DIE[3]]
    return {"name": name, "net": "SIGNAL", "layer": layer, "box": box}


def good_layout():
    x = [CORE[0]]
    x.append(x[0] + MACRO_WIDTH + 12.0)
    x.append(x[1] + MACRO_WIDTH + 2 * HALO)
    x.append(x[2] + MACRO_WIDTH + 12.0)
    macros = [macro(parity, index, x[index]) for parity in ("even", "odd") for index in range(4)]
    band_east = x[3] + MACRO_WIDTH

    blockages = []
    for west, east in ((0, 1), (2, 3)):
        for y0, y1 in ((CORE[1], CORE[1] + MACRO_HEIGHT), (CORE[3] - MACRO_HEIGHT, CORE[3])):
            blockages.append({"box": [x[west] + MACRO_WIDTH, y0, x[east], y1], "soft": True})

    corridor = [CORE[0], CORE[1] + MACRO_HEIGHT + HALO, CORE[2], CORE[3] - MACRO_HEIGHT - HALO]
    rows = [corridor,
            [band_east + HALO, CORE[1], CORE[2], corridor[1]],
            [band_east + HALO, corridor[3], CORE[2], CORE[3]]]

    # Uniform cells giving 53% of the core with the SRAMs
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
    needed = 0.53 * core_area - macro_area
    pitch = 2.0
    side = pitch * math.sqrt(needed / row_area)
    cells = []
    for row in rows:
        columns = int((row[2] - row[0]) / pitch)
        lines = int((row[3] - row[1]) / pitch)
        for column in range(columns):
            for line in range(lines):
                x0 = row[0] + column * pitch
                y0 = row[1] + line * pitch
                cells.append(["AND2x2_ASAP7_75t_L", [x0, y0, x0 + side, y0 + side], True])
    placed_area = sum((c[1][2] - c[1][0]) * (c[1][3] - c[1][1]) for c in cells)
    scale = math.sqrt(needed / placed_area)
    for cell in cells:
        box = cell[1]
        box[2] = box[0] + (box[2] - box[0]) * scale
        box[3] = box[1] + (box[3] - box[1]) * scale

    middle = (DIE[1] + DIE[3]) / 2
    pins = [pin("clk", "north", band_east + 30.0, "M7"), pin("rst_n", "west", middle + 0.5, "M4"),
            pin("img_valid", "west", middle - 2.0, "M4"), pin("ref_valid", "west", middle + 2.0, "M4"),
            pin("rec_valid", "east", 20.0, "M4"), pin("hsel", "east", 60.0, "M4"),
            pin("hclk", "east", 62.0, "M4"), pin("scan_en", "east", 90.0, "M4"),
            pin("thru_in[0]", "south", band_east + 5.0, "M5"), pin("thru_out[0]", "north", band_east + 5.0, "M7")]
    for chain in range(8):
        pins.append(pin(f"scan_in[{chain}]", "east", 80.0 + chain, "M4"))
        pins.append(pin(f"scan_out[{chain}]", "east", 88.5 + chain, "M4"))

    chains = []
    flops = 0
    for chain in range(8):
        elements = [["flop", f"u_unit{chain}/register{step}", "clk", 0] for step in range(3)]
        if chain == 7:
            elements = [elements[0], ["lockup", "scan_lockup_7_0", "clk", 0],
                        ["flop", "u_ahb_bridge/register", "hclk", 0],
                        ["lockup", "scan_lockup_7_1", "hclk", 0], elements[1], elements[2]]
        flops += sum(1 for element in elements if element[0] == "flop")
        chains.append({"index": chain, "end": f"scan_out[{chain}]", "problem": "", "elements": elements})

    return {
        "stage": "synthetic",
        "die": DIE,
        "core": CORE,
        "settings": {"signal_layers": "M2-M7", "clock_layers": "M4-M7"},
        "macros": macros,
        "blockages": blockages,
        "rows": rows,
        "cells": cells,
        "pins": pins,
        "signal_wire_layers": [],
        "supply_wire_layers": ["M1", "M2", "M5", "M6", "M7", "M8", "M9"],
        "chains": chains,
        "scan_flops": flops,
        "scan_enable_not_from_port": 0,
    }


def run_check(tmp_path, placed, floorplan=None, options=()):
    placed_file = tmp_path / "placed.json"
    floorplan_file = tmp_path / "floorplan.json"
    placed_file.write_text(json.dumps(placed))
    floorplan_file.write_text(json.dumps(floorplan if floorplan is not None else placed))
    result = subprocess.run([sys.executable, str(SCRIPT), *options, str(placed_file), str(floorplan_file)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


def test_good_layout_passes(tmp_path):
    code, output = run_check(tmp_path, good_layout())
    assert code == 0, output
    assert "CHECK PASS" in output


def rotated_macro(layout):
    layout["macros"][1]["orient"] = "MY"


def pin_on_wrong_edge(layout):
    layout["pins"][4] = pin("rec_valid", "west", 50.0, "M4")


def clock_pin_west(layout):
    layout["pins"][0] = pin("clk", "west", (DIE[1] + DIE[3]) / 2, "M4")


def chain_ends_on_first_stage(layout):
    layout["chains"][0]["elements"][-1] = ["flop", "u_bridge/u_request_sync/first_stage", "clk", 1]


def missing_lockup(layout):
    elements = layout["chains"][7]["elements"]
    del elements[1]


def dense_corridor(layout):
    x0, y0 = CORE[0], CORE[1] + MACRO_HEIGHT + HALO
    for step in range(400):
        layout["cells"].append(["BUFx2_ASAP7_75t_L", [x0 + step * 0.2, y0, x0 + step * 0.2 + 0.1, y0 + 40.0], True])


def signal_on_metal8(layout):
    layout["signal_wire_layers"] = ["M2", "M8"]


def unbalanced_chains(layout):
    layout["chains"][3]["elements"] += [["flop", f"u_extra/register{step}", "clk", 0] for step in range(5)]
    layout["scan_flops"] += 5


def macro_off_edge(layout):
    box = layout["macros"][0]["box"]
    layout["macros"][0]["box"] = [box[0], box[1] + 1.0, box[2], box[3] + 1.0]


@pytest.mark.parametrize("doctor, label", [
    (rotated_macro, "macro orientation"),
    (pin_on_wrong_edge, "pins"),
    (clock_pin_west, "pins"),
    (chain_ends_on_first_stage, "chain end"),
    (missing_lockup, "lockups"),
    (dense_corridor, "density"),
    (signal_on_metal8, "signal wires"),
    (unbalanced_chains, "chain balance"),
    (macro_off_edge, "macro row"),
])
def test_doctored_layout_fails(tmp_path, doctor, label):
    layout = copy.deepcopy(good_layout())
    doctor(layout)
    code, output = run_check(tmp_path, layout, good_layout())
    assert code == 1, output
    assert f"MISS  {label}" in output


def cell_in_halo(layout):
    box = layout["macros"][3]["box"]
    layout["cells"].append(["XOR2x2_ASAP7_75t_L", [box[2] + 0.5, box[3] - 2.0, box[2] + 1.1, box[3] - 1.73], True])


def test_cell_in_halo_fails_when_legalized(tmp_path):
    layout = good_layout()
    cell_in_halo(layout)
    code, output = run_check(tmp_path, layout, good_layout())
    assert code == 1, output
    assert "MISS  halo: 1 cells inside a macro or its halo" in output


def test_cell_in_halo_noted_at_global_placement(tmp_path):
    layout = good_layout()
    cell_in_halo(layout)
    code, output = run_check(tmp_path, layout, good_layout(), options=["--global"])
    assert code == 0, output
    assert "note  halo: 1 cells inside a macro or its halo, before legalization, not judged" in output


def test_unreadable_input_fails(tmp_path):
    broken = tmp_path / "broken.json"
    broken.write_text("{ not json")
    result = subprocess.run([sys.executable, str(SCRIPT), str(broken), str(broken)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
