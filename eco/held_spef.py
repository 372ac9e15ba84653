#!/usr/bin/env python3
# ============================================================================
# held_spef.py  SPEF without the nets an ECO changed
# ============================================================================

import argparse
import sys


def plain(name):
    return name.replace('\\', '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('spef')
    parser.add_argument('changed', help='net names as the database gives them, one a line')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {plain(line.strip()) for line in handle if line.strip()}

    # Names of the name map
    names = {}
    with open(args.spef) as handle:
        in_map = False
        for line in handle:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*PORTS') or line.startswith('*D_NET'):
                    break
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith('*'):
                    names[fields[0]] = plain(fields[1])

    # Copy, leaving out each changed net's section
    found = set()
    kept = dropped = 0
    with open(args.spef) as handle, open(args.output, 'w') as out:
        skipping = False
        for line in handle:
            if line.startswith('*D_NET'):
                net = line.split()[1]
                net = names.get(net, plain(net))
                skipping = net in changed
                if skipping:
                    found.add(net)
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith('*END'):
                skipping = False

    missing = sorted(changed - found)
    print(f'held_spef: {kept} nets kept, {dropped} changed nets left out of {args.spef}')
    if missing:
        print(f'held_spef: {len(missing)} changed nets not in the SPEF, first {missing[0]}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
