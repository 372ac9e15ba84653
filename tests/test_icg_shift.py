# ============================================================================
# test_icg_shift.py  OpenSTA and the ASAP7 clock gate in shift
# ============================================================================

import os
import re
import subprocess
from pathlib import Path

CASE = Path(__file__).resolve().parent / "icg_shift"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def results():
    run = subprocess.run(["sta", "-no_splash", "-exit", str(CASE / "icg_shift.tcl")],
                         env={**os.environ, "FLOW_HOME": FLOW_HOME},
                         capture_output=True, text=True, timeout=120, check=True)
    found = {}
    for line in run.stdout.splitlines():
        match = re.match(r"result (\S+)\s+second/SI (untimed|hold slack (-?[\d.]+) ps)$", line)
        if match:
            found[match.group(1)] = None if match.group(2) == "untimed" else float(match.group(3))
    assert set(found) == {"free", "port_se", "port_ena", "flop_se", "gate_se_0"}, run.stdout
    return found


# A constant 1 on the gate's SE or ENA leaves only the falling arc to GCLK,
# so the flop behind it has no rising clock edge and no hold check. The
# flow's shift session depends on the last case, which keeps the check.
def test_gate_held_open_drops_shift_hold():
    found = results()
    assert found["free"] is not None
    assert found["port_se"] is None
    assert found["port_ena"] is None
    assert found["flop_se"] == found["free"]
    assert found["gate_se_0"] == found["free"]
