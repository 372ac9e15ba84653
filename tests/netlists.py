# ============================================================================
# netlists.py  Small gate-level netlists for the own-check tests
# ============================================================================

from pathlib import Path

LVT = "_ASAP7_75t_L"
SLVT = "_ASAP7_75t_SL"


class Netlist:
    def __init__(self, top="ddb_channel"):
        self.top = top
        self.ports = []
        self.wires = []
        self.cells = []

    def port(self, direction, name, width=1):
        self.ports.append((direction, name, width))

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, master, name, **pins):
        self.cells.append((master, name, pins))

    def text(self):
        lines = [f"module {self.top} ({', '.join(name for _, name, _ in self.ports)});"]
        for direction, name, width in self.ports:
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {direction} {vector}{name};")
        lines += [f"  wire {name};" for name in self.wires]
        lines.append("")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} \\{name}  ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def write(self, path):
        Path(path).write_text(self.text())
        return path

