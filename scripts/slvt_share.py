#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT cells as a share of all standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0

# Taps, fill and decap carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    flavours = Counter()
    cells = re.findall(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_([A-Z]+)\s+\S", Path(arguments.netlist).read_text(), re.M)
    for name, flavour in cells:
        if not PHYSICAL.match(name):
            flavours[flavour] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"SLVT_SHARE FAIL: no standard cells found in {arguments.netlist}")

    share = 100.0 * flavours["SL"] / total
    print(f"{'flavour':<8} {'cells':>8}")
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour:<8} {count:>8}")
    print(f"{'total':<8} {total:>8}")
    passed = share <= LIMIT_PCT
    print(f"SLVT_SHARE {'pass' if passed else 'FAIL'}: {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
