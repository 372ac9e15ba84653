#!/usr/bin/env python3
# ============================================================================
# hold_cells.py  Hold delay cells by the path they mend
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict

HOLD_PREFIX = 'HB'
SEQUENTIAL = ('SDF', 'DFF', 'DLL', 'DHL', 'ICG')
UNTIMED_INPUTS = ('clk', 'hclk', 'rst_n', 'hresetn', 'scan_en', 'test_mode')
CLASSES = [
    'input port', 'output port', 'SRAM input', 'SRAM output',
    'scan hop, same leaf', 'scan hop, same gate', 'scan hop, other gate',
    'lane sum into u_solve', 'register, other gate', 'register, same gate',
]
CONE_LIMIT = 500


class Netlist:
    def __init__(self, path):
        self.cells, self.clock = {}, {}
        self.driver, self.loads = {}, defaultdict(list)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'cell' and len(fields) >= 3:
                    pins = {}
                    for entry in fields[3:]:
                        pin, net = entry[1:].split('=', 1)
                        pins[pin] = (entry[0], net)
                        if entry[0] == 'O':
                            self.driver[net] = (fields[1], pin)
                        else:
                            self.loads[net].append((fields[1], pin))
                    self.cells[fields[1]] = (fields[2], pins)
                elif fields[0] == 'port' and len(fields) == 4:
                    if fields[2] == 'INPUT':
                        self.driver[fields[3]] = ('<port>', fields[1])
                    else:
                        self.loads[fields[3]].append(('<port>', fields[1]))
                elif fields[0] == 'clock' and len(fields) == 4:
                    self.clock[fields[1]] = (fields[2], fields[3])
                else:
                    sys.exit(f'{path}:{number}: unparsed line')
        if not self.cells:
            sys.exit(f'{path}: no cells')

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith('fakeram'):
            return 'macro'
        return 'sequential' if master.startswith(SEQUENTIAL) else 'logic'

    def nets(self, name, direction):
        return [net for d, net in self.cells[name][1].values() if d == direction]

    def hold_cells(self):
        return sorted(n for n, (master, _) in self.cells.items() if master.startswith(HOLD_PREFIX))

    # Endpoints and startpoints through logic, hold cells included
    def ends(self, net):
        found, seen, stack = set(), set(), [net]
        while stack and len(seen) < CONE_LIMIT:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == '<port>':
                    found.add(('<port>', pin))
                elif self.kind(name) == 'logic':
                    stack.extend(self.nets(name, 'O'))
                else:
                    found.add((name, pin))
        return found

    def starts(self, net):
        found, seen, stack = set(), set(), [net]
        while stack and len(seen) < CONE_LIMIT:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            if name == '<port>':
                found.add(('<port>', pin))
            elif self.kind(name) == 'logic':
                stack.extend(self.nets(name, 'I'))
            else:
                found.add((name, pin))
        return found

    def classify(self, name):
        ends = self.ends(self.nets(name, 'O')[0])
        starts = self.starts(self.nets(name, 'I')[0])
        end_cells = [e for e in ends if e[0] != '<port>']
        start_cells = [s for s in starts if s[0] != '<port>']
        if any(s[0] == '<port>' and not s[1].startswith(UNTIMED_INPUTS) for s in starts):
            return 'input port'
        if any(e[0] == '<port>' for e in ends):
            return 'output port'
        if any(self.kind(e[0]) == 'macro' for e in end_cells):
            return 'SRAM input'
        if any(self.kind(s[0]) == 'macro' for s in start_cells):
            return 'SRAM output'
        if not end_cells or not start_cells:
            return 'register, same gate'
        leaves = lambda points: {self.clock.get(p[0], ('?', '?'))[0] for p in points}
        gates = lambda points: {self.clock.get(p[0], ('?', '?'))[1] for p in points}
        if all(e[1] == 'SI' or (self.cells[e[0]][0].startswith('DLL') and e[1] == 'D') for e in end_cells):
            if len(leaves(start_cells) | leaves(end_cells)) == 1:
                return 'scan hop, same leaf'
            if len(gates(start_cells) | gates(end_cells)) == 1:
                return 'scan hop, same gate'
            return 'scan hop, other gate'
        if any(s[0].startswith('g_lane') for s in start_cells) and any(e[0].startswith('u_solve') for e in end_cells):
            return 'lane sum into u_solve'
        if len(gates(start_cells) | gates(end_cells)) > 1:
            return 'register, other gate'
        return 'register, same gate'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('final', help='netlist dump of the final database')
    parser.add_argument('--earlier', action='append', default=[], metavar='STAGE=DUMP',
                        help='dump of an earlier stage; its hold cells count to that stage')
    parser.add_argument('--last-stage', default='global route')
    args = parser.parse_args()

    final = Netlist(args.final)
    stages = []
    for entry in args.earlier:
        stage, path = entry.split('=', 1)
        stages.append((stage, set(Netlist(path).hold_cells())))
    columns = [stage for stage, _ in stages] + [args.last_stage]

    table = defaultdict(Counter)
    for name in final.hold_cells():
        stage = next((s for s, names in stages if name in names), args.last_stage)
        table[final.classify(name)][stage] += 1

    width = max(len(c) for c in CLASSES)
    print(f"{'class':{width}s} " + ' '.join(f'{c:>14s}' for c in columns) + f" {'total':>8s}")
    totals = Counter()
    for cls in CLASSES:
        row = table.get(cls, Counter())
        totals.update(row)
        print(f'{cls:{width}s} ' + ' '.join(f'{row[c]:14d}' for c in columns) + f' {sum(row.values()):8d}')
    print(f"{'all':{width}s} " + ' '.join(f'{totals[c]:14d}' for c in columns) + f' {sum(totals.values()):8d}')


if __name__ == '__main__':
    main()
