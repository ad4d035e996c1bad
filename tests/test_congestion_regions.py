"""The congestion summary sorts gcells into floorplan regions and stops on a line it cannot read.

tests/cases/congestion_floorplan.txt is the head of a floorplan report written by flow/floorplan.tcl (the
frozen netlist's outline); the two small reports follow the global router's congestion report format.
"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "congestion_regions.py"
CASES = ROOT / "tests" / "cases"


def run(report):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / report), str(CASES / "congestion_floorplan.txt")],
                          capture_output=True, text=True)


def test_regions():
    result = run("congestion_small.rpt")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "3 overflowing gcells, overflow 6"
    assert "      3  Vertical    over g_dsk[2].u_sram_dsk.u_macro" in lines
    assert "      2  Horizontal  gap between banks 1 and 2" in lines
    assert "      1  Horizontal  middle channel" in lines


def test_unread_line_fails():
    result = run("congestion_bad.rpt")
    assert result.returncode != 0
    assert "unread line" in result.stderr
