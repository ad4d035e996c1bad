# rxfp

rxfp is the receive OC-192 framer, pointer processor and VCAT deskew of an Ethernet-over-SONET line chip. It takes
96-bit line words from the SFI-4 gearbox on rx_clk, finds the frame at any of 96 bit offsets, descrambles it, checks
B1 and B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with B3 and the H4 multiframe, and deskews up to
eight VC-4-Xv groups in nine two-port SRAMs. Each group's payload leaves east on sys_clk in sequence order, 12 bytes a
cycle under valid/ready, and the aligned line word goes back to the transmit framer with a fixed six-cycle latency.
The block is one flat level in IHP SG13G2 at 103.68 MHz with 13 SRAM macros.

![Routed layout: pointer macros west, three deskew banks in the middle, standard cells in blue, global-routing overflow in red](doc/layout.png)

Final database of the frozen RTL at commit ef39c49 with the flow of 6769f32 (run third-full-pass): the four pointer
macros in the west column, the nine deskew macros in three banks, 178,173 cells without decap and fill on a core of
4,529.76 x 2,268.00 µm, and in red the gcells where global routing overflowed (18,342 in all).

## RTL freeze

The RTL is frozen at commit ef39c49. The die outline is 4,565.28 x 2,305.80 µm (10.53 mm²), with a core of
4,529.76 x 2,268.00 µm (10.27 mm²) at 54% utilization. From here on an RTL change needs a reason from a report, a
review item or a failing test.

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. Nothing is signed off yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, rx_clk and sys_clk | 9.645 ns at slow_1p08V_125C, 5% OCV; at placement within -0.48 ns | setup WNS +0.227 ns (rx_clk), +0.020 ns (sys_clk) after placement and timing repair | placement-freeze, ef39c49 |
| clock, pclk | 20 ns | +6.44 ns at placement | placement-freeze, ef39c49 |
| timing after the clock tree | 9.645 ns, 5% OCV | setup -0.730 ns (rx_clk), -0.445 ns (sys_clk); hold -1.391 ns (rx_clk, slow) | third-full-pass, ef39c49 |
| routed timing | every mode and corner | func mode, the flow's extraction of a dirty route: setup -0.687 ns (TNS -88.7), hold -1.213 ns (slow), -0.578 ns (fast); sign-off's figures not yet reported | third-full-pass, ef39c49 |
| size | about 31,000 cells; sign-off allows 1.5 x 62,000 | 119,380 cells, 29,004 scan flops | placement-freeze, ef39c49 |
| members of the workload group | at least 32 | 64 | bench `+test=workload`, ef39c49 |
| throughput per member | at least 179.7 bytes per kcycle | 180.6 (11,556 at 64 members) | bench `+test=workload`, ef39c49 |
| loopback latency | at most 6 rx_clk cycles, fixed | 6 on every word of every run, every hunt offset | bench, ef39c49 |
| maximum differential delay | at least 29 µs at 64 members | 29.06 µs (136 ring words), enforced while aligned | bench `+test=dr6`, ef39c49 |
| `gfp_ready` stall allowance | stated | 66 sys_clk cycles at the maximum delay, and 94 without loss | bench `+test=dr6`, ef39c49 |
| memory BIST | all 13 macros within 50,000 cycles | 20,526 sys_clk cycles, pass on the RTL; passes on the final netlist under gatesim | bench `+test=mbist`, ef39c49; third-full-pass |
| bench coverage | 90% of lines and branches | pass | signoff coverage, ef39c49 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%) and 15 of 20 (75%) | signoff mutants, 8c21a41 |
| utilization, aspect | 54%, about 2:1 | 54.0% synthesized, 63.9% final (own check allows 60%), 4,529.76 x 2,268.00 µm (2.00:1) | placement-freeze, third-full-pass, ef39c49 |
| macro area | at least 2,579,000 µm² | 2,579,462 µm² | placement-freeze, ef39c49 |
| clock-domain crossings | every crossing listed with its scheme | 14 of 15 items pass on the final netlist; the reader's group-table copy is open | third-full-pass, ef39c49 |
| clock skew | ports near their mean arrival | 1.725 ns (rx_clk), 0.830 ns (sys_clk) at the slow corner | third-full-pass, ef39c49 |
| routing, DRC, LVS, antenna, IR drop, fill | as in the specification | global routing overflows by 18,342; the router's first pass left 362,834 violations; 1,571 antenna nets; LVS: 4,085 shorts, 106 faults at the 2P macros' edge; DRC and IR drop not yet reported by sign-off; the next floorplan leaves no overflow at global routing before the tree | third-full-pass, ef39c49; floorplan-channels, 90234db |

## Status

Closed:

- The whole RTL at full size (`MEMBERS` = 64, 13 macros), the specification, interface and review table, the Python
  reference model and the Murphi models of the deskew protocol. The RTL is frozen.
- The testbench: all twelve runs pass under sign-off on the frozen RTL. They now also cover every hunt offset,
  single B1 bits with exact counts, justifications on every lane group, AIS on every STS-1 of a concatenation,
  `sys_rst_n` restarts with a fresh start word, a ring overrun and the spread refusal. One of them found a real
  fault in the alignment unit's commit (review item OWN-7), now fixed. Coverage passes and joins CI.
- Mutants pass both draws at 8c21a41: 27 of 30 over all modules and 15 of 20 in control logic. The framing run now
  reads every path's status before and after each offset move, and dr6 adds a stall that only the blocks read
  ahead absorb. The three survivors of the first draw are keystream bit 86 (it XORs to zero over every frame, so
  B1 never changes), the BIST drain count (it needs a macro model with an injected fault) and the member 63 grant
  flag that is not reset. The mutant run takes about 95 minutes at 7 jobs.
- Placed timing meets the 5% bar on every clock (run placement-freeze), after register fixes in the deskew write,
  the pointer processor, the deskew read and the line-side register bank (run placement-register-fixes).
- The clock-domain crossings are listed in `signoff/rxfp.toml`. The crossings check passed on the stitched
  design of the first full pass; on the final netlist one item is open (below).
- On the routed database of run third-full-pass, sign-off passes placement, equivalence of the final netlist with
  the synthesized one, gate-level simulation (all runs on both netlists from three random starts and from all
  ones) and power. The APB inputs that the design does not read (penable, paddr[1:0], pwdata[31:9]) are listed
  with their reason, and the structure check passes with that list.

Open (each listed in `signoff/pending` with its figure):

- Size: 119,380 cells against about 31,000 planned; the sign-off size check allows 93,000. `MEMBERS` stays 64
  because fewer member entries break the ring position and leave groups on the higher paths unreceivable (see
  `doc/design_review.rst`, R2-2 and R2-3); the deskew units hold 77,055 cells.
- The frozen RTL is routed to a GDS (run third-full-pass), but dirty: only the router's first pass runs while
  global routing overflows, and it left 362,834 violations, mostly shorts on Metal2 and Metal3 over and around
  the east and middle banks, after an overflow of 18,342 (30,300 on the second pass, 354,257 on the first). The
  wires that cross the banks find no room beside them; the layout picture shows where. 1,571 nets break the
  antenna ratio, since jumper repair waits for a route with at most 1,000 violations. The flow's extracted timing
  misses setup by 0.687 ns and hold by 1.213 ns; the tree spans 1.73 ns on rx_clk and hold repair added 15,135
  buffers. Seven first buffers of small gated clock trees drive 16 loads against 8.
- The next floorplan is judged at global routing on the repaired placement, before scan and the tree (run
  floorplan-channels, flow of commit 90234db). With the rows cut in the gap between the back-to-back banks 1
  and 2, a middle channel of 504 µm in place of 408 µm and a slew margin of 40% in place of 60% (7,861 repeaters
  in place of 13,911), the router's five extra iterations leave 1,144 of overflow, against 10,373 on the third
  pass's placement, and thirty leave none. Setup on sys_clk at that placement is -0.845 ns against the bar of
  -0.48 ns; its worst paths run from the reader's running flags into `member_live` through chains of repeaters.
- No whole sign-off run has completed on that GDS. The first, at 12 jobs, was ended by the kernel's out-of-memory
  killer after 1 h 38 min. The second, at 4 jobs with a swap file beside it (run third-full-pass), had reported 17
  checks when it was stopped after 5 h 04 min in its rule decks, since it could not end within the working session: lock, design, structure (with the
  unread APB inputs listed), equivalence, coverage, placement, bench, power grid, gate-level simulation (every run
  on both netlists), power and macros pass; size, antenna (1,571 nets) and crossings are open, and LVS fails on
  4,085 shorts (VDD with VSS among them) and on 106 wires against the inner Metal2 at the 2P macros' edge, while
  opens, ports and devices pass. Mutants, routing, IR drop, DRC, corners, parasitics, slack, clocks, electrical and
  the RTL check have no sign-off result on this GDS. The open crossing is the reader's copy of the member-to-group
  table (`member_group_copy`), loaded every cycle and qualified afterwards by `member_live`; `member_live` also
  compares the copy with the raw table, a path that can pass an intermediate group number while an entry changes,
  so the copy needs a second registered stage before the crossing can be listed as flagged data (an RTL change
  for the next pass).
- Own checks on the final views (`make own-checks`): decap, scan shift through all 16 chains, the four-state
  simulation and the loopback latency pass. The floorplan check fails on utilization, 63.9% against at most 60%
  after scan, trees, hold buffers and repair; the spare check fails on distance, with 1,174 cells beyond 250 µm
  of a cluster, in the gap between the lower two deskew banks. The clock-path slew check does not apply, since
  the SDC sets no clock-path transition limit.
- The bench takes about 800 s of simulation in all against the 40 s aimed at, because the design simulates at
  about 25 µs of line time per second.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rxfp.sv` is the top |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model (`rxfp_model.py`) and the Murphi protocol models (`murphi/`) |
| `tests/` | reference model tests; `tests/cases/` holds inputs that the project's own checks use |
| `constraints/` | one SDC per mode (`func`, `shift`, `bist`) and the shared clock, port and crossing files |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks (floorplan, spares, decap, scan shift, four-state simulation, loopback latency) |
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
| `make ci` | what CI runs (`.ci/run`): reference model tests, lint, the bench, coverage and mutants under sign-off, the flow through global placement with its checks, and the early sign-off on the placed database (about 100 minutes) |
| `make bench` | `signoff run signoff/rxfp.toml --only lock,design,bench` |
| `make model` | the Murphi models (outside CI, about seven minutes) |
| `make synth floorplan pdn gpl place` | the flow stages, each rerun when its inputs' content changes |
| `make scan cts route finish gds` | the back-end stages, on 8 threads pinned to CPUs 0 to 7 |
| `make signoff` | every stage to GDS, then the whole sign-off and the own checks (`make own-checks`, each also run once on an input that must fail by `make own-checks-bad`); every check runs whatever the others give, and the target fails if any failed |
| `make picture` | `doc/layout.png` from a database (`PICTURE_DB`), with the overflowing gcells of a global router's congestion report (`PICTURE_CONGESTION`, empty for none) |

`build/` holds every product; it may be a link to a cache folder.
