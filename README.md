# rxfp

rxfp is the receive OC-192 framer, pointer processor and VCAT deskew of an Ethernet-over-SONET line chip. It takes
96-bit line words from the SFI-4 gearbox on rx_clk, finds the frame at any of 96 bit offsets, descrambles it, checks
B1 and B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with B3 and the H4 multiframe, and deskews up to
eight VC-4-Xv groups in nine two-port SRAMs. Each group's payload leaves east on sys_clk in sequence order, 12 bytes a
cycle under valid/ready, and the aligned line word goes back to the transmit framer with a fixed six-cycle latency.
The block is one flat level in IHP SG13G2 at 103.68 MHz with 13 SRAM macros.

![Detailed route of run sixth-full-pass: pointer pairs west, four deskew macros against the north edge and five against the south edge, standard cells in blue](doc/layout.png)

Routed database of run sixth-full-pass (flow of d98648c, RTL of ad87616), before its ECO stage: the pointer
pairs at the west end of both macro rows, deskew macros 0 to 3 against the north edge and 4 to 8 against the
south edge, and the standard cells in the central band of a core of 4,533.12 x 2,271.78 µm. Global routing had
no overflow on this pass.

## RTL freeze

The RTL was frozen at commit ef39c49. One change came after it, at commit ad87616, from the crossings report
of the third full pass: the deskew reader's `member_live` compares its copy of the member-to-group table with a
second registered sample of the copy, not with the raw table (see run third-full-pass). The die outline of that
RTL is 4,568.64 x 2,309.58 µm (10.55 mm²), with a core of 4,533.12 x 2,271.78 µm (10.30 mm²), and the flow
keeps it: synthesis that keeps every RTL register (run register-names) has 142 flops more, 54.1% of that core.
From here on an RTL change needs a reason from a report, a review item or a failing test.

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. Nothing is signed off. The last whole
sign-off run that ended (run fourth-full-pass, on the 3 x 3 deskew array) gave SIGNOFF FAIL. On run
sixth-full-pass the sign-off checks ran on the routed database before its ECO stage, taken by hand as the
ECO's output: DRC, IR drop, rtl, crossings (after a list fix), power and the constraint checks pass; slack,
clocks, electrical, antenna and one LVS short are open, and the routing check was stopped before its verdict,
with 231 markers (mostly Metal2 spacing) in its first tiles. The ECO stage on that route ended clean but read -6.40 ns setup on its own extraction,
for a cause now fixed in the stage and not yet run.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, rx_clk and sys_clk | 9.645 ns at slow_1p08V_125C, 5% OCV; at placement within -0.48 ns | setup +0.049 ns (rx_clk), -0.009 ns (sys_clk, one endpoint) after placement and repair | sixth-full-pass, d98648c |
| clock, pclk | 20 ns | +6.28 ns at placement | sixth-full-pass, d98648c |
| timing after the clock tree | 9.645 ns, 5% OCV | setup +0.080 ns (rx_clk), +0.032 ns (sys_clk); hold +0.032 ns (slow), +0.020 ns (fast), with 7,455 hold buffers (16,800 on the fourth pass) | sixth-full-pass, d98648c |
| timing on global routes | within 0.3 ns before detailed routing | setup -0.640 ns (TNS -3.64 ns), hold -0.42 ns; after repair on global routes -0.06 ns and hold -0.02 ns | sixth-full-pass, d98648c |
| routed timing | every mode and corner | route database, sign-off's extraction: func setup -2.55 ns (462 endpoints), hold -0.49 ns (slow), -0.12 ns (fast); shift hold -1.45 ns from scan_en, recovery -2.64 ns from rx_rst_n; 47 of 60 items pass. The flow's extraction: -1.71 ns. After the ECO stage -6.40 ns setup and -0.004 ns hold (slow), from undersized fanout buffers (cause fixed in 4f4f7fe, not yet run) | sixth-full-pass, d98648c and 6560f37 |
| size | planned 120,000 cells; sign-off allows 1.5 x 240,000 | 118,890 cells synthesized, 29,338 scan flops | register-names, ea075ff |
| RTL against the final netlist | proved | the rtl check passes 6 of 6 items on the final netlist of a routed database (8,206 registers and 26 inputs differed on the fourth pass) | sixth-full-pass, d98648c |
| members of the workload group | at least 32 | 64 | bench `+test=workload`, ef39c49; sign-off figures of fourth-full-pass, ad87616 |
| throughput per member | at least 179.7 bytes per kcycle | 180.6 (11,556 at 64 members) | bench `+test=workload`, ef39c49; sign-off figures of fourth-full-pass, ad87616 |
| loopback latency | at most 6 rx_clk cycles, fixed | 6 on every word of every run, every hunt offset | bench, ef39c49 |
| maximum differential delay | at least 29 µs at 64 members | 29.06 µs (136 ring words), enforced while aligned | bench `+test=dr6`, ef39c49 |
| `gfp_ready` stall allowance | stated | 66 sys_clk cycles at the maximum delay, and 94 without loss | bench `+test=dr6`, ef39c49 |
| memory BIST | all 13 macros within 50,000 cycles | 20,526 sys_clk cycles, pass on the RTL; passes on the final netlist under gatesim | bench `+test=mbist`, ef39c49; fourth-full-pass, ad87616 |
| bench coverage | 90% of lines and branches | pass | signoff coverage, fourth-full-pass, ad87616 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%) and 15 of 20 (75%), the same survivors as at 8c21a41 | signoff mutants, fourth-full-pass, ad87616 |
| utilization, die area | 54%, about 2:1; die at most 10,560,000 µm² | 54.1% synthesized, 57.7% placed, 62.2% routed (the floorplan check allows 60%); die 4,568.64 x 2,309.58 µm = 10,551,640 µm² | sixth-full-pass, d98648c |
| macro area | at least 2,579,000 µm² | 2,579,462 µm² | placement-freeze, ef39c49 |
| clock-domain crossings | every crossing listed with its scheme | 16 of 16 items pass on the final netlist, the reader's table copy listed as the scheme other | sixth-full-pass netlist, list of a41be79 |
| clock trees | ports near their mean arrival | rx_clk 3.87 ns mean insertion, 1.25 ns skew; sys_clk 3.26 ns and 0.70 ns (slow, placement parasitics); sign-off: rx_clk port skew 0.639 ns against 0.5 at lb_data[94], clock slew 859 ps against 150 (typical) on the loopback trunks | sixth-full-pass, d98648c |
| global routing | no overflow | 0, 26.4 m, no net across a macro on Metal2 to Metal4 (235 gcells on the fifth pass) | sixth-full-pass, d98648c |
| detailed routing | no violation | route stage: 2 Metal5 shorts at pointer macro 2 after 64 passes, 1,230 antenna nets; ECO stage's new route: 0 violations, 360 antenna nets (flow's counts) | sixth-full-pass, d98648c and 6560f37 |
| IR drop | 1.6% at peak | sign-off: 0.83% (VDD), 0.79% (VSS) on the route database (1.747% on the fourth pass) | sixth-full-pass, d98648c |
| DRC, LVS, antenna, fill | as in the specification | route database: DRC main deck and density pass; LVS one short (the router's Metal5 short); 1,230 antenna nets (fourth pass: 24 of 27 DRC items, 3,590 short groups, 1,824 antenna nets) | sixth-full-pass, d98648c |

## Status

Closed:

- The whole RTL at full size (`MEMBERS` = 64, 13 macros), the specification, interface and review table, the Python
  reference model and the Murphi models of the deskew protocol. The RTL is frozen (above).
- The testbench: all twelve runs pass under sign-off at ad87616. They also cover every hunt offset, single B1 bits
  with exact counts, justifications on every lane group, AIS on every STS-1 of a concatenation, `sys_rst_n`
  restarts with a fresh start word, a ring overrun and the spread refusal. One of them found a real fault in the
  alignment unit's commit (review item OWN-7), now fixed. A run ends at its first error (`+max_errors=N` to go on).
- Mutants pass both draws at ad87616 with the survivors of 8c21a41: 27 of 30 over all modules and 15 of 20 in
  control logic. The three survivors of the first draw are keystream bit 86 (it XORs to zero over every frame, so
  B1 never changes), the BIST drain count (it needs a macro model with an injected fault) and the member 63 grant
  flag that is not reset.
- The clock-domain crossings are listed in `signoff/rxfp.toml`, and the crossings check passes all 16 items on
  the final netlist of run sixth-full-pass.
- The RTL check: synthesis keeps every RTL register by name and bit (run register-names), and the check passes
  on the final netlist of a routed database (run sixth-full-pass).
- The floorplan: every macro stands against the north or south core edge facing a central band (runs macro-rows
  to sixth-full-pass, review FP-1 to FP-4 in `doc/design_review.rst`); the floorplan check holds every signal
  pin beside the macros of its edge.
- DRC and IR drop: on the route database of run sixth-full-pass sign-off's DRC (main deck and density, on the
  filled GDS) and ir (0.83% and 0.79% against 1.6%) checks pass. They have not run on an ECO stage's database.
- The hand-off views are built by `make handoff`, and `make handoff-check` takes them into a trial assembly
  (see Open). `doc/integration.rst` is written for the chip team.

Open (each listed in `signoff/pending` with its figure):

- Routed timing and the ECO stage. On the route of run sixth-full-pass sign-off reads func setup -2.55 ns and
  hold -0.49 ns (slow). The ECO stage now routes the whole block again from its guides, because the detailed
  router does not take back its own wires in a new session (DRT-1010, then 3.8 million violations over kept
  wires on the fifth pass's route). On the sixth pass it repaired to +0.025 ns and +0.020 ns on its estimate and
  routed clean, but its extraction read -6.40 ns: it had sized fanout buffers on nets with no wire
  (EST-0027). From 4f4f7fe the stage reads placement estimates under the extraction; that stage has not run.
- Antenna: 1,230 nets on the route; the ECO's diodes and new route left 360 in the flow's count.
- LVS: one short on the route database, the router's Metal5 short of net5250 with VSS at pointer macro 2.
- Shift mode: hold -1.45 ns from scan_en, recovery -2.64 ns and setup -2.98 ns from rx_rst_n.
- Electrical: 210 slew and 169 capacitance misses (slow), the worst at the pointer macros' own pin limits.
- Clock trees: rx_clk 1.25 ns and sys_clk 0.70 ns of skew and 3.87 and 3.26 ns of insertion against the 0.3 ns
  and 3 ns aimed at; sign-off's rx_clk port skew is 0.639 ns against 0.5 and the loopback trunks' clock slew
  859 ps against 150 at the typical corner.
- Utilization: 62.2% on the routed database against the floorplan check's 60%.
- The sign-off routing check has not given a verdict on any route of the macro rows. Stopped early on the sixth
  pass's route database, its first tiles listed 231 markers, mostly Metal2 spacing, where the router counted 2.
- The hand-off trial: at the slow corner 106 input hold checks read 49 to 74 ps more slack at the top than in
  the block, cause not found; the fast corner agrees within 26 ps. The views were built only on the fourth
  pass's database.
- `make signoff` time: no whole run has been timed on the macro rows. Stage times of run sixth-full-pass: tree
  11 minutes and global routing 18 at 4 threads, detailed routing 83 at 11, the ECO 120 at 7, fill 7 (one
  process a layer); the sign-off checks at 5 jobs took 66 minutes to their last timing result.
- CI passed in 1,686 s on this machine at the previous landing, about 28 minutes against the 20 aimed at.
  A clean clone of ec97bbd passed `.ci/run` in 2,074 s while a sign-off run used 5 jobs beside it. Its
  parts: reference 11 s and lint 7 s, then side by side the function checks, 2,055 s at 13 jobs (the mutants
  check ends them), and the flow part at 2 threads (placement 586 s, early sign-off 459 s, the floorplan
  check's bad case 5 s).
- The bench takes about 500 s of simulation in all against the 40 s aimed at, because the design simulates at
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
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, testbench plan |
| `runs/` | table of runs, a record of each run that decided something, and the specification's history |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every check and gives the
verdict), Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the
IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow's ihp-sg13g2 platform under `$FLOW_HOME`. `make model` also
needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): reference model tests and lint, then the bench, coverage and mutants under sign-off (13 jobs) beside the flow through global placement with its checks and the early sign-off on the placed database (2 threads); each part's time goes to `build/ci/times.txt` (about 39 minutes before the two ran side by side, of which mutants 31) |
| `make bench` | `signoff run signoff/rxfp.toml --only lock,design,bench` |
| `make model` | the Murphi models (outside CI, about seven minutes) |
| `make synth floorplan pdn gpl place` | the flow stages, each rerun when its inputs' content changes |
| `make scan cts grt route eco finish gds fill` | the back-end stages (scan, spares and trees, global routing, detailed routing, ECO on extracted parasitics, final views, GDS, metal fill), on 8 threads pinned to CPUs 0 to 7 by default |
| `make handoff handoff-check handoff-check-bad` | the hand-off views under `build/handoff/`, the trial assembly, and the trial on bad inputs that must fail |
| `make signoff` | every stage to the filled GDS, then the whole sign-off (8 jobs, about 2 h 45 min; on a machine of 47 GB it needs a swap file beside it) and the own checks (`make own-checks`, each also run once on an input that must fail by `make own-checks-bad`); every check runs whatever the others give, and the target fails if any failed |
| `make picture` | `doc/layout.png` from a database (`PICTURE_DB`), with the overflowing gcells of a global router's congestion report (`PICTURE_CONGESTION`, empty for none) |

`build/` holds every product; it may be a link to a cache folder.
