import argparse
import csv
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
EXTRA_BITS = 96                       # shifted beyond the longest chain
HALF_PERIOD_NS = 20                   # 25 MHz shift clock

# Yosys leaves out the latch-based clock gate, so it is written here from the Liberty function.
CLOCK_GATE = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def finish(passed, message):
    print(message)
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-15:]
        finish(False, f"{' '.join(map(str, command[:2]))} failed, see {log}:\n" + "\n".join(tail))


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = chains.setdefault(int(row["chain"]), {"clock": row["clock"], "flops": []})
            chain["flops"].append(row["instance"])
    return chains


def port_list(netlist):
    text = Path(netlist).read_text()
    if not re.search(r"^module\s+rxfp\b", text, re.M):
        finish(False, f"no module rxfp found in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def testbench(ports, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module shift_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  rxfp dut (\n{connections}\n  );")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:15];")
    lines.append("  integer cycle, chain, errors, checked [0:15], mismatches [0:15];")
    lines.append("  integer length [0:15];")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = 0;")
    # Shift mode: test bypass on, every reset pin released, shift enabled, BIST off.
    lines += ["    test_mode = 1;", "    scan_en = 1;", "    rx_rst_n = 1;", "    sys_rst_n = 1;", "    presetn = 1;"]
    for index in range(16):
        length = len(chains[index]["flops"]) if index in chains else 0
        lines.append(f"    length[{index}] = {length};")
        lines.append(f"    checked[{index}] = 0;")
        lines.append(f"    mismatches[{index}] = 0;")
        bits = random.Random(index + 1).getrandbits(cycles)
        lines.append(f"    pattern[{index}] = {cycles}'h{bits:x};")
    lines += [
        f"    rx_clk = 0; sys_clk = 0; pclk = 0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      for (chain = 0; chain < 16; chain = chain + 1) scan_in[chain] = pattern[chain][cycle];",
        f"      #{HALF_PERIOD_NS} rx_clk = 1; sys_clk = 1; pclk = 1;",
        f"      #{HALF_PERIOD_NS} rx_clk = 0; sys_clk = 0; pclk = 0;",
        # After cycle+1 edges the last flop holds the bit applied length edges earlier.
        "      for (chain = 0; chain < 16; chain = chain + 1) begin",
        "        if (length[chain] > 0 && cycle + 1 >= length[chain]) begin",
        "          checked[chain] = checked[chain] + 1;",
        "          if (scan_out[chain] !== pattern[chain][cycle + 1 - length[chain]]) begin",
        "            if (mismatches[chain] < 3)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       pattern[chain][cycle + 1 - length[chain]]);",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    errors = 0;",
        "    for (chain = 0; chain < 16; chain = chain + 1) begin",
        "      $display(\"CHAIN %0d length %0d checked %0d mismatches %0d\", chain, length[chain], checked[chain],",
        "               mismatches[chain]);",
        "      if (length[chain] == 0 || checked[chain] == 0 || mismatches[chain] != 0) errors = errors + 1;",
        "    end",
        "    $display(\"SHIFT ERRORS %0d\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/backend/final.v")
    parser.add_argument("--chains", default="build/backend/scan_chains.tsv")
    parser.add_argument("--work", default="build/backend/shift_sim")
    parser.add_argument("--shorten", type=int, default=0,
                        help="expect chain 0 to be this many flops shorter than the order file says, to see a failure")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not Path(path).exists():
            finish(False, f"{path} is missing")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(16)):
        finish(False, f"the order file lists chains {sorted(chains)}, 0 to 15 expected")
    if arguments.shorten:
        chains[0]["flops"] = chains[0]["flops"][arguments.shorten:]

    # CELL MODELS
    script = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {CELL_LIBERTY}",
              f"write_verilog -noattr {work}/cells.v", "design -reset"]
    script += [f"read_liberty -lib {SRAM_LIBERTY}/{name}_typ_1p20V_25C.lib" for name in SRAMS]
    script.append(f"write_verilog -noattr -blackboxes {work}/macros.v")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "models.log")
    (work / "clock_gate.v").write_text(CLOCK_GATE)

    # BENCH
    cycles = max(len(chain["flops"]) for chain in chains.values()) + EXTRA_BITS
    (work / "shift_tb.v").write_text(testbench(port_list(arguments.netlist), chains, cycles))
    run(["iverilog", "-g2005", "-o", str(work / "shift.vvp"), "-s", "shift_tb", str(work / "cells.v"),
         str(work / "macros.v"), str(work / "clock_gate.v"), arguments.netlist, str(work / "shift_tb.v")],
        work / "compile.log")
    run(["vvp", "-n", str(work / "shift.vvp")], work / "run.log")

    # RESULT
    output = (work / "run.log").read_text()
    summary = re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+)$", output, re.M)
    errors = re.search(r"^SHIFT ERRORS (\d+)$", output, re.M)
    for chain, length, checked, mismatches in summary:
        print(f"chain {int(chain):2d}  {chains[int(chain)]['clock']:<8} {int(length):5d} flops  "
              f"{int(checked):5d} bits compared  {int(mismatches)} wrong")
    passed = errors is not None and int(errors.group(1)) == 0 and len(summary) == 16
    finish(passed, f"{sum(len(chain['flops']) for chain in chains.values())} flops in 16 chains, "
                   f"{cycles} shift cycles at 25 MHz, log {work / 'run.log'}")


main()
