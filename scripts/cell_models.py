#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Verilog models of the netlist's cells from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

# Cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def liberty_files(platform):
    for vt in ("LVT", "SLVT"):
        for group in GROUPS:
            name = f"asap7sc7p5t_{group}_{vt}_SS_nldm_{RELEASES[group]}.lib"
            path = platform / name
            if not path.exists():
                path = platform / (name + ".gz")
            yield path


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def balanced_block(text, start):
    """Body between the brace at or after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index], index + 1
    raise ValueError("unbalanced braces")


def groups(body, kind):
    """Each (arguments, body) of a group such as pin (A) { ... } in body."""
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        inner, position = balanced_block(body, match.start())
        yield match.group(1).strip().strip('"'), inner


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    """Liberty Boolean function to a Verilog expression."""
    if function in ("1", "0"):
        return "1'b" + function
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\s+", " ", text)


def parse_cells(platform, wanted):
    cells = {}
    for path in liberty_files(platform):
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body, _ = balanced_block(text, match.start() + 1)
            cells[name] = body
    return cells


def model(name, body):
    inputs, outputs, functions = [], [], {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            functions[pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    for (states, ff_body) in groups(body, "ff"):
        state, inverse = [item.strip().strip('"') for item in states.split(",")]
        clock = attribute(ff_body, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(attribute(ff_body, 'next_state'))};"]

    for (states, latch_body) in groups(body, "latch"):
        state, inverse = [item.strip().strip('"') for item in states.split(",")]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({expression(attribute(latch_body, 'enable'))}) "
                  f"{state} = {expression(attribute(latch_body, 'data_in'))};"]

    # Integrated clock gate: a latch open while the clock is low
    if "statetable" in body:
        if set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: statetable of an unknown kind")
        lines += ["  reg IQ;", "  always @* if (!CLK) IQ = ENA | SE;"]

    for pin in outputs:
        if not functions[pin]:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(netlist):
    text = Path(netlist).read_text()
    return set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--platform", type=Path, default=PLATFORM)
    arguments = parser.parse_args()

    wanted = {name for name in netlist_cells(arguments.netlist) if not PHYSICAL.match(name)}
    cells = parse_cells(arguments.platform, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"cell_models: no Liberty for {', '.join(missing)}")

    header = ["// Generated from the kit's slow Liberty; zero-delay functional models", "`timescale 1ns/1ps"]
    Path(arguments.output).write_text("\n\n".join(header + [model(name, cells[name]) for name in sorted(cells)]) + "\n")
    print(f"cell_models: {len(cells)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
