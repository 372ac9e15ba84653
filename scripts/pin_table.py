#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pin and port budget table of the hand-off views
# ============================================================================
"""Usage:
  pin_table.py write --lef LEF --func-sdc SDC --shift-sdc SDC --source TEXT --out TABLE
  pin_table.py check --lef LEF --func-sdc SDC --shift-sdc SDC --table TABLE

write makes the table of a block's LEF abstract and the SDC files of its
views. check makes the same table and compares it exactly with a committed
one, printing every difference. Exits 1 on any difference and 2 when an
input is missing or cannot be read.
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

DESIGN = "ddb_channel"
MODES = ("func", "shift")
LEF_GRID = Decimal("0.001")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def plain(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def read_file(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Statements inside a pin that carry nothing the table compares
PIN_IGNORED = ("ANTENNA", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


def read_lef(path):
    lines = read_file(path).splitlines()
    outline = None
    pins = {}
    inside_macro = False
    index = 0

    def where():
        return f"{path}:{index + 1}"

    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            index += 1
            continue

        if not inside_macro:
            if words[:2] == ["MACRO", DESIGN]:
                inside_macro = True
            index += 1
            continue

        keyword = words[0]
        if keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise Unreadable(f"{where()}: SIZE not read")
            outline = (number(words[1], where()), number(words[3], where()))
        elif keyword == "ORIGIN":
            if len(words) < 3 or number(words[1], where()) != 0 or number(words[2], where()) != 0:
                raise Unreadable(f"{where()}: ORIGIN other than 0 0 is not supported")
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"):
            pass
        elif keyword == "PIN" and len(words) == 2:
            index = read_pin(lines, index, words[1], pins, path)
        elif keyword == "OBS":
            index += 1
            while index < len(lines) and lines[index].split()[:1] != ["END"]:
                index += 1
            if index == len(lines):
                raise Unreadable(f"{path}: OBS without END")
        elif words == ["END", DESIGN]:
            break
        else:
            raise Unreadable(f"{where()}: '{lines[index].strip()}' not read")
        index += 1
    else:
        raise Unreadable(f"{path}: no complete MACRO {DESIGN}")

    if outline is None:
        raise Unreadable(f"{path}: MACRO {DESIGN} has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: MACRO {DESIGN} has no pins")
    return outline, pins


def read_pin(lines, index, name, pins, path):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    layer = None
    in_port = False
    start = index
    index += 1
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        where = f"{path}:{index + 1}"
        if not words:
            pass
        elif words == ["END", name]:
            break
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if layer is None or len(values) != 4:
                raise Unreadable(f"{where}: RECT of pin {name} not read")
            x0, y0, x1, y1 = (number(value, where) for value in values)
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if any(value % LEF_GRID for value in box):
                raise Unreadable(f"{where}: RECT of pin {name} is off the {LEF_GRID} um grid")
            pin["shapes"].append((layer, box))
        elif in_port and words[:1] == ["END"]:
            in_port = False
            layer = None
        elif not in_port and words[0] == "PORT":
            in_port = True
        elif not in_port and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif not in_port and words[0] == "USE":
            pin["use"] = words[1]
        elif not in_port and (words[0] == "SHAPE" or words[0].startswith(PIN_IGNORED)):
            pass
        else:
            raise Unreadable(f"{where}: '{lines[index].strip()}' in pin {name} not read")
        index += 1
    else:
        raise Unreadable(f"{path}:{start + 1}: pin {name} has no END")

    if pin["direction"] is None:
        raise Unreadable(f"{path}:{start + 1}: pin {name} has no DIRECTION")
    if not pin["shapes"]:
        raise Unreadable(f"{path}:{start + 1}: pin {name} has no shape")
    if name in pins:
        raise Unreadable(f"{path}:{start + 1}: pin {name} given twice")
    pins[name] = pin
    return index


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = ""
    if y1 == height:
        edges += "N"
    if y0 == 0:
        edges += "S"
    if x1 == width:
        edges += "E"
    if x0 == 0:
        edges += "W"
    return edges or "-"


def position_of(box, edge):
    # Centre of the shape along its edge, from the lower-left corner
    x0, y0, x1, y1 = box
    if edge in ("N", "S"):
        return plain((x0 + x1) / 2)
    if edge in ("E", "W"):
        return plain((y0 + y1) / 2)
    return "-"


def pin_rows(outline, pins):
    width, height = outline
    rows = []
    for name in sorted(pins, key=port_order):
        pin = pins[name]
        for layer, box in sorted(pin["shapes"]):
            edge = edge_of(box, width, height)
            rows.append((name, pin["direction"], pin["use"], layer, edge, position_of(box, edge))
                        + tuple(f"{value:.3f}" for value in box))
    return rows


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ----------------------------------------------------------------------------
# Port budgets from the views' SDC
# ----------------------------------------------------------------------------

def read_budgets(path, mode):
    budgets = {}
    for line_number, line in enumerate(read_file(path).splitlines(), 1):
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        where = f"{path}:{line_number}"
        match = re.fullmatch(
            r"set_(input|output)_delay\s+(\S+)((?:\s+-\w+(?:\s+\[get_(?:clocks|pins)\s+\{[^}]*\}\])?)*)"
            r"\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*", line)
        if not match:
            raise Unreadable(f"{where}: '{line.strip()}' not read")
        delay, value, options, ports = match.groups()
        value = number(value, where)

        clock, limit = None, None
        for option, argument in re.findall(r"-(\w+)(?:\s+\[get_\w+\s+\{([^}]*)\}\])?", options):
            if option == "clock":
                clock = argument
            elif option in ("max", "min"):
                limit = option
            elif option in ("add_delay", "reference_pin"):
                # The reference pin stands for the mean clock arrival at the
                # port registers, and which register is picked may change
                # from build to build, so only the value is compared.
                pass
            else:
                raise Unreadable(f"{where}: option -{option} not read")
        if clock is None or limit is None:
            raise Unreadable(f"{where}: a budget needs -clock and -max or -min")

        for port in ports.strip("{}").replace("\\", "").split():
            key = (port, mode, delay, clock)
            entry = budgets.setdefault(key, {"max": "-", "min": "-"})
            if entry[limit] != "-":
                raise Unreadable(f"{where}: {delay} delay -{limit} of {port} on {clock} given twice")
            entry[limit] = plain(value)

    if not budgets:
        raise Unreadable(f"{path}: no set_input_delay or set_output_delay")
    return budgets


def budget_rows(budgets):
    return [key + (entry["max"], entry["min"])
            for key, entry in sorted(budgets.items(), key=lambda item: (port_order(item[0][0]),) + item[0][1:])]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

PIN_COLUMNS = ("port", "direction", "use", "layer", "edge", "position", "x0", "y0", "x1", "y1")
BUDGET_COLUMNS = ("port", "mode", "delay", "clock", "max", "min")


def build_table(arguments):
    outline, pins = read_lef(arguments.lef)
    budgets = {}
    for mode in MODES:
        budgets.update(read_budgets(getattr(arguments, f"{mode}_sdc"), mode))
    return {
        "outline": [tuple(f"{value:.3f}" for value in outline)],
        "pin": pin_rows(outline, pins),
        "budget": budget_rows(budgets),
    }


def aligned(kind, columns, rows):
    widths = [max(len("# kind"), len(kind))]
    widths += [max(len(row[column]) for row in [columns] + rows) for column in range(len(columns))]
    lines = []
    for row in [("# kind",) + columns] + [(kind,) + row for row in rows]:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    return lines


def ruled(title):
    return ["", "# " + "-" * 76, f"# {title}", "# " + "-" * 76, ""]


def write_table(table, path, source):
    name = Path(path).name
    lines = ["# " + "=" * 76, f"# {name}  Pins and port budgets of the released block", "# " + "=" * 76,
             f"# Generated by scripts/pin_table.py from {source}.",
             "# Do not edit by hand.",
             *ruled("Outline, um"),
             *aligned("outline", ("width", "height"), table["outline"]),
             *ruled("Pins, um from the lower-left corner, position along the edge"),
             *aligned("pin", PIN_COLUMNS, table["pin"]),
             *ruled("Port budgets of the views' SDC, ps from the mean clock arrival"),
             *aligned("budget", BUDGET_COLUMNS, table["budget"])]
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    columns = {"outline": 2, "pin": len(PIN_COLUMNS), "budget": len(BUDGET_COLUMNS)}
    table = {kind: [] for kind in columns}
    for line_number, line in enumerate(read_file(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in columns or len(words) != columns[words[0]] + 1:
            raise Unreadable(f"{path}:{line_number}: '{line.strip()}' not read")
        table[words[0]].append(tuple(words[1:]))
    if not all(table.values()):
        raise Unreadable(f"{path}: no {', '.join(kind for kind, rows in table.items() if not rows)} rows")
    return table


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare_rows(kind, columns, key_width, released, current):
    differences = []
    released_keys = group(released, key_width)
    current_keys = group(current, key_width)
    for key in sorted(released_keys.keys() | current_keys.keys(), key=lambda key: (port_order(key[0]),) + key[1:]):
        label = f"{kind} {' '.join(key)}"
        old, new = released_keys.get(key), current_keys.get(key)
        if new is None:
            differences.append(f"{label}: in the release, missing now")
        elif old is None:
            differences.append(f"{label}: not in the release, present now")
        elif len(old) != len(new):
            differences.append(f"{label}: {len(old)} shapes in the release, {len(new)} now")
        else:
            for old_row, new_row in zip(old, new):
                changed = [f"{column} {before} -> {after}"
                           for column, before, after in zip(columns[key_width:], old_row[key_width:], new_row[key_width:])
                           if before != after]
                if changed:
                    differences.append(f"{label}: {', '.join(changed)}")
    return differences


def group(rows, key_width):
    grouped = {}
    for row in rows:
        grouped.setdefault(row[:key_width], []).append(row)
    return {key: sorted(value) for key, value in grouped.items()}


def compare(released, current):
    differences = []
    if released["outline"] != current["outline"]:
        differences.append(f"outline: {' x '.join(released['outline'][0])} um in the release, "
                           f"{' x '.join(current['outline'][0])} um now")
    differences += compare_rows("pin", PIN_COLUMNS, 1, released["pin"], current["pin"])
    differences += compare_rows("budget", BUDGET_COLUMNS, 4, released["budget"], current["budget"])
    return differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--table", help="committed table to compare with")
    parser.add_argument("--out", help="table to write")
    parser.add_argument("--source", help="run and commit of the views, for the header")
    arguments = parser.parse_args()

    try:
        current = build_table(arguments)
        if arguments.action == "write":
            if not arguments.out or not arguments.source:
                parser.error("write needs --out and --source")
            write_table(current, arguments.out, arguments.source)
            print(f"PIN_TABLE {arguments.out}: {len(current['pin'])} pin shapes, "
                  f"{len(current['budget'])} budgets")
            return 0
        if not arguments.table:
            parser.error("check needs --table")
        released = read_table(arguments.table)
    except Unreadable as error:
        print(f"CHECK_PINS FAIL: {error}")
        return 2

    print(f"Release table {arguments.table}")
    print(f"Views         {arguments.lef}, {arguments.func_sdc}, {arguments.shift_sdc}")
    print(f"  outline {' x '.join(current['outline'][0])} um, {len(current['pin'])} pin shapes, "
          f"{len(current['budget'])} budgets")
    differences = compare(released, current)
    for difference in differences:
        print(f"  {difference}")
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"CHECK_PINS FAIL: {count} from the release table")
        return 1
    print(f"CHECK_PINS pass: outline, {len(released['pin'])} pin shapes and "
          f"{len(released['budget'])} budgets as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
