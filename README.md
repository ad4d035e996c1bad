# rxfp

rxfp is the receive OC-192 framer, pointer processor and VCAT deskew of an Ethernet-over-SONET line chip. It takes
96-bit line words from the SFI-4 gearbox on rx_clk, finds the frame at any of 96 bit offsets, descrambles it, checks
B1 and B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with B3 and the H4 multiframe, and deskews up to
eight VC-4-Xv groups in nine two-port SRAMs. Each group's payload leaves east on sys_clk in sequence order, 12 bytes a
cycle under valid/ready, and the aligned line word goes back to the transmit framer with a fixed six-cycle latency.
The block is one flat level in IHP SG13G2 at 103.68 MHz with 13 SRAM macros.

![Routed layout: pointer macros west, three deskew banks in the middle, standard cells in blue, global-routing overflow in red](doc/layout.png)

Final database of the fourth full pass (run fourth-full-pass, RTL of commit ad87616, flow of e27ce05): the four
pointer macros in the west column, the nine deskew macros in three banks, the standard cells on a core of
4,533.12 x 2,271.78 µm, and in red the gcells where global routing overflowed (1,262 in all, nine tenths of it
over the south pair of pointer macros).

## RTL freeze

The RTL was frozen at commit ef39c49. One change came after it, at commit ad87616, from the crossings report
of the third full pass: the deskew reader's `member_live` compares its copy of the member-to-group table with a
second registered sample of the copy, not with the raw table (see run third-full-pass). The die outline of that
RTL is 4,568.64 x 2,309.58 µm (10.55 mm²), with a core of 4,533.12 x 2,271.78 µm (10.30 mm²) at 54%
utilization. From here on an RTL change needs a reason from a report, a review item or a failing test.

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. Nothing is signed off yet: the first whole
sign-off run to end (run fourth-full-pass) gave SIGNOFF FAIL.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, rx_clk and sys_clk | 9.645 ns at slow_1p08V_125C, 5% OCV; at placement within -0.48 ns | setup WNS -0.005 ns (rx_clk), -0.602 ns (sys_clk) after placement and timing repair; +0.227 and +0.020 ns on the floorplan before the channels were widened | fourth-full-pass, ad87616; placement-freeze, ef39c49 |
| clock, pclk | 20 ns | +5.70 ns at placement | fourth-full-pass, ad87616 |
| timing after the clock tree | 9.645 ns, 5% OCV | setup -0.468 ns (rx_clk), -0.576 ns (sys_clk); hold -1.180 ns (rx_clk, slow) | fourth-full-pass, ad87616 |
| routed timing | every mode and corner | sign-off: setup -21.88 ns, hold -3.30 ns (slow), setup -1.91 ns (fast); the flow's extraction gives setup -18.93 ns (TNS -8,001), hold -2.96 ns (slow), -3.08 ns (fast); the third pass's "extracted" figures were ideal wires | fourth-full-pass, ad87616 |
| size | about 31,000 cells; sign-off allows 1.5 x 62,000 | 119,632 cells synthesized (sign-off counts 119,480 without buffers and ties), 29,196 scan flops | fourth-full-pass, ad87616 |
| members of the workload group | at least 32 | 64 | bench `+test=workload`, ef39c49; sign-off figures of fourth-full-pass, ad87616 |
| throughput per member | at least 179.7 bytes per kcycle | 180.6 (11,556 at 64 members) | bench `+test=workload`, ef39c49; sign-off figures of fourth-full-pass, ad87616 |
| loopback latency | at most 6 rx_clk cycles, fixed | 6 on every word of every run, every hunt offset | bench, ef39c49 |
| maximum differential delay | at least 29 µs at 64 members | 29.06 µs (136 ring words), enforced while aligned | bench `+test=dr6`, ef39c49 |
| `gfp_ready` stall allowance | stated | 66 sys_clk cycles at the maximum delay, and 94 without loss | bench `+test=dr6`, ef39c49 |
| memory BIST | all 13 macros within 50,000 cycles | 20,526 sys_clk cycles, pass on the RTL; passes on the final netlist under gatesim | bench `+test=mbist`, ef39c49; fourth-full-pass, ad87616 |
| bench coverage | 90% of lines and branches | pass | signoff coverage, fourth-full-pass, ad87616 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%) and 15 of 20 (75%), the same survivors as at 8c21a41 | signoff mutants, fourth-full-pass, ad87616 |
| utilization, aspect | 54%, about 2:1 | 54.0% synthesized, 62.9% final (own check allows 60%), core 4,533.12 x 2,271.78 µm (2.00:1) | fourth-full-pass, ad87616 |
| macro area | at least 2,579,000 µm² | 2,579,462 µm² | placement-freeze, ef39c49 |
| clock-domain crossings | every crossing listed with its scheme | 16 of 16 items pass on the final netlist, the reader's table copy listed as the scheme other | fourth-full-pass, ad87616 |
| clock skew | ports near their mean arrival | tree 1.847 ns (rx_clk), 1.099 ns (sys_clk) at the slow corner; sign-off's port skew 3.08 ns on rx_clk (at most 0.5) at the lb_data[58] register, on the dirty route's extraction | fourth-full-pass, ad87616 |
| routing, DRC, LVS, antenna, IR drop, fill | as in the specification | global routing overflows by 1,262; the router's first pass left 336,973 violations, sign-off finds 132,487 shorts; 1,824 antenna nets; LVS: 3,590 shorts, 49 faults at the macros' edges; DRC (main deck and density, extra rules left out): 24 of 27 rule items fail; IR drop 1.747% on VDD and 1.689% on VSS against 1.6% | fourth-full-pass, ad87616 |

## Status

Closed:

- The whole RTL at full size (`MEMBERS` = 64, 13 macros), the specification, interface and review table, the Python
  reference model and the Murphi models of the deskew protocol. The RTL is frozen (above).
- The testbench: all twelve runs pass under sign-off at ad87616. They also cover every hunt offset, single B1 bits
  with exact counts, justifications on every lane group, AIS on every STS-1 of a concatenation, `sys_rst_n`
  restarts with a fresh start word, a ring overrun and the spread refusal. One of them found a real fault in the
  alignment unit's commit (review item OWN-7), now fixed. Coverage passes and joins CI.
- Mutants pass both draws at ad87616 with the survivors of 8c21a41: 27 of 30 over all modules and 15 of 20 in
  control logic. The three survivors of the first draw are keystream bit 86 (it XORs to zero over every frame, so
  B1 never changes), the BIST drain count (it needs a macro model with an injected fault) and the member 63 grant
  flag that is not reset. The mutant run takes about 50 minutes at 6 jobs.
- The clock-domain crossings are listed in `signoff/rxfp.toml`, and the crossings check passes all 16 items on
  the final netlist of run fourth-full-pass. The reader's copy of the member-to-group table is listed as the
  scheme other: `member_live` compares the copy with a second registered sample of it (commit ad87616), so the
  table's only paths end at the copy registers.
- The first whole sign-off run to end, on the GDS of run fourth-full-pass (2 h 45 min at 8 jobs): lock, design,
  structure, bench, equivalence of the final netlist with the synthesized one, coverage, placement, power grid,
  gate-level simulation (every run on both netlists, the memory BIST among them), power, macros, parasitics,
  corners, crossings, mutants, exceptions, constrained, sdc and goals pass. Its figures are in `runs/signoff.csv`.

Open (each listed in `signoff/pending` with its figure):

- The verdict of that run was SIGNOFF FAIL, because the rtl and ir checks failed with no pending row; both are
  now listed. The other open checks are below.
- Size: 119,480 cells without buffers and ties against about 31,000 planned; the sign-off size check allows
  93,000. `MEMBERS` stays 64 because fewer member entries break the ring position and leave groups on the higher
  paths unreceivable (see `doc/design_review.rst`, R2-2 and R2-3); the deskew units hold 77,307 cells.
- RTL check: 8,206 of 28,940 registers' next states and 26 macro inputs differ between the RTL and the final
  netlist, with 381 registers of the RTL and 169 of the netlist left without a partner. Equivalence of the final
  netlist with the synthesized one and gate-level simulation pass; the cause has not been read.
- Routing: the route is dirty because only the router's first pass runs. It left 336,973 violations, mostly shorts
  on Metal2 and Metal3, although global routing overflows by only 1,262 (18,342 on the third pass). Sign-off
  finds 132,487 shorts, 1,824 nets over the antenna ratio, LVS shorts in 3,590 groups (VDD with VSS among them)
  and 49 wires against the inner metal at the macros' edges. The jumper repair waits for a route with at most
  1,000 violations.
- DRC (main deck and density; the kit's extra rules are left out by `[decks] extra_rules = false`, as the release
  bars do over 10,000 cells, because on the third pass's route they ran for 47 to over 100 minutes each without
  ending): 24 of 27 items fail. Besides the route's spacing and short markers, 64 TopMetal2 supply pin shapes lie
  off the 5 nm grid, and metal density (under 35% on Metal2, Metal4, Metal5) and fill coverage (32 windows under
  25%) fall short. The extra rules are a skipped check.
- IR drop: 1.747% on VDD and 1.689% on VSS against 1.6%, in the west framer zone, farthest from the ten feed
  points on the north and south edges.
- Timing: at placement sys_clk misses by 0.602 ns against the bar of -0.48 ns on the widened floorplan (it met
  the bar on the floorplan of run placement-freeze). On the route, sign-off gives func setup -21.88 ns and hold
  -3.30 ns at the slow corner, with 1.0 to 1.6 pF on nets of fanout 6 to 8, and the flow's extraction agrees
  (-18.93 ns) now that its final stage reads the SPEF into its timing; before, that stage reported ideal wires
  (-0.365 ns here, and the third pass's -0.687 ns). Why routed nets carry so much more than placement's estimate
  has not been read. After the tree, setup is -0.468 ns (rx_clk) and -0.576 ns
  (sys_clk) and hold -1.18 ns after 16,800 hold buffers; rx_clk's tree spans 1.85 ns, its late tail being 317
  ungated registers in the north-east. Clocks and electrical fail on the same extraction (rx_clk port skew
  3.08 ns, 2,890 slew pins), and eight first buffers of small gated clock trees drive 16 loads against 8.
- Own checks on the final views (`make own-checks`): spares, decap, scan shift through all 16 chains, the
  four-state simulation and the loopback latency pass. The floorplan check fails on utilization, 62.9% against at
  most 60% after scan, trees, hold buffers and repair. The clock-path slew check does not apply, since the SDC
  sets no clock-path transition limit.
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
| `make signoff` | every stage to GDS, then the whole sign-off (8 jobs, about 2 h 45 min; on a machine of 47 GB it needs a swap file beside it) and the own checks (`make own-checks`, each also run once on an input that must fail by `make own-checks-bad`); every check runs whatever the others give, and the target fails if any failed |
| `make picture` | `doc/layout.png` from a database (`PICTURE_DB`), with the overflowing gcells of a global router's congestion report (`PICTURE_CONGESTION`, empty for none) |

`build/` holds every product; it may be a link to a cache folder.
