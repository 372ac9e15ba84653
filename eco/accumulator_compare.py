#!/usr/bin/env python3
# ============================================================================
# accumulator_compare.py  Accumulator-loop slack before and after an ECO
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(sum\d)\s+(-?\d+(?:\.\d+)?)\s+\d+\s+\S+\s+\S+\s+\S+\s*$")


def read_report(path):
    database, corner = None, None
    slacks = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("database "):
            database = line.split(None, 1)[1].strip()
        if line.startswith("corner "):
            corner = line.split(None, 1)[1].strip()
        match = ROW.match(line)
        if match:
            slacks[(match.group(1), match.group(2))] = float(match.group(3))
    if not slacks:
        raise ValueError(f"{path} holds no loop slack")
    return database, corner, slacks


def worst_by_lane(slacks):
    worst = {}
    for (lane, loop), slack in slacks.items():
        if lane not in worst or slack < worst[lane][0]:
            worst[lane] = (slack, loop)
    return worst


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="accumulator_slack.rpt of the earlier database")
    parser.add_argument("after", help="accumulator_slack.rpt of the later database")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--names", nargs=2, default=("Release 1.1", "Release 1.2"), metavar=("BEFORE", "AFTER"))
    arguments = parser.parse_args()

    try:
        before_database, before_corner, before = read_report(arguments.before)
        after_database, after_corner, after = read_report(arguments.after)
    except (OSError, ValueError) as error:
        print(f"ACCUMULATOR_COMPARE FAIL: {error}")
        return 2
    if before_corner != after_corner:
        print(f"ACCUMULATOR_COMPARE FAIL: the reports were timed apart, '{before_corner}' and '{after_corner}'")
        return 1
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        print(f"ACCUMULATOR_COMPARE FAIL: the reports time different loops, {missing[:4]} in only one")
        return 1

    # Worst loop of each lane in both databases
    worst_before = worst_by_lane(before)
    worst_after = worst_by_lane(after)
    rows = []
    changes = []
    for lane in sorted(worst_before):
        (old, old_loop), (new, new_loop) = worst_before[lane], worst_after[lane]
        changes.append(new - old)
        number = re.search(r"\[(\d+)\]", lane)
        rows.append([number.group(1) if number else lane, f"{old:+.1f} ({old_loop})", f"{new:+.1f} ({new_loop})",
                     f"{new - old:+.1f}"])

    intro = (f"The worst setup slack of each lane's accumulator loops is given below for "
             f"{arguments.names[0]} (``{before_database}``) and {arguments.names[1]} (``{after_database}``), "
             f"both timed at {after_corner}. The loop that holds the worst path is named beside each slack.")
    header = ["Lane", f"{arguments.names[0]} (ps)", f"{arguments.names[1]} (ps)", "Change (ps)"]
    Path(arguments.out).write_text(textwrap.fill(intro, 78) + "\n\n" + rst_table(header, rows) + "\n")
    print(rst_table(header, rows))
    print(f"ACCUMULATOR_COMPARE pass: {len(rows)} lanes, worst slack {min(s for s, _ in worst_before.values()):+.1f} ps "
          f"before and {min(s for s, _ in worst_after.values()):+.1f} ps after, change {min(changes):+.1f} to "
          f"{max(changes):+.1f} ps, table {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
