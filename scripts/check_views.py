#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views against the routed block
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DESIGN = "ddb_channel"

# Frozen outline (specification, section 5.10)
OUTLINE_UM = (215.055, 143.370)
OUTLINE_EPSILON_UM = 0.0005

# Pin edges (specification, section 5.6). The clock pin moved from the west
# edge to the north edge after run 6.
EDGES = {
    "west":  ["img_valid", "img_ready", "img_data", "ref_valid", "ref_ready", "ref_data", "rst_n"],
    "south": ["thru_in"],
    "north": ["clk", "thru_out"],
    "east":  ["rec_valid", "rec_ready", "rec_data", "hclk", "hresetn", "hsel", "haddr", "htrans",
              "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "scan_en",
              "test_mode", "scan_in", "scan_out"],
}

# An arc of the view may differ from the flat block's by at most the SDC's
# hold uncertainty, the smallest margin the block is timed with. A larger
# error could hide a hold miss at the chip level.
TOLERANCE_PS = 8.0

CORNERS = {"slow": "SS 0.63 V 100 C", "fast": "FF 0.77 V 0 C"}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{DESIGN}\b(.*?)^END\s+{DESIGN}\b", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"CHECK_VIEWS FAIL: no MACRO {DESIGN} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"CHECK_VIEWS FAIL: no SIZE in MACRO {DESIGN} of {path}")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        boxes = [tuple(float(value) for value in box)
                 for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "boxes": boxes,
        }
    return (float(size.group(1)), float(size.group(2))), pins


def pin_edges(boxes, width, height):
    edges = set()
    for x0, y0, x1, y1 in boxes:
        if min(x0, x1) <= OUTLINE_EPSILON_UM:
            edges.add("west")
        if max(x0, x1) >= width - OUTLINE_EPSILON_UM:
            edges.add("east")
        if min(y0, y1) <= OUTLINE_EPSILON_UM:
            edges.add("south")
        if max(y0, y1) >= height - OUTLINE_EPSILON_UM:
            edges.add("north")
    return edges


def check_lef(path):
    failures = []
    (width, height), pins = read_lef(path)
    print(f"LEF {path}")
    print(f"  size {width:.3f} x {height:.3f} um, frozen {OUTLINE_UM[0]:.3f} x {OUTLINE_UM[1]:.3f} um")
    if abs(width - OUTLINE_UM[0]) > OUTLINE_EPSILON_UM or abs(height - OUTLINE_UM[1]) > OUTLINE_EPSILON_UM:
        failures.append(f"LEF size {width:.3f} x {height:.3f} um is not the frozen outline")

    expected = {base: edge for edge, bases in EDGES.items() for base in bases}
    seen = defaultdict(int)
    counts = defaultdict(int)
    misplaced = defaultdict(list)
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        if base not in expected:
            failures.append(f"LEF pin {name} is not a port of the block")
            continue
        seen[base] += 1
        edges = pin_edges(pin["boxes"], width, height)
        counts[" and ".join(sorted(edges)) or "inside"] += 1
        if edges != {expected[base]}:
            misplaced[base].append(f"{name} ({', '.join(sorted(edges)) or 'no edge'})")
    for base, names in misplaced.items():
        failures.append(f"LEF has {len(names)} of {seen[base]} {base} pins off the {expected[base]} "
                        f"edge: {', '.join(names[:3])}{' ...' if len(names) > 3 else ''}")
    for base in expected:
        if base not in seen:
            failures.append(f"LEF has no pin {base}")

    for edge, count in sorted(counts.items()):
        print(f"  {edge:<6} {count:4d} pins")
    return pins, failures


# ----------------------------------------------------------------------------
# Black-box top
# ----------------------------------------------------------------------------

def write_wrapper(pins, path):
    buses = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = "input" if pin["direction"] == "INPUT" else "output"
        width, _ = buses.get(base, (None, direction))
        if index is not None:
            width = max(width or 0, index + 1)
        buses[base] = (width, direction)

    lines = [f"module ddb_view_top ({', '.join(sorted(buses))});"]
    for base, (width, direction) in sorted(buses.items()):
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {vector}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses))
    lines.append(f"  {DESIGN} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def read_session(text, log):
    timing, latency = {}, {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] in (["VIEW_TIMING"], ["VIEW_NOMINAL"]) and len(fields) == 6:
            tag, group, delay, slack, arc, port = fields
            timing[(tag, group, delay)] = None if slack == "none" else (float(slack), float(arc), port)
        elif fields[:1] == ["VIEW_LATENCY"] and len(fields) == 3:
            latency[fields[1]] = float(fields[2])
        elif re.match(r"^(\[ERROR|Error)", line):
            raise SystemExit(f"CHECK_VIEWS FAIL: {line.strip()} (log {log})")
    return timing, latency


def run_session(command, environment, log):
    result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    timing, latency = read_session(result.stdout, log)
    if result.returncode != 0 or not timing:
        raise SystemExit(f"CHECK_VIEWS FAIL: {command[0]} ended with {result.returncode}, "
                         f"{len(timing)} slacks read (log {log})")
    return timing, latency


def check_corner(corner, arguments, wrapper, out):
    failures = []
    threads = str(arguments.threads)
    common = {"VIEW_CORNER": corner, "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}

    if arguments.flat_logs:
        log = Path(arguments.flat_logs) / f"flat_{corner}.log"
        if not log.is_file():
            return [f"{corner}: no flat session log {log}"]
        flat, latency = read_session(log.read_text(), log)
        if not flat:
            return [f"{corner}: no flat timing in {log}"]
    else:
        flat, latency = run_session(
            ["openroad", "-threads", threads, "-no_init", "-exit", "scripts/view_timing.tcl"],
            {**common, "VIEW_SIDE": "flat", "VIEW_DATABASE": arguments.database,
             "VIEW_SPEF": str(Path(arguments.views) / f"{DESIGN}_{corner}.spef"),
             "FLOW_BUILD": str(out), "NUM_CORES": threads,
             "SDC_FILES": str(Path(arguments.sdc_dir) / f"{DESIGN}.func.sdc")},
            out / f"flat_{corner}.log")
    for clock in ("clk", "hclk"):
        if clock not in latency:
            failures.append(f"{corner}: no mean arrival of {clock} from the flat session")
            return failures
    model, _ = run_session(
        ["sta", "-threads", threads, "-no_splash", "-no_init", "-exit", "scripts/view_timing.tcl"],
        {**common, "VIEW_SIDE": "model", "VIEW_WRAPPER": str(wrapper),
         "VIEW_LIBERTY_LATE": str(Path(arguments.views) / f"{DESIGN}_{corner}.lib"),
         "VIEW_LIBERTY_EARLY": str(Path(arguments.views) / f"{DESIGN}_{corner}_early.lib"),
         "VIEW_CLK_LATENCY": f"{latency['clk']:.2f}", "VIEW_HCLK_LATENCY": f"{latency['hclk']:.2f}"},
        out / f"model_{corner}.log")

    print(f"\n{corner} corner ({CORNERS[corner]}), mean arrival clk {latency['clk']:.1f} ps, "
          f"hclk {latency['hclk']:.1f} ps. Arcs and slacks in ps, nominal is the flat block "
          f"without derates.")
    if arguments.flat_logs:
        print(f"  flat timing read from {Path(arguments.flat_logs) / f'flat_{corner}.log'}")
    print(f"  {'group':<13} {'check':<6} {'view':>8} {'flat':>8} {'diff':>7} {'nominal':>8} {'diff':>7} "
          f"{'slack':>8} {'flat':>8}  worst port of the view")
    groups = list(dict.fromkeys(group for _, group, _ in model))
    for delay, group in [(delay, group) for delay in ("max", "min") for group in groups]:
        check = "setup" if delay == "max" else "hold"
        view = model[("VIEW_TIMING", group, delay)]
        flat_side = flat.get(("VIEW_TIMING", group, delay))
        nominal = flat.get(("VIEW_NOMINAL", group, delay))
        if view is None or flat_side is None or nominal is None:
            failures.append(f"{corner} {group} {check}: no path in the {'view' if view is None else 'flat block'}")
            continue
        (view_slack, view_arc, port), (flat_slack, flat_arc, _) = view, flat_side
        difference = view_arc - flat_arc
        notes = []
        if view_slack < 0:
            failures.append(f"{corner} {group} {check}: slack {view_slack:.1f} ps through the view misses the budget")
            notes.append("budget missed")
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{corner} {group} {check}: arc {view_arc:.1f} ps in the view against "
                            f"{flat_arc:.1f} ps flat, {difference:+.1f} ps beyond {TOLERANCE_PS:.0f} ps")
            notes.append("beyond tolerance")
        print(f"  {group:<13} {check:<6} {view_arc:8.1f} {flat_arc:8.1f} {difference:+7.1f} {nominal[1]:8.1f} "
              f"{view_arc - nominal[1]:+7.1f} {view_slack:8.1f} {flat_slack:8.1f}  {port}"
              f"{'  (' + ', '.join(notes) + ')' if notes else ''}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--database", default="build/flow/6_final.odb")
    parser.add_argument("--sdc-dir", default="build/views/sdc_in")
    parser.add_argument("--lef", help="LEF to check instead of the views' own")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--flat-logs", help="folder of earlier flat sessions' logs, read in place of new ones")
    parser.add_argument("--out", default="build/check_views")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    lef = arguments.lef or str(Path(arguments.views) / f"{DESIGN}.lef")
    pins, failures = check_lef(lef)

    # An empty corner list checks the LEF alone
    corners = [name for name in arguments.corners.split(",") if name]
    wrapper = out / "ddb_view_top.v"
    write_wrapper(pins, wrapper)
    for corner in corners:
        if corner not in CORNERS:
            raise SystemExit(f"CHECK_VIEWS FAIL: unknown corner {corner}")
        failures += check_corner(corner, arguments, wrapper, out)

    print()
    for failure in failures:
        print(f"CHECK_VIEWS FAIL: {failure}")
    if failures:
        sys.exit(1)
    timing = (f"port timing at {' and '.join(corners)} within {TOLERANCE_PS:.0f} ps of the flat block"
              if corners else "timing not checked")
    print(f"CHECK_VIEWS pass: outline, pin edges, {timing}")


if __name__ == "__main__":
    main()
