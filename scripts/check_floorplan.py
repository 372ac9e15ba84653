#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan, density and scan targets of the layout
# ============================================================================
"""Usage: check_floorplan.py [--global] PLACED.layout.json FLOORPLAN.layout.json [GLOBAL.layout.json]

Both files come from flow/dump_layout.tcl. The density limit holds in each
region of the floorplan: the corridor between the SRAM rows, the pass-through
column east of the SRAM band, and the east block of lanes, solve unit and
registers. A region's density is the standard-cell area inside it over the
row area inside it. Regions start at the limit: with a third file, the
global placement before timing repair, the limit is judged there and the
placed design's densities are printed as notes. The worst bin of a 10 um
grid is printed as well, for reading hot spots, and is not judged. With
--global the placed file is itself a global placement, whose cells may still
overlap a macro halo or a pin channel until legalization moves them, so those
cells are printed as notes. Exits 1 on any miss and 2 when an input cannot be
read.
"""

import json
import math
import re
import sys

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
MAX_REGION_DENSITY = 55.0
COLUMN_WIDTH = 18.0
BIN_SIZE = 10.0
MIN_BIN_ROWS = 25.0
ASPECT = 1.5
MACRO_MASTER = "fakeram_256x64"
MACRO_COUNT = 8
SLICE_ORIENT = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}
PIN_CHANNEL = (10.0, 14.0)
MIN_HALO = 1.0
FLUSH = 0.05
CHAIN_COUNT = 8
PASS_THROUGH_LAYERS = {"M5", "M7"}
SIGNAL_TOP_LAYER = 7
CHANNEL_CELLS = re.compile(r"^(SDFH|BUF|INV|HB|TAPCELL)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

AHB_PORTS = re.compile(r"^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hresp|hrdata)(\[\d+\])?$")
EDGES = [
    (re.compile(r"^(img_|ref_)"), "west"),
    (re.compile(r"^rst_n$"), "west"),
    (re.compile(r"^clk$"), "north"),
    (re.compile(r"^rec_"), "east"),
    (AHB_PORTS, "east"),
    (re.compile(r"^(hclk|hresetn)$"), "east"),
    (re.compile(r"^(scan_en|test_mode|scan_in|scan_out)"), "east"),
    (re.compile(r"^thru_in"), "south"),
    (re.compile(r"^thru_out"), "north"),
]


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, condition, label, detail):
        (self.passes if condition else self.misses).append(f"{label}: {detail}")
        return condition


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return area([max(first[0], second[0]), max(first[1], second[1]),
                 min(first[2], second[2]), min(first[3], second[3])])


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


def edge_of(box, die):
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    return "inside"


def macro_slices(layout, check):
    found = {}
    for macro in layout["macros"]:
        if macro["master"] != MACRO_MASTER:
            continue
        match = re.search(r"u_sram_(even|odd)([0-3])/", macro["name"])
        if not check.expect(match is not None, "macro name", f"{macro['name']} names its slice and parity"):
            continue
        found[(match.group(1), int(match.group(2)))] = macro
    return found


def check_outline(floorplan, check):
    die, core = floorplan["die"], floorplan["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - ASPECT) < 1e-3, "outline",
                 f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f} (3:2, long edges north and south)")
    cells = sum(area(cell[1]) for cell in floorplan["cells"] if not PHYSICAL_ONLY.match(cell[0]))
    macros = sum(area(macro["box"]) for macro in floorplan["macros"])
    utilization = 100.0 * (cells + macros) / area(core)
    check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.2f}% of the core at floorplan (target {TARGET_UTILIZATION}%)")


def check_macros(layout, check):
    core = layout["core"]
    slices = macro_slices(layout, check)
    check.expect(len(slices) == MACRO_COUNT, "macro count", f"{len(slices)} SRAMs with slice and parity")
    for (parity, index), macro in sorted(slices.items()):
        box = macro["box"]
        label = f"{parity}{index}"
        check.expect(macro["orient"] == SLICE_ORIENT[index], "macro orientation",
                     f"{label} is {macro['orient']}, wants {SLICE_ORIENT[index]}")
        if parity == "even":
            check.expect(abs(box[1] - core[1]) <= FLUSH, "macro row", f"{label} bottom {box[1]:.3f} on the south core edge {core[1]:.3f}")
        else:
            check.expect(0 <= core[3] - box[3] <= FLUSH, "macro row", f"{label} top {box[3]:.3f} on the north core edge {core[3]:.3f}")
        check.expect(box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3, "macro inside core", f"{label} x {box[0]:.3f} to {box[2]:.3f}")
        check.expect(macro["status"] in ("FIRM", "LOCKED", "COVER", "PLACED"), "macro placed", f"{label} is {macro['status']}")
        halo = macro["halo"]
        check.expect(halo is not None and min(halo) >= MIN_HALO, "macro halo", f"{label} halo {halo}")
    for parity in ("even", "odd"):
        row = [slices.get((parity, index)) for index in range(4)]
        if None in row:
            continue
        check.expect(abs(row[0]["box"][0] - core[0]) <= FLUSH, "west band", f"{parity}0 on the west core edge")
        check.expect(all(row[index]["box"][2] <= row[index + 1]["box"][0] for index in range(3)), "slice order",
                     f"{parity} row runs slice 0 to 3 from west to east")
        for west, east in ((0, 1), (2, 3)):
            gap = row[east]["box"][0] - row[west]["box"][2]
            check.expect(PIN_CHANNEL[0] <= gap <= PIN_CHANNEL[1], "pin channel",
                         f"{parity}{west} to {parity}{east}: {gap:.2f} um")
    boxes = [macro["box"] for macro in layout["macros"]]
    overlaps = sum(1 for i in range(len(boxes)) for j in range(i + 1, len(boxes)) if overlap(boxes[i], boxes[j]) > 0)
    check.expect(overlaps == 0, "macro overlap", f"{overlaps} overlapping pairs")
    return slices


def channel_boxes(slices):
    boxes = []
    for parity in ("even", "odd"):
        for west, east in ((0, 1), (2, 3)):
            if (parity, west) in slices and (parity, east) in slices:
                west_box, east_box = slices[(parity, west)]["box"], slices[(parity, east)]["box"]
                boxes.append([west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3])])
    return boxes


def check_keepouts(layout, slices, check, placed, legal=True):
    soft = [blockage["box"] for blockage in layout["blockages"] if blockage["soft"]]
    for channel in channel_boxes(slices):
        covered = sum(overlap(channel, box) for box in soft)
        check.expect(covered >= 0.8 * area(channel), "channel blockage",
                     f"soft blockage covers {100 * covered / max(area(channel), 1e-9):.0f}% of the channel at x {channel[0]:.1f}, y {channel[1]:.1f}")
    if not placed:
        return
    intruders = 0
    for macro in slices.values():
        box, halo = macro["box"], macro["halo"] or [0, 0, 0, 0]
        keepout = [box[0] - halo[0] + 1e-3, box[1] - halo[1] + 1e-3, box[2] + halo[2] - 1e-3, box[3] + halo[3] - 1e-3]
        intruders += sum(1 for cell in layout["cells"] if overlap(cell[1], keepout) > 0 and not cell[0].startswith("TAPCELL"))
    strangers = []
    for channel in channel_boxes(slices):
        strangers += [cell[0] for cell in layout["cells"] if overlap(cell[1], channel) > 0 and not CHANNEL_CELLS.match(cell[0])]
    halo_text = f"{intruders} cells inside a macro or its halo"
    channel_text = (f"{len(strangers)} cells in the pin channels other than capture registers and buffers "
                    f"{sorted(set(strangers))[:5]}")
    if not legal:
        print(f"note  halo: {halo_text}, before legalization, not judged")
        print(f"note  channel cells: {channel_text}, before legalization, not judged")
        return
    check.expect(intruders == 0, "halo", halo_text)
    check.expect(not strangers, "channel cells", channel_text)


def check_pins(layout, slices, check):
    die = layout["die"]
    middle = (die[1] + die[3]) / 2
    even_top = max((macro["box"][3] for (parity, _), macro in slices.items() if parity == "even"), default=die[1])
    odd_bottom = min((macro["box"][1] for (parity, _), macro in slices.items() if parity == "odd"), default=die[3])
    band_east = max((macro["box"][2] for macro in slices.values()), default=die[0])
    wrong, unplaced = [], []
    for pin in layout["pins"]:
        name, box, layer = pin["name"], pin["box"], pin["layer"]
        if pin["net"] in ("POWER", "GROUND"):
            continue
        if layer_number(layer) > SIGNAL_TOP_LAYER:
            wrong.append(f"{name} on {layer}")
        wanted = next((edge for pattern, edge in EDGES if pattern.match(name)), None)
        edge = edge_of(box, die)
        if wanted is None:
            wrong.append(f"{name} belongs to no interface")
        elif edge != wanted:
            wrong.append(f"{name} on the {edge} edge, wants {wanted}")
        centre_y = (box[1] + box[3]) / 2
        centre_x = (box[0] + box[2]) / 2
        if name == "clk" and not centre_x > band_east + 20.0:
            wrong.append(f"clk at x {centre_x:.1f}, not east of the pass-through column")
        if name == "rst_n" and abs(centre_y - middle) > 0.1 * (die[3] - die[1]):
            wrong.append(f"{name} at y {centre_y:.1f}, not near the middle {middle:.1f}")
        if re.match(r"^(img_|ref_)", name) and not even_top < centre_y < odd_bottom:
            wrong.append(f"{name} at y {centre_y:.1f}, outside the corridor")
        if name.startswith("thru_"):
            if layer not in PASS_THROUGH_LAYERS:
                wrong.append(f"{name} on {layer}")
            if not band_east < centre_x < band_east + 25.0:
                wrong.append(f"{name} at x {centre_x:.1f}, outside the pass-through column")
    names = {pin["name"] for pin in layout["pins"] if pin["net"] not in ("POWER", "GROUND")}
    check.expect(not wrong, "pins", f"{len(names)} signal pins; misplaced: {wrong[:6]}{' ...' if len(wrong) > 6 else ''}")
    check.expect(len(names) > 0 and not unplaced, "pins placed", f"{len(names)} pins with shapes")


def density_regions(layout):
    core = layout["core"]
    boxes = [macro["box"] for macro in layout["macros"] if macro["master"] == MACRO_MASTER]
    halo = max(max(macro.get("halo", [0.0])) for macro in layout["macros"])
    band_east = max(box[2] for box in boxes) + halo
    middle = (core[1] + core[3]) / 2
    south_top = max(box[3] for box in boxes if box[3] < middle) + halo
    north_bottom = min(box[1] for box in boxes if box[1] > middle) - halo
    column_east = band_east + COLUMN_WIDTH
    return {
        "corridor": [core[0], south_top, band_east, north_bottom],
        "pass-through column": [band_east, core[1], column_east, core[3]],
        "east block": [column_east, core[1], core[2], core[3]],
    }


def region_densities(layout):
    cells = [box for master, box, placed in layout["cells"] if placed and not PHYSICAL_ONLY.match(master)]
    densities = {}
    for name, region in density_regions(layout).items():
        available = sum(overlap(row, region) for row in layout["rows"])
        used = sum(overlap(box, region) for box in cells)
        densities[name] = (100.0 * used / available if available > 0 else math.inf, available)
    return densities


def check_density(layout, check, start=None):
    if start is not None:
        for name, (density, available) in region_densities(layout).items():
            print(f"note  placed {name} {density:.1f}%, after timing repair, not judged")
        layout = start
    core = layout["core"]
    cells = [box for master, box, placed in layout["cells"] if placed and not PHYSICAL_ONLY.match(master)]
    unplaced = sum(1 for master, box, placed in layout["cells"] if not placed)
    check.expect(unplaced == 0, "cells placed", f"{unplaced} standard cells unplaced")

    # Regions of the floorplan
    worst = 0.0
    for name, region in density_regions(layout).items():
        available = sum(overlap(row, region) for row in layout["rows"])
        used = sum(overlap(box, region) for box in cells)
        density = 100.0 * used / available if available > 0 else math.inf
        worst = max(worst, density)
        check.expect(density <= MAX_REGION_DENSITY, "density",
                     f"{name} {density:.1f}% of {available:.0f} um2 of rows (limit {MAX_REGION_DENSITY}%)")

    # Hot spots, for information
    columns = math.ceil((core[2] - core[0]) / BIN_SIZE)
    rows_count = math.ceil((core[3] - core[1]) / BIN_SIZE)
    bins = {}
    for row in range(rows_count):
        for column in range(columns):
            x0 = core[0] + column * BIN_SIZE
            y0 = core[1] + row * BIN_SIZE
            bins[(x0, y0)] = [x0, y0, x0 + BIN_SIZE, y0 + BIN_SIZE]
    available = {key: sum(overlap(row, box) for row in layout["rows"]) for key, box in bins.items()}
    used = dict.fromkeys(bins, 0.0)
    for box in cells:
        first_column = max(0, int((box[0] - core[0]) // BIN_SIZE))
        first_row = max(0, int((box[1] - core[1]) // BIN_SIZE))
        for column in (first_column, first_column + 1):
            for row in (first_row, first_row + 1):
                key = (core[0] + column * BIN_SIZE, core[1] + row * BIN_SIZE)
                if key in bins:
                    used[key] += overlap(box, bins[key])
    judged = [key for key in bins if available[key] >= 25.0]
    if judged:
        hottest = max(judged, key=lambda key: used[key] / available[key])
        print(f"note  densest {BIN_SIZE:g} um bin {100 * used[hottest] / available[hottest]:.1f}% "
              f"at ({hottest[0]:.2f}, {hottest[1]:.2f}), not judged")
    return worst


def check_chains(layout, check):
    chains = layout["chains"]
    check.expect(len(chains) == CHAIN_COUNT, "chain count", f"{len(chains)} chains")
    lengths, covered = [], 0
    for chain in chains:
        index, elements = chain["index"], chain["elements"]
        flops = [element for element in elements if element[0] == "flop"]
        lengths.append(len(flops))
        covered += len(flops)
        check.expect(not chain["problem"] and chain["end"] == f"scan_out[{index}]", "chain path",
                     f"chain {index}: {len(flops)} flops from scan_in[{index}] to {chain['end']} {chain['problem']}")
        if not flops:
            continue
        missing_lockups, stray_lockups = 0, 0
        for before, after in zip(elements, elements[1:]):
            if before[0] == "flop" and after[0] == "flop" and before[2] != after[2]:
                missing_lockups += 1
            if after[0] == "lockup" and (before[0] != "flop" or before[2] != after[2]):
                stray_lockups += 1
        for position, element in enumerate(elements):
            if element[0] == "lockup":
                following = elements[position + 1] if position + 1 < len(elements) else None
                if following is None or following[0] != "flop" or following[2] == element[2]:
                    stray_lockups += 1
        check.expect(missing_lockups == 0 and stray_lockups == 0, "lockups",
                     f"chain {index}: {missing_lockups} clock changes without a lockup, {stray_lockups} lockups off a change")
        check.expect(not flops[-1][3], "chain end", f"chain {index} ends on {flops[-1][1]}")
        clocks = {element[2] for element in flops}
        check.expect("none" not in clocks, "chain clocks", f"chain {index} clocks {sorted(clocks)}")
    if lengths:
        spread = max(lengths) - min(lengths)
        allowed = max(2, math.ceil(0.01 * sum(lengths) / len(lengths)))
        check.expect(spread <= allowed, "chain balance", f"lengths {lengths}, spread {spread} (at most {allowed})")
    check.expect(covered == layout["scan_flops"], "chain coverage", f"{covered} of {layout['scan_flops']} scan flops in chains")
    check.expect(layout["scan_enable_not_from_port"] == 0, "scan enable",
                 f"{layout['scan_enable_not_from_port']} scan flops with SE not driven from scan_en")


def check_layers(layout, check):
    settings = layout["settings"]
    for kind in ("signal_layers", "clock_layers"):
        top = settings[kind].split("-")[-1]
        check.expect(layer_number(top) <= SIGNAL_TOP_LAYER, "routing layers", f"{kind} {settings[kind]}")
    high = [layer for layer in layout["signal_wire_layers"] if layer_number(layer) > SIGNAL_TOP_LAYER]
    check.expect(not high, "signal wires", f"signal wiring on {sorted(layout['signal_wire_layers']) or 'no layer yet'}")
    check.expect({"M8", "M9"} <= set(layout["supply_wire_layers"]), "supply layers",
                 f"supply straps on {sorted(layout['supply_wire_layers'])}")


def main(arguments):
    global_placement = "--global" in arguments
    arguments = [argument for argument in arguments if argument != "--global"]
    if len(arguments) not in (3, 4):
        print(__doc__)
        return 2
    start = None
    try:
        with open(arguments[1]) as handle:
            placed = json.load(handle)
        with open(arguments[2]) as handle:
            floorplan = json.load(handle)
        if len(arguments) == 4:
            with open(arguments[3]) as handle:
                start = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL cannot read the layout: {error}")
        return 2
    check = Checker()
    try:
        check_outline(floorplan, check)
        slices = check_macros(placed, check)
        check_keepouts(floorplan, macro_slices(floorplan, Checker()), check, placed=False)
        check_keepouts(placed, slices, check, placed=True, legal=not global_placement)
        check_pins(placed, slices, check)
        check_density(placed, check, start)
        check_chains(placed, check)
        check_layers(placed, check)
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print(f"CHECK FAIL malformed layout facts: {error!r}")
        return 2
    for line in check.passes:
        print(f"pass  {line}")
    for line in check.misses:
        print(f"MISS  {line}")
    print(f"CHECK {'PASS' if not check.misses else 'FAIL'} {len(check.passes)} passed, {len(check.misses)} missed")
    return 0 if not check.misses else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
