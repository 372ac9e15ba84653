#!/usr/bin/env python3
# ============================================================================
# view_liberty.py  Late and early Liberty views from the timing model
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Table of each timing type and the measured arc that corrects it in the late
# and the early view. Transition tables and the clock tree paths stay as
# written.
CORRECTED = {
    ("setup_rising", "rise_constraint"): ("setup", "setup", "rise"),
    ("setup_rising", "fall_constraint"): ("setup", "setup", "fall"),
    ("hold_rising", "rise_constraint"):  ("hold", "hold", "rise"),
    ("hold_rising", "fall_constraint"):  ("hold", "hold", "fall"),
    ("rising_edge", "cell_rise"):        ("late", "early", "rise"),
    ("rising_edge", "cell_fall"):        ("late", "early", "fall"),
}
KEPT_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
KEPT_TABLES = {"rise_transition", "fall_transition"}


def fail(message):
    raise SystemExit(f"VIEW_LIBERTY FAIL: {message}")


def read_arcs(path):
    arcs = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["port", "arc"]:
        fail(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number} cannot be read: {line.strip()}")
        port, arc, edge, clock, value, load = fields
        arcs[(port, arc, edge, clock)] = (float(value), None if load == "-" else float(load))
    return arcs


def numbers(text):
    return [float(value) for value in text.split(",")]


# Linear in load between the table's points and beyond its ends, as the
# timer reads a one-dimensional table. The timer counts the output pin's own
# capacitance into the load, so the table is read at the port's load plus
# that capacitance.
def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        fail(f"table of {len(values)} values over {len(index)} loads")
    upper = next((position for position, point in enumerate(index) if point >= load), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def write_views(model, arcs, late_path, early_path):
    late, early = [], []
    shifts = defaultdict(list)
    kept = set()
    used = set()
    pin = related = timing_type = table = None
    index = None
    pin_capacitance = 0.0

    for number, line in enumerate(Path(model).read_text().splitlines(keepends=True), 1):
        late_line = early_line = line
        stripped = line.strip()

        if number == 1:
            match = re.fullmatch(r"library\s*\((\w+)\)\s*\{", stripped)
            if not match:
                fail(f"{model} does not begin with a library group")
            early_line = line.replace(match.group(1), match.group(1) + "_early", 1)
        elif match := re.match(r"pin\(\"([^\"]+)\"\)", stripped):
            pin, pin_capacitance = match.group(1), 0.0
        elif match := re.match(r"capacitance\s*:\s*([-\d.eE+]+)", stripped):
            pin_capacitance = float(match.group(1))
        elif stripped.startswith("timing()"):
            related = timing_type = table = None
        elif match := re.match(r"related_pin\s*:\s*\"(\w+)\"", stripped):
            related = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*(\w+)", stripped):
            timing_type = match.group(1)
        elif match := re.match(r"(\w+)\((\w+)\)\s*\{", stripped):
            table, index = match.group(1), None
        elif match := re.match(r"index_1\(\"([^\"]*)\"\)", stripped):
            index = numbers(match.group(1))
        elif match := re.match(r"index_2\(", stripped):
            fail(f"{model}:{number} has a two-dimensional table at {pin}")
        elif match := re.match(r"(\s*)values\(\"([^\"]*)\"\);", line):
            key = (timing_type, table)
            if timing_type in KEPT_TYPES or table in KEPT_TABLES:
                pass
            elif key not in CORRECTED:
                fail(f"{model}:{number} has a {table} table of timing type {timing_type} at {pin}")
            else:
                late_arc, early_arc, edge = CORRECTED[key]
                values = numbers(match.group(2))
                corrected = {}
                for view_arc in dict.fromkeys((late_arc, early_arc)):
                    measured = arcs.get((pin, view_arc, edge, related))
                    if measured is None:
                        kept.add(f"{pin} {view_arc} {edge} {related}")
                        corrected[view_arc] = line
                        continue
                    used.add((pin, view_arc, edge, related))
                    target, load = measured
                    if len(values) == 1:
                        reference = values[0]
                    elif load is None or index is None:
                        fail(f"{model}:{number} has a load table at {pin} but no reference load")
                    else:
                        reference = interpolate(index, values, load + pin_capacitance)
                    shift = target - reference
                    shifts[view_arc].append((shift, pin))
                    text = ",".join(f"{value + shift:.5f}" for value in values)
                    corrected[view_arc] = f"{match.group(1)}values(\"{text}\");\n"
                late_line, early_line = corrected[late_arc], corrected[early_arc]
        late.append(late_line)
        early.append(early_line)

    Path(late_path).write_text("".join(late))
    Path(early_path).write_text("".join(early))

    for arc in ("setup", "hold", "late", "early"):
        if not shifts[arc]:
            print(f"VIEW_LIBERTY {arc:<6} no arc corrected")
            continue
        low, high = min(shifts[arc]), max(shifts[arc])
        print(f"VIEW_LIBERTY {arc:<6} {len(shifts[arc]):5d} arcs moved by {low[0]:+7.2f} ({low[1]}) "
              f"to {high[0]:+7.2f} ps ({high[1]})")
    for entry in sorted(kept):
        print(f"VIEW_LIBERTY kept as written, no flat arc: {entry}")
    for entry in sorted(set(arcs) - used):
        print(f"VIEW_LIBERTY flat arc without a table: {' '.join(entry)}")
    print(f"VIEW_LIBERTY wrote {late_path} and {early_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty of write_timing_model")
    parser.add_argument("--arcs", required=True, help="arcs of the flat block from views.tcl")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()
    write_views(arguments.model, read_arcs(arguments.arcs), arguments.late, arguments.early)


if __name__ == "__main__":
    sys.exit(main())
