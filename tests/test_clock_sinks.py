"""The clock-sink summary groups the early and late tails by clock gate and stops on a line it cannot read.

The small table follows the format that flow/clock_sinks.tcl writes; the bad one has a place that is no number.
"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "clock_sinks.py"
CASES = ROOT / "tests" / "cases"


def run(table):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / table)], capture_output=True, text=True)


def test_tails_by_gate():
    result = run("clock_sinks_small.tsv")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0] == "rx_clk: 1 sinks, latency min 5.700 median 5.700 max 5.700 ns, skew 0.000 ns"
    assert "sys_clk: 6 sinks, latency min 3.500 median 4.275 max 5.100 ns, skew 1.600 ns" in lines
    late = lines.index("  late by more than 0.50 ns: 2 sinks")
    assert lines[late + 1] == "         2  5.000 to 5.100 ns  x 900 to 950  y 300 to 320 um  u_b.g_tail[*].u_gate.u_cell"
    early = lines.index("  early by more than 0.50 ns: 1 sinks")
    assert lines[early + 1] == "         1  3.500 to 3.500 ns  x 400 to 400  y 800 to 800 um  u_c.u_capture_gate.u_cell"


def test_unread_line_fails():
    result = run("clock_sinks_bad.tsv")
    assert result.returncode != 0
    assert "unread line" in result.stderr
