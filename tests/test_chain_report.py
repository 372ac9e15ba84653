# ============================================================================
# test_chain_report.py  Chain report from traced chains, whole and broken
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "eco" / "chain_report.py"
CHAINS = 8


def traced_chains():
    chains = []
    for chain in range(CHAINS):
        elements = [["flop", f"u_unit{chain}/register\\[{step}\\]$_DFF_P_", "clk", 0] for step in range(3 + chain % 2)]
        if chain == 7:
            elements[1:1] = [["lockup", "scan_lockup_7_0", "clk", 0], ["flop", "u_bridge/held", "hclk", 0],
                             ["lockup", "scan_lockup_7_1", "hclk", 0]]
        if chain == 2:
            elements[1][1] = "u_bridge/u_sync/first_stage"
            elements[1][3] = 1
        chains.append({"index": chain, "end": f"scan_out[{chain}]", "problem": "", "elements": elements})
    return chains


def run_report(tmp_path, chains, before=None):
    layout = tmp_path / "6_final.layout.json"
    layout.write_text(json.dumps({"chains": chains}))
    report = tmp_path / "eco.scan.rpt"
    command = [sys.executable, str(SCRIPT), str(layout), str(report)]
    if before is not None:
        before_file = tmp_path / "before.scan.rpt"
        before_file.write_text(before)
        command += ["--before", str(before_file)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, report


def test_report_matches_clock_tree_format(tmp_path):
    code, output, report = run_report(tmp_path, traced_chains())
    assert code == 0, output
    lines = report.read_text().splitlines()
    assert lines[0] == f"{'chain':<6} {'length':<7} {'first':<50} last"
    first = "u_unit0/register\\[0\\]$_DFF_P_"
    assert lines[1] == f"{0:<6} {3:<7} {first:<50} u_unit0/register\\[2\\]$_DFF_P_"
    assert lines[8].split()[:2] == ["7", "5"]
    assert lines[9:] == ["lockup_latches 2", "synchronizer_pairs 1"]
    assert "CHAIN_REPORT pass: 8 chains, 29 flops, 2 lockup latches, 1 synchronizer pairs" in output


def test_report_reads_as_scan_shift_input(tmp_path):
    sys.path.insert(0, str(SCRIPT.parents[1] / "scripts"))
    import scan_shift

    code, output, report = run_report(tmp_path, traced_chains())
    assert code == 0, output
    assert scan_shift.chain_lengths(report) == {0: 3, 1: 4, 2: 3, 3: 4, 4: 3, 5: 4, 6: 3, 7: 5}


def test_growth_against_earlier_report(tmp_path):
    before = "chain  length  first last\n" + "".join(f"{chain} 3 a b\n" for chain in range(CHAINS))
    code, output, _ = run_report(tmp_path, traced_chains(), before)
    assert code == 0, output
    assert any(line.split() == ["7", "3", "5", "+2"] for line in output.splitlines()), output


def test_broken_chain_fails_without_report(tmp_path):
    chains = traced_chains()
    chains[4]["end"] = "none"
    chains[4]["problem"] = "2 scan successors after 3 elements"
    code, output, report = run_report(tmp_path, chains)
    assert code == 1, output
    assert "CHAIN_REPORT FAIL chain 4 reaches none after 3 flops 2 scan successors after 3 elements" in output
    assert not report.exists()


def test_missing_chain_fails(tmp_path):
    code, output, report = run_report(tmp_path, traced_chains()[:-1])
    assert code == 1, output
    assert "expected 0 to 7" in output
    assert not report.exists()


def test_unreadable_dump_fails(tmp_path):
    layout = tmp_path / "broken.json"
    layout.write_text("{ not json")
    result = subprocess.run([sys.executable, str(SCRIPT), str(layout), str(tmp_path / "out.rpt")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
