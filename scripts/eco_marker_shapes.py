#!/usr/bin/env python3
# ============================================================================
# eco_marker_shapes.py  Which shapes meet at the ECO's spacing markers
# ============================================================================
"""Classify the shapes behind the repair ECO's pairing markers.

An analysis for run records, not a check of the design. For each marker of
an ECO spacing report (<name>.spacing.rpt, written by flow/eco_check.tcl)
the script finds, on the marker's layer and in the DEF of the same routed
database, the shape of each named net that has a corner on a corner of the
marker's box (or, for end-of-line markers, that touches the box). A shape is
a wire of a path, the metal of a via, or a patch (a RECT of the router's).
Each net is marked R when the ECO rerouted it (<name>.rerouted.rpt) and H
when its wiring was held. The output counts markers by type, layer and the
pair of shape kinds.

    eco_marker_shapes.py DEF SPACING_REPORT REROUTED_LIST

The technology LEF is read from $FLOW_HOME/platforms/asap7/lef for the
default vias; the DEF's own VIAS section gives the generated ones. A marker
for which a net has no matching shape is counted with the kind 'none'.
"""

import collections
import os
import re
import sys

WIDTH = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32}


def read_vias(lef_text, def_text):
    """Metal and cut rectangles of every via, in DEF units (1000 per um)."""
    vias = {}
    for match in re.finditer(r'^VIA (\S+).*?\n(.*?)^END \1', lef_text, re.S | re.M):
        rects, layer = [], None
        for line in match.group(2).split('\n'):
            found = re.match(r'\s*LAYER (\S+)', line)
            if found:
                layer = found.group(1)
            found = re.match(r'\s*RECT (\S+) (\S+) (\S+) (\S+)', line)
            if found:
                rects.append((layer,) + tuple(round(float(v) * 1000) for v in found.groups()))
        vias[match.group(1)] = rects
    section = def_text[def_text.index('\nVIAS '):def_text.index('END VIAS')]
    for line in section.split('\n'):
        found = re.match(r'\s*- (\S+) (.*);', line)
        if found and '+ RECT' in found.group(2):
            vias[found.group(1)] = [
                (layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                re.findall(r'RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', found.group(2))]
    return vias


def read_markers(path):
    markers = []
    with open(path) as report:
        for line in report:
            if line.count('|') != 3:
                continue
            kind, layer, where, sources = [field.strip() for field in line.split('|')]
            box = [round(float(v) * 1000) for v in re.findall(r'[\d.]+', where)]
            if len(box) != 4:
                raise SystemExit(f'unparsed marker: {line.strip()}')
            nets = [source[4:] for source in sources.split() if source.startswith('net:')]
            markers.append((kind, layer, box, nets))
    return markers


def read_net_shapes(def_text, wanted, vias):
    """Shapes of the wanted nets as (layer, x1, y1, x2, y2, kind)."""
    shapes = {}
    section = def_text[def_text.index('\nNETS '):]
    current = None
    for line in section.split('\n'):
        if line.startswith('    - '):
            name = line.split()[1]
            current = name if name in wanted else None
            if current:
                shapes[current] = []
            continue
        if not current:
            continue
        found = re.search(r'(?:ROUTED|NEW) (M\d)\s+(.*)', line)
        if not found:
            continue
        layer, rest = found.groups()
        rest = re.sub(r'\bTAPER(?:RULE \S+)?\b', '', rest)
        points = re.findall(r'\( (\S+) (\S+)(?: (\S+))? \)', rest)
        x, y = int(points[0][0]), int(points[0][1])
        if 'RECT' in rest:
            dx1, dy1, dx2, dy2 = (int(v) for v in re.findall(
                r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', rest)[0])
            shapes[current].append((layer, x + dx1, y + dy1, x + dx2, y + dy2, 'patch'))
            continue
        if len(points) >= 2:
            x2 = x if points[1][0] == '*' else int(points[1][0])
            y2 = y if points[1][1] == '*' else int(points[1][1])
            half = WIDTH[layer] // 2
            shapes[current].append((layer, min(x, x2) - half, min(y, y2) - half,
                                    max(x, x2) + half, max(y, y2) + half, 'wire'))
            x, y = x2, y2
        tail = re.sub(r'\([^)]*\)', '', rest).strip().rstrip(';').split()
        if tail and tail[0] in vias:
            for via_layer, a, b, c, d in vias[tail[0]]:
                if via_layer.startswith('M'):
                    shapes[current].append((via_layer, x + a, y + b, x + c, y + d, 'via'))
        elif tail:
            raise SystemExit(f'unknown via {tail[0]} on net {current}')
    return shapes


def corners(x1, y1, x2, y2):
    return [(x1, y1), (x1, y2), (x2, y1), (x2, y2)]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, report_path, rerouted_path = sys.argv[1:]
    lef = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lef/asap7_tech_1x_201209.lef')
    with open(lef) as handle:
        lef_text = handle.read()
    with open(def_path) as handle:
        def_text = handle.read()
    with open(rerouted_path) as handle:
        rerouted = {line.split()[0] for line in handle if line.strip()}
    markers = read_markers(report_path)
    if not markers:
        raise SystemExit(f'{report_path} lists no pairing marker')
    vias = read_vias(lef_text, def_text)
    shapes = read_net_shapes(def_text, {net for marker in markers for net in marker[3]}, vias)

    counts = collections.Counter()
    for kind, layer, box, nets in markers:
        box_corners = corners(*box)
        pair = []
        for net in nets:
            hit = None
            for shape in shapes.get(net, []):
                if shape[0] != layer:
                    continue
                at_corner = any(abs(cx - mx) <= 1 and abs(cy - my) <= 1
                                for cx, cy in corners(*shape[1:5]) for mx, my in box_corners)
                touches = (kind != 'Corner Spacing' and shape[1] <= box[2] and shape[3] >= box[0]
                           and shape[2] <= box[3] and shape[4] >= box[1])
                if at_corner or touches:
                    if hit is None or shape[5] == 'patch':
                        hit = shape[5]
            pair.append(f"{hit or 'none'}/{'R' if net in rerouted else 'H'}")
        counts[(kind, layer, ' + '.join(sorted(pair)))] += 1
    print(f"{'markers':>8}  type, layer, shapes (R rerouted, H held)")
    for key in sorted(counts):
        print(f'{counts[key]:8d}  {key[0]}, {key[1]}, {key[2]}')
    print(f'{sum(counts.values()):8d}  in all')


if __name__ == '__main__':
    main()
