#!/usr/bin/env python3
# ============================================================================
# chain_report.py  Scan chain report from a traced layout dump
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 8


def read_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\d+)\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="dump of flow/dump_layout.tcl")
    parser.add_argument("report", help="chain report to write")
    parser.add_argument("--before", help="chain report of an earlier database, for the growth of each chain")
    arguments = parser.parse_args()

    try:
        chains = json.loads(Path(arguments.layout).read_text())["chains"]
        before = read_lengths(arguments.before) if arguments.before else {}
    except (OSError, ValueError, KeyError) as error:
        print(f"CHAIN_REPORT FAIL cannot read the inputs: {error}")
        return 2

    # Chains as traced
    problems = []
    rows = []
    lockups = 0
    pairs = 0
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAINS)):
        problems.append(f"chains {indices} traced, expected 0 to {CHAINS - 1}")
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        flops = [element for element in chain["elements"] if element[0] == "flop"]
        lockups += sum(1 for element in chain["elements"] if element[0] == "lockup")
        pairs += sum(1 for element in flops if element[3])
        if chain["problem"] or chain["end"] != f"scan_out[{index}]" or not flops:
            problems.append(f"chain {index} reaches {chain['end']} after {len(flops)} flops {chain['problem']}".rstrip())
            continue
        rows.append((index, len(flops), flops[0][1], flops[-1][1]))
    if problems:
        for problem in problems:
            print(f"CHAIN_REPORT FAIL {problem}")
        return 1

    # Same layout as the clock tree stage's report
    lines = [f"{'chain':<6} {'length':<7} {'first':<50} last"]
    lines += [f"{index:<6} {length:<7} {first:<50} {last}" for index, length, first, last in rows]
    lines += [f"lockup_latches {lockups}", f"synchronizer_pairs {pairs}"]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Growth of each chain, for reading
    if before:
        print()
        print(f"{'chain':<6} {'before':>7} {'after':>7} {'grown':>6}")
        for index, length, _, _ in rows:
            earlier = before.get(index)
            shown = ("-", "-") if earlier is None else (earlier, f"{length - earlier:+d}")
            print(f"{index:<6} {shown[0]:>7} {length:>7} {shown[1]:>6}")

    flops = sum(row[1] for row in rows)
    print(f"CHAIN_REPORT pass: {len(rows)} chains, {flops} flops, {lockups} lockup latches, "
          f"{pairs} synchronizer pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
