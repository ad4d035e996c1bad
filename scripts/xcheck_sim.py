import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
CELL_LIBERTY = PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
SRAM_MODELS = ["RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CONTROLS = ["gfp_valid", "pready", "pslverr", "irq", "lb_frame", "mbist_done", "mbist_fail", "scan_out"]
RESET_NS = 200                        # above the 80 ns minimum, with every clock running
WATCH_NS = 4000                       # checked from release to the end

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
    print("XCHECK PASS" if passed else "XCHECK FAIL")
    sys.exit(0 if passed else 1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-15:]
        finish(False, f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def testbench(ports, reset):
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  rxfp dut (\n{connections}\n  );")
    lines += ["  integer unknown;", "  initial begin"]
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = 0;")
    release = RESET_NS if reset else 0
    lines += [
        f"    rx_rst_n = {0 if reset else 1}; sys_rst_n = {0 if reset else 1}; presetn = {0 if reset else 1};",
        f"    #{release} rx_rst_n = 1; sys_rst_n = 1; presetn = 1;",
        f"    #{WATCH_NS} $display(\"UNKNOWN %0d\", unknown);",
        "    $finish;",
        "  end",
        "  always #4.8225 rx_clk = ~rx_clk;",
        "  always #4.8225 sys_clk = ~sys_clk;",
        "  always #10 pclk = ~pclk;",
        "  initial unknown = 0;",
        # Outputs are sampled just before each rising system clock edge after release.
        "  always @(negedge sys_clk) begin",
        f"    if ($time > {release + 100}) begin",
    ]
    for name in CONTROLS:
        lines += [
            f"      if (^{name} === 1'bx) begin",
            "        unknown = unknown + 1;",
            f"        if (unknown < 20) $display(\"%0d ns: {name} = %b\", $time, {name});",
            "      end",
        ]
    lines += ["    end", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="*", help="RTL files; default: those of design.json")
    parser.add_argument("--work", default="build/backend/xcheck")
    parser.add_argument("--no-reset", action="store_true", help="never assert a reset, to see the check fail")
    arguments = parser.parse_args()

    files = arguments.files
    if files is None:
        files = json.loads(Path("design.json").read_text()).get("files") or []
    if not files:
        finish(False, "design.json lists no RTL files")
    missing = [name for name in files if not Path(name).exists()]
    if missing:
        finish(False, f"missing RTL files: {' '.join(missing)}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    # Icarus reads the RTL as written where it can. Where it cannot, Yosys elaborates the SystemVerilog and
    # writes plain Verilog for it. Note that this path turns a register that only its reset ever sets into
    # a constant X, which then fails here.
    models = [str(SRAM / "verilog" / name) for name in SRAM_MODELS]
    (work / "clock_gate.v").write_text(CLOCK_GATE)
    probe = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(work / "probe.vvp"), "-s", "rxfp",
                            *models, str(work / "clock_gate.v"), *files], capture_output=True, text=True)
    if probe.returncode == 0:
        sources = list(files)
        route = "RTL read by Icarus"
    else:
        script = [f"read_liberty -lib {CELL_LIBERTY}"]
        script += [f"read_liberty -lib {SRAM}/lib/{name}_typ_1p20V_25C.lib" for name in SRAMS]
        script += [f"read_slang --top rxfp {' '.join(files)}", "hierarchy -top rxfp", "proc", "opt_clean",
                   f"write_verilog -noattr {work}/rtl.v"]
        run(["yosys", "-q", "-p", "; ".join(script)], work / "elaborate.log")
        sources = [str(work / "rtl.v")]
        route = "RTL elaborated by Yosys, since Icarus stops at: " + \
            next((line for line in probe.stderr.splitlines() if "error" in line), "an unknown error")

    # PORTS
    ports = {}
    for path in sources:
        body = re.search(r"^module rxfp\b(.*?)^endmodule", Path(path).read_text(), re.S | re.M)
        if body:
            declarations = re.findall(r"^ {0,2}(input|output)\s+(?:logic\s+|wire\s+)?(\[\d+:\d+\])?\s*(\w+)",
                                      body.group(1), re.M)
            for direction, width, name in declarations:
                ports[name] = (direction, width)
    absent = [name for name in CONTROLS if name not in ports]
    if absent:
        finish(False, f"rxfp has no port {' '.join(absent)}")

    # SIMULATION
    (work / "xcheck_tb.v").write_text(testbench(ports, not arguments.no_reset))
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(work / "xcheck.vvp"), "-s", "xcheck_tb", *models,
         str(work / "clock_gate.v"), *sources, str(work / "xcheck_tb.v")], work / "compile.log")
    run(["vvp", "-n", str(work / "xcheck.vvp")], work / "run.log")
    print(route)

    output = (work / "run.log").read_text()
    for line in output.splitlines():
        if " ns: " in line:
            print(line)
    result = re.search(r"^UNKNOWN (\d+)$", output, re.M)
    passed = result is not None and int(result.group(1)) == 0
    finish(passed, f"{', '.join(CONTROLS)} sampled at every sys_clk cycle for {WATCH_NS} ns after "
                   f"{'a ' + str(RESET_NS) + ' ns reset' if not arguments.no_reset else 'no reset'}: "
                   f"{result.group(1) if result else 'no'} unknown samples")


main()
