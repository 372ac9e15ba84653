# ============================================================================
# test_accumulator_compare.py  Loop slack table of two releases
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "eco" / "accumulator_compare.py"
CORNER = "SS 0.63 V 100 C, 5% OCV, extracted parasitics"


def slack_report(path, slacks, corner=CORNER):
    lines = [f"database   {path.stem}.odb", f"corner     {corner}", "",
             f"{'lane':<16} {'loop':<5} {'slack_ps':>9} {'depth':>6} {'slvt_%':>6}  {'start':<36} end"]
    for (lane, loop), slack in slacks.items():
        name = f"g_lane[{lane}].u_lane"
        lines.append(f"{name:<16} {loop:<5} {slack:9.1f} {14:6d} {50.0:6.1f}  {name + '/' + loop + '[1]$_DFF_P_':<36} "
                     f"{name}/{loop}[2]$_DFF_P_")
    path.write_text("\n".join(lines) + "\n")
    return path


def release_slacks(shift=0.0):
    slacks = {}
    for lane in range(4):
        slacks[(lane, "sum1")] = 130.0 - 20 * lane
        slacks[(lane, "sum2")] = 140.0 - 20 * lane + (shift if lane == 3 else 0.0)
    slacks[(2, "sum2")] = 60.0
    return slacks


def run_compare(tmp_path, before, after):
    table = tmp_path / "accumulator_compare.rst"
    result = subprocess.run([sys.executable, str(SCRIPT), str(before), str(after), "--out", str(table)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, table


def test_worst_loop_of_each_lane(tmp_path):
    before = slack_report(tmp_path / "before.rpt", release_slacks())
    after = slack_report(tmp_path / "after.rpt", release_slacks(shift=-15.5))
    code, output, table = run_compare(tmp_path, before, after)
    assert code == 0, output
    lines = table.read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if line.startswith("====")]
    rows = [line.split() for line in lines[rules[1] + 1:rules[2]]]
    assert rows == [
        ["0", "+130.0", "(sum1)", "+130.0", "(sum1)", "+0.0"],
        ["1", "+110.0", "(sum1)", "+110.0", "(sum1)", "+0.0"],
        ["2", "+60.0", "(sum2)", "+60.0", "(sum2)", "+0.0"],
        ["3", "+70.0", "(sum1)", "+64.5", "(sum2)", "-5.5"],
    ]
    assert "ACCUMULATOR_COMPARE pass: 4 lanes, worst slack +60.0 ps before and +60.0 ps after" in output


def test_loop_missing_after_fails(tmp_path):
    slacks = release_slacks()
    del slacks[(1, "sum2")]
    before = slack_report(tmp_path / "before.rpt", release_slacks())
    after = slack_report(tmp_path / "after.rpt", slacks)
    code, output, table = run_compare(tmp_path, before, after)
    assert code == 1, output
    assert "ACCUMULATOR_COMPARE FAIL: the reports time different loops" in output
    assert not table.exists()


def test_other_parasitics_fail(tmp_path):
    before = slack_report(tmp_path / "before.rpt", release_slacks())
    after = slack_report(tmp_path / "after.rpt", release_slacks(), corner="SS 0.63 V 100 C, 5% OCV, placement estimated parasitics")
    code, output, _ = run_compare(tmp_path, before, after)
    assert code == 1, output
    assert "timed apart" in output


def test_missing_report_fails(tmp_path):
    before = slack_report(tmp_path / "before.rpt", release_slacks())
    code, output, _ = run_compare(tmp_path, before, tmp_path / "absent.rpt")
    assert code == 2, output
    assert "ACCUMULATOR_COMPARE FAIL" in output
