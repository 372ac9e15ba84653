# ============================================================================
# test_check_views.py  View check on written abstracts and Liberty views
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_views.py"

WIDTH = 215.055
HEIGHT = 143.370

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


OUTPUTS = {"img_ready", "ref_ready", "rec_valid", "rec_data", "thru_out", "hreadyout", "hresp", "hrdata",
           "scan_out"}


def abstract(width=WIDTH, moved=None):
    lines = ["VERSION 5.8 ;", "MACRO ddb_channel", "  CLASS BLOCK ;", f"  SIZE {width} BY {HEIGHT} ;"]
    for edge, ports in PORTS.items():
        position = 10.0
        for base, bits in ports:
            direction = "OUTPUT" if base in OUTPUTS else "INPUT"
            for bit in range(bits):
                name = base if bits == 1 else f"{base}[{bit}]"
                side = "west" if name == moved else edge
                span = HEIGHT if side in ("west", "east") else WIDTH
                x0, y0, x1, y1 = pin_box(side, position % (span - 20.0) + 10.0)
                position += 0.1
                lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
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
    code, output = run_check(tmp_path, abstract(width=215.460))
    assert code == 1, output
    assert "is not the frozen outline" in output


def test_moved_clock_pin_fails(tmp_path):
    code, output = run_check(tmp_path, abstract(moved="clk"))
    assert code == 1, output
    assert "clk pins off the north edge" in output


# ----------------------------------------------------------------------------
# Liberty views against recorded flat timing
# ----------------------------------------------------------------------------

# Port groups that the check times, with their clock
TIMED = {
    "img_data":     ("clk",  ["img_data"]),
    "img_valid":    ("clk",  ["img_valid"]),
    "img_ready":    ("clk",  ["img_ready"]),
    "ref_data":     ("clk",  ["ref_data"]),
    "ref_valid":    ("clk",  ["ref_valid"]),
    "ref_ready":    ("clk",  ["ref_ready"]),
    "rec_ready":    ("clk",  ["rec_ready"]),
    "rec_valid":    ("clk",  ["rec_valid"]),
    "rec_data":     ("clk",  ["rec_data"]),
    "thru_in":      ("clk",  ["thru_in"]),
    "thru_out":     ("clk",  ["thru_out"]),
    "ahb_control":  ("hclk", ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready"]),
    "hwdata":       ("hclk", ["hwdata"]),
    "ahb_response": ("hclk", ["hreadyout", "hresp"]),
    "hrdata":       ("hclk", ["hrdata"]),
}
# Arcs of the views in ps: setup and hold at the inputs, latest and earliest
# clock to output at the outputs
ARCS = {
    ("clk", "input"):   {"setup": -100.0, "hold": 200.0},
    ("hclk", "input"):  {"setup": 100.0, "hold": 20.0},
    ("clk", "output"):  {"late": 500.0, "early": 400.0},
    ("hclk", "output"): {"late": 200.0, "early": 150.0},
}
UNCERTAINTY_PS = {"setup": 27.0, "hold": 8.0}
LATENCY_PS = {"clk": 300.0, "hclk": 60.0}

# An input arc of a flat session holds the port driver's delay, here into the
# views' 2 fF pins with the top's derates
DRIVER_PS = {"setup": 7.7, "hold": -6.2}


def liberty(name, early_arc):
    widths = {base: bits for ports in PORTS.values() for base, bits in ports}
    clocks = {base: clock for clock, bases in TIMED.values() for base in bases}
    lines = [f"library ({name}) {{", "  delay_model : table_lookup;", "  time_unit : \"1ps\";",
             "  voltage_unit : \"1V\";", "  current_unit : \"1mA\";", "  capacitive_load_unit (1,fF);",
             "  pulling_resistance_unit : \"1kohm\";", "  nom_process : 1.0;", "  nom_voltage : 0.63;",
             "  nom_temperature : 100.0;", "  lu_table_template(load) {",
             "    variable_1 : total_output_net_capacitance;", "    index_1(\"1.0, 100.0\");", "  }"]
    for base, bits in sorted(widths.items()):
        if bits > 1:
            lines += [f"  type ({base}) {{", "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {bits};", f"    bit_from : {bits - 1};", "    bit_to : 0;", "  }"]
    lines.append("  cell (ddb_channel) {")
    for base, bits in sorted(widths.items()):
        direction = "output" if base in OUTPUTS else "input"
        group = f"bus ({base}) {{\n      bus_type : {base};" if bits > 1 else f"pin ({base}) {{"
        lines += [f"    {group}", f"      direction : {direction};", "      capacitance : 2.0;"]
        if base in ("clk", "hclk"):
            lines.append("      clock : true;")
        if base in clocks:
            clock = clocks[base]
            arcs = ARCS[(clock, direction)]
            if direction == "input":
                for check in ("setup", "hold"):
                    value = arcs[check]
                    lines += ["      timing () {", f"        related_pin : \"{clock}\";",
                              f"        timing_type : {check}_rising;",
                              f"        rise_constraint (scalar) {{ values (\"{value}\"); }}",
                              f"        fall_constraint (scalar) {{ values (\"{value}\"); }}", "      }"]
            else:
                value = arcs[early_arc]
                lines += ["      timing () {", f"        related_pin : \"{clock}\";",
                          "        timing_type : rising_edge;"]
                for table in ("cell_rise", "cell_fall"):
                    lines.append(f"        {table} (load) {{ values (\"{value}, {value}\"); }}")
                for table in ("rise_transition", "fall_transition"):
                    lines.append(f"        {table} (load) {{ values (\"20.0, 20.0\"); }}")
                lines.append("      }")
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


# The flat block's arcs as the check measures them: a setup or hold time with
# the uncertainty, or the arrival at the output
def flat_log():
    lines = [f"VIEW_LATENCY {clock} {latency:.2f}" for clock, latency in LATENCY_PS.items()]
    for tag in ("VIEW_TIMING", "VIEW_NOMINAL"):
        for group, (clock, bases) in TIMED.items():
            direction = "output" if bases[0] in OUTPUTS else "input"
            arcs = ARCS[(clock, direction)]
            for delay in ("max", "min"):
                if direction == "input":
                    check = "setup" if delay == "max" else "hold"
                    arc = arcs[check] + UNCERTAINTY_PS[check] + DRIVER_PS[check]
                else:
                    arc = arcs["late" if delay == "max" else "early"]
                lines.append(f"{tag} {group} {delay} 100.00 {arc:.2f} {bases[0]}")
    return "\n".join(lines) + "\n"


def run_timing_check(tmp_path, early_arc):
    views = tmp_path / "views"
    flat = tmp_path / "flat"
    views.mkdir()
    flat.mkdir()
    (views / "ddb_channel.lef").write_text(abstract())
    (views / "ddb_channel_slow.lib").write_text(liberty("ddb_channel_slow", "late"))
    (views / "ddb_channel_slow_early.lib").write_text(liberty("ddb_channel_slow_early", early_arc))
    (flat / "flat_slow.log").write_text(flat_log())
    result = subprocess.run([sys.executable, str(SCRIPT), "--views", str(views), "--corners", "slow",
                             "--flat-logs", str(flat), "--out", str(tmp_path / "out")],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_early_view_matches_flat(tmp_path):
    code, output = run_timing_check(tmp_path, "early")
    assert code == 0, output
    assert "CHECK_VIEWS pass" in output


def test_latest_arc_in_early_view_fails(tmp_path):
    code, output = run_timing_check(tmp_path, "late")
    assert code == 1, output
    assert "slow rec_data hold: arc 500.0 ps in the view against 400.0 ps flat" in output
    assert "slow rec_data setup" not in output
