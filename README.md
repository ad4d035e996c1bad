# rxfp

rxfp is the receive OC-192 framer, pointer processor and VCAT deskew of an Ethernet-over-SONET line chip. It takes
96-bit line words from the SFI-4 gearbox on rx_clk, finds the frame at any of 96 bit offsets, descrambles it, checks
B1 and B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with B3 and the H4 multiframe, and deskews up to
eight VC-4-Xv groups in nine two-port SRAMs. Each group's payload leaves east on sys_clk in sequence order, 12 bytes a
cycle under valid/ready, and the aligned line word goes back to the transmit framer with a fixed six-cycle latency.
The block is one flat level in IHP SG13G2 at 103.68 MHz with 13 SRAM macros.

![Placed layout: pointer macros west, three deskew banks in the middle, standard cells in blue](doc/layout.png)

Global placement at commit 2dfec50 (run placement-area-mapping): the four pointer macros in the west column, the
nine deskew macros in three banks, 108,843 cells on a core of 4,419 x 2,215 µm.

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. Nothing is signed off yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, rx_clk and sys_clk | 9.645 ns at slow_1p08V_125C, 5% OCV; at placement within -0.48 ns | setup WNS -11.73 ns (rx_clk), -6.27 ns (sys_clk) after placement and timing repair | placement-pipelined, e546045 |
| clock, pclk | 20 ns | +6.43 ns | placement-pipelined, e546045 |
| size | about 31,000 cells; sign-off allows 1.5 x 62,000 | 111,410 cells, 27,398 scan flops | placement-pipelined, e546045 |
| members of the workload group | at least 32 | 64 | bench `+test=workload`, e546045 |
| throughput per member | at least 179.7 bytes per kcycle | 180.6 (11,556 at 64 members) | bench `+test=workload`, e546045 |
| loopback latency | at most 6 rx_clk cycles, fixed | 6 on every word of every run, offsets 0, 40, 95 and random | bench, e546045 |
| maximum differential delay | at least 29 µs at 64 members | 29.06 µs (136 ring words), enforced while aligned | bench `+test=dr6`, e546045 |
| `gfp_ready` stall allowance | stated | 66 sys_clk cycles at the maximum delay | bench `+test=dr6`, e546045 |
| memory BIST | all 13 macros within 50,000 cycles | 20,526 sys_clk cycles, pass (RTL; final netlist not yet) | bench `+test=mbist`, e546045 |
| bench coverage | 90% of lines and branches | pass | signoff coverage, 1950a0f |
| utilization, aspect | 54%, about 2:1 | 54.0%, 4,456.32 x 2,230.20 µm (2.00:1) | placement-pipelined, e546045 |
| macro area | at least 2,579,000 µm² | 2,579,462 µm² | placement-pipelined, e546045 |
| IR drop, DRC, LVS, antenna, fill, decap, spares | as in the specification | not run on the full design | |

## Status

Closed:

- The whole RTL at full size (`MEMBERS` = 64, 13 macros), the specification, interface and review table, the Python
  reference model and the Murphi models of the deskew protocol.
- The testbench: all twelve runs pass under sign-off, including the design-review cases DR-1 to DR-4 and DR-6, the
  resets alone and together, and BIST. Coverage passes.
- Constraints for the three modes and the flow through synthesis, floorplan, power grid, global placement and
  placement repair. CI runs the bench with mutants, global placement with its checks and the early sign-off.

Open (each listed in `signoff/pending` with its figure):

- Size: 111,410 cells against about 31,000 planned; the sign-off size check allows 93,000. `MEMBERS` stays 64
  because fewer member entries break the ring position and leave groups on the higher paths unreceivable (see
  `doc/design_review.rst`, R2-2 and R2-3); the deskew units hold 67,000 cells.
- Placed timing misses the 5% bar (-0.48 ns) by far. Pipelining the read output cut the sys_clk total negative slack
  from -15,011 ns to -2,600 ns, but the fetch side still uses the alignment unit's member table combinationally
  (-13.60 ns after repair_design), and the A-port address logic is spread across the die with unrepaired slews
  (-26.87 ns on rx_clk after repair_design). Timing repair on the worst endpoints leaves -11.73 ns (rx_clk) and
  -6.27 ns (sys_clk). See `runs/placement-pipelined.rst`.
- Mutants at e546045: 24 of 30 caught in the all-modules draw (80% against 85%) and 17 of 20 in the control draw
  (passes). The six survivors of the first draw (hunt offset encoding, B1 keystream parity, BIST drain count, a
  reader block count bit, group 0's idle synchroniser, the H3 column in lane group 3) and three of the second
  (pointer AIS slot strobe, a write-port queue bit, the spread tracking flag) need better tests; they are listed in
  `signoff/pending`. The mutant run takes about 50 minutes in CI.
- The back end (scan, clock trees, routing, fill, GDS) has run only on a stand-in placement, so no routed database,
  no GDS and no whole sign-off run exist yet. RTL freeze is not declared.
- The bench takes about 800 s of simulation in all against the 40 s aimed at, because the design simulates at
  about 25 µs of line time per second; gate-level simulation will be slow.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rxfp.sv` is the top |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model (`rxfp_model.py`) and the Murphi protocol models (`murphi/`) |
| `tests/` | reference model tests; `tests/cases/` holds inputs that the project's own checks use |
| `constraints/` | one SDC per mode (`func`, `shift`, `bist`) and the shared clock, port and crossing files |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks (floorplan, spares, decap, scan shift, four-state simulation) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`pending`) |
| `doc/` | specification (`plan.rst`), interface, design review, testbench plan |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every check and gives the
verdict), Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the
IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow's ihp-sg13g2 platform under `$FLOW_HOME`. `make model` also
needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): reference model tests, lint, the bench under sign-off, the flow through global placement with its checks, and the early sign-off on the placed database |
| `make bench` | `signoff run signoff/rxfp.toml --only lock,design,bench` |
| `make model` | the Murphi models (outside CI, about seven minutes) |
| `make synth floorplan pdn gpl place` | the flow stages, each rerun when its inputs' content changes |
| `make signoff` | every stage to GDS, then the whole sign-off and the own checks |

`build/` holds every product; it may be a link to a cache folder.
