# rxfp

rxfp is the receive OC-192 framer, pointer processor and VCAT deskew of an Ethernet-over-SONET line chip. It takes
96-bit line words from the SFI-4 gearbox on rx_clk, finds the frame at any of 96 bit offsets, descrambles it, checks
B1 and B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with B3 and the H4 multiframe, and deskews up to
eight VC-4-Xv groups in nine two-port SRAMs. Each group's payload leaves east on sys_clk in sequence order, 12 bytes a
cycle under valid/ready, and the aligned line word goes back to the transmit framer with a fixed six-cycle latency.
The block is one flat level in IHP SG13G2 at 103.68 MHz with 13 SRAM macros.

![Global routes of run fifth-full-pass: pointer pairs west, four deskew macros against the north edge and five against the south edge, standard cells in blue, global-routing overflow in red](doc/layout.png)

Global-route database of run fifth-full-pass (commit a8e710b, RTL of ad87616): the pointer pairs at the west
end of both macro rows, deskew macros 0 to 3 against the north edge and 4 to 8 against the south edge, the
standard cells in the central band of a core of 4,533.12 x 2,271.78 µm, and in red the 235 gcells where global
routing overflowed after the tree, most of them in one column of Metal5 near x = 3,600 µm and at pointer macro 2.

## RTL freeze

The RTL was frozen at commit ef39c49. One change came after it, at commit ad87616, from the crossings report
of the third full pass: the deskew reader's `member_live` compares its copy of the member-to-group table with a
second registered sample of the copy, not with the raw table (see run third-full-pass). The die outline of that
RTL is 4,568.64 x 2,309.58 µm (10.55 mm²), with a core of 4,533.12 x 2,271.78 µm (10.30 mm²), and the flow
keeps it: synthesis that keeps every RTL register (run register-names) has 142 flops more, 54.1% of that core.
From here on an RTL change needs a reason from a report, a review item or a failing test.

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. Nothing is signed off. The last whole
sign-off run (run fourth-full-pass, on the 3 x 3 deskew array) gave SIGNOFF FAIL. Run fifth-full-pass, on the
macro rows, routed with no violation; its ECO stage stopped at the hold-buffer limit, so it has no final views
and no sign-off figures yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, rx_clk and sys_clk | 9.645 ns at slow_1p08V_125C, 5% OCV; at placement within -0.48 ns | setup +0.043 ns (rx_clk), -0.325 ns (sys_clk, one endpoint) after placement and repair | fifth-full-pass, a8e710b |
| clock, pclk | 20 ns | +5.80 ns at placement | fifth-full-pass, a8e710b |
| timing after the clock tree | 9.645 ns, 5% OCV | setup +0.072 ns (rx_clk), +0.052 ns (sys_clk); hold +0.033 ns (slow), -0.005 ns (fast), with 9,015 hold buffers (16,800 on the fourth pass) | fifth-full-pass, a8e710b |
| timing on global routes | within 0.3 ns before detailed routing | setup -1.29 ns (TNS -38.8 ns), hold -0.80 ns; the worst paths are single long wires in the reader (0.5 to 0.66 pF behind small gates) | fifth-full-pass, a8e710b |
| routed timing | every mode and corner | the flow's extraction of the clean route: setup -3.917 ns (TNS -521 ns), hold -1.126 ns (slow), setup +1.938 ns, hold -1.017 ns (fast); the ECO stage brought setup to -0.555 ns, then stopped at its hold-buffer limit after 8,491 buffers (the fourth pass: -18.93 ns) | fifth-full-pass, a8e710b |
| size | planned 120,000 cells; sign-off allows 1.5 x 240,000 | 118,890 cells synthesized, 29,338 scan flops | register-names, ea075ff |
| RTL against the final netlist | proved | all 29,386 registers and 3,956 macro inputs proved on the synthesized netlist (8,206 registers and 26 inputs differed before) | register-names, ea075ff |
| members of the workload group | at least 32 | 64 | bench `+test=workload`, ef39c49; sign-off figures of fourth-full-pass, ad87616 |
| throughput per member | at least 179.7 bytes per kcycle | 180.6 (11,556 at 64 members) | bench `+test=workload`, ef39c49; sign-off figures of fourth-full-pass, ad87616 |
| loopback latency | at most 6 rx_clk cycles, fixed | 6 on every word of every run, every hunt offset | bench, ef39c49 |
| maximum differential delay | at least 29 µs at 64 members | 29.06 µs (136 ring words), enforced while aligned | bench `+test=dr6`, ef39c49 |
| `gfp_ready` stall allowance | stated | 66 sys_clk cycles at the maximum delay, and 94 without loss | bench `+test=dr6`, ef39c49 |
| memory BIST | all 13 macros within 50,000 cycles | 20,526 sys_clk cycles, pass on the RTL; passes on the final netlist under gatesim | bench `+test=mbist`, ef39c49; fourth-full-pass, ad87616 |
| bench coverage | 90% of lines and branches | pass | signoff coverage, fourth-full-pass, ad87616 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%) and 15 of 20 (75%), the same survivors as at 8c21a41 | signoff mutants, fourth-full-pass, ad87616 |
| utilization, die area | 54%, about 2:1; die at most 10,560,000 µm² | 54.1% synthesized, 57.5% placed; die 4,568.64 x 2,309.58 µm = 10,551,640 µm² | fifth-full-pass, a8e710b |
| macro area | at least 2,579,000 µm² | 2,579,462 µm² | placement-freeze, ef39c49 |
| clock-domain crossings | every crossing listed with its scheme | 16 of 16 items pass on the final netlist, the reader's table copy listed as the scheme other | fourth-full-pass, ad87616 |
| clock trees | ports near their mean arrival | rx_clk 4.08 ns mean insertion, 1.14 ns skew; sys_clk 3.24 ns and 0.77 ns (slow, placement parasitics); 5.50 / 1.85 and 4.18 / 1.10 ns on the fourth pass | fifth-full-pass, a8e710b |
| global routing | no overflow | 235 gcells (189 on Metal5), 28.7 m; 3 nets across pointer macro 2 on Metal2 to Metal4 | fifth-full-pass, a8e710b |
| detailed routing | no violation | 0 after five passes in 51 minutes at 11 threads (the fourth pass: 336,973 after its only pass); 1,088 antenna nets, which the jumper repair did not mend | fifth-full-pass, a8e710b |
| IR drop | 1.6% at peak | 0.951% (VDD), 0.857% (VSS) estimated with analyze_power_grid on the fourth pass's placement and sign-off's powers; sign-off gave 1.747% on that pass's grid | fourth-full-pass database, ec3f0aa grid |
| DRC, LVS, antenna, fill | as in the specification | fourth pass: 24 of 27 DRC items, 3,590 LVS short groups, 1,824 antenna nets; fill after the GDS takes Metal3 to Metal5 over 35% and clears every window on that pass's GDS, Metal2 34.25% | fourth-full-pass, ad87616; ec3f0aa fill |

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
  the final netlist of run fourth-full-pass.
- The RTL check: synthesis keeps every RTL register by name and bit (run register-names), and the check proves
  the synthesized netlist equal to the RTL.
- The floorplan: every macro stands against the north or south core edge facing a central band (runs macro-rows
  and fifth-full-pass, review FP-1 to FP-4 in `doc/design_review.rst`).
- The hand-off views are built by `make handoff`, and `make handoff-check` takes them into a trial assembly
  (see Open). `doc/integration.rst` is written for the chip team.

Open (each listed in `signoff/pending` with its figure):

- The sign-off of a clean route. Run fifth-full-pass routed with no violation in five passes, with 1,088
  antenna nets that the jumpers did not mend. Its ECO stage brought extracted setup from -3.92 to -0.56 ns and
  then stopped at its hold-buffer limit (3,380 hold endpoints, -1.1 ns, worst on scan hops), so the final views,
  GDS, fill and the whole sign-off did not run. Run by hand with a 20% limit, the stage ended hold repair at
  +0.020 ns with 13,899 buffers, and its incremental route stopped on non-orthogonal Metal2 wires (DRT-1010)
  whose origin has not been read. Its stage figures are in `runs/fifth-full-pass.rst`, and the checks that depend on the route
  (routing, antenna, DRC, LVS, slack, clocks, electrical, IR) still carry the fourth pass's figures in
  `signoff/pending`.
- Global routing after the tree overflows by 235 gcells and 3 nets cross pointer macro 2 on Metal2 to Metal4.
  The setup estimate on global routes is -1.29 ns, against the 0.3 ns wanted before detailed routing; repair on
  global routes is skipped beyond 1 ns because it stalled at -3.51 ns, and the ECO stage repairs on extracted
  parasitics instead.
- Clock trees: 1.14 ns (rx_clk) and 0.77 ns (sys_clk) of skew and 4.08 and 3.24 ns of insertion against the
  0.3 ns and 3 ns aimed at. A double rule on clock nets stalled global routing and was dropped.
- IR drop and metal density: the wider grid and the fill stage are estimated on the fourth pass's database, not
  yet measured by sign-off. Metal2 density stays about 0.75 points under 35% there.
- The hand-off trial: at the slow corner 106 input hold checks read 49 to 74 ps more slack at the top than in
  the block, cause not found; the fast corner agrees within 26 ps.
- The shift-mode and electrical misses of the fourth pass (F-9 in `doc/design_review.rst`) wait for the new
  route.
- `make signoff` time: global routing's extra iterations run on one thread, about 40 minutes after the tree;
  the whole sign-off took 2 h 45 min on the dirty route.
- CI took about 39 minutes against the 20 aimed at, 31 of them in the mutants check at 12 jobs. It now runs the
  function checks beside the flow and ends each failing bench run at its first error. On commit b47016f, in a
  clean clone on 4 cores, the mutants check passed (27 of 30 and 15 of 20) in 3,893 s at 4
  jobs, bench and coverage passed in 331 s at 4 jobs, and the flow part (gpl, early, the floorplan check's bad
  case) passed in 739 s at 2 threads. A whole CI run at 13 and 2 jobs on 15 cores has not been timed; a
  schedule model puts it at about 28 minutes.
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
