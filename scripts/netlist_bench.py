# ============================================================================
# netlist_bench.py  Shared parts of the gate-level simulations
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import cell_models  # noqa: E402

SRAM_MODEL = ROOT / "tb" / "cells" / "fakeram_256x64.sv"


def top_ports(netlist, top="ddb_channel"):
    """(direction, width, name) of each port of the top module."""
    text = Path(netlist).read_text()
    start = text.index(f"module {top}")
    end = text.index("endmodule", start)
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;",
                             text[start:end], re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, width, name))
    if not ports:
        sys.exit(f"no ports found for {top} in {netlist}")
    return ports


def declarations(ports):
    lines = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    return "\n".join(lines)


def instance(ports):
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    return f"  ddb_channel dut (\n{connections}\n  );"


def write_models(netlist, folder):
    models = folder / "cells.v"
    wanted = {name for name in cell_models.netlist_cells(netlist) if not cell_models.PHYSICAL.match(name)}
    cells = cell_models.parse_cells(cell_models.PLATFORM, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"no Liberty for {', '.join(missing)}")
    models.write_text("`timescale 1ns/1ps\n\n" +
                      "\n\n".join(cell_models.model(name, cells[name]) for name in sorted(cells)) + "\n")
    return models


def run_icarus(folder, sources, top, timeout):
    """Compile and run; returns the simulator's output, or exits on a failure to run."""
    binary = (folder / f"{top}.vvp").resolve()
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(source) for source in sources]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    if compiled.returncode != 0:
        sys.exit(f"iverilog failed:\n{compiled.stdout}{compiled.stderr}")
    ran = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout, cwd=folder)
    if ran.returncode != 0:
        sys.exit(f"vvp failed:\n{ran.stdout}{ran.stderr}")
    return ran.stdout
