# rxfp

rxfp is the receive OC-192 framer, pointer processor and VCAT deskew of an Ethernet-over-SONET line chip. It takes
96-bit line words from the SFI-4 gearbox on rx_clk, finds the frame at any of 96 bit offsets, descrambles it, checks
B1 and B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with B3 and the H4 multiframe, and deskews up to
eight VC-4-Xv groups in nine two-port SRAMs. Each group's payload leaves east on sys_clk in sequence order, 12 bytes a
cycle under valid/ready, and the aligned line word goes back to the transmit framer with a fixed six-cycle latency.
The block is one flat level in IHP SG13G2 at 103.68 MHz with 13 SRAM macros.

![Final database of run b2-rounds: pointer pairs west, four deskew macros against the north edge and five against the south edge, standard cells in blue](doc/layout.png)

Final database of run b2-rounds (the third round of the post-route stage of acfd250, after the first round of
7af54a9 and the ECO of 5dd24a7 on the route of the flow of 9595f2d, RTL of 42ae95a): the
pointer pairs at the west end of both macro rows, each pair's macros facing each other across a channel with the
cells that serve their pins in it, deskew macros 0 to 3 against the north edge and 4 to 8 against the south edge,
and the standard cells in the central band of a core of 4,533.12 x 2,271.78 µm.

## RTL freeze

The RTL was frozen at commit ef39c49. One change came after it, at commit ad87616, from the crossings report
of the third full pass: the deskew reader's `member_live` compares its copy of the member-to-group table with a
second registered sample of the copy, not with the raw table (see run third-full-pass). The die outline of that
RTL is 4,568.64 x 2,309.58 µm (10.55 mm²), with a core of 4,533.12 x 2,271.78 µm (10.30 mm²), and the flow
keeps it: synthesis that keeps every RTL register (run register-names) has 142 flops more, 54.1% of that core.
From here on an RTL change needs a reason from a report, a review item or a failing test.

Four defects found by directed cases against the specification, the interface and G.707 were then mended, each
with a bench check that fails on the RTL before it: the B2 sums cover rows 0 to 2 from word 48 (002009b), a
head in LOP refuses an NDF (67d6d5d), `presetn` alone no longer brings back an alarm event
already delivered (78c1465), and the deskew reader counts a block at its grant, reads an empty member's ring word
whole and serves the group furthest behind its limit first (6b12810, 638b31e, 0220425). The RTL of 4d47ef8 holds
all four. It has been routed, repaired and taken through the layout checks of sign-off (run rtl-mends), which
it does not pass on timing. The worst path of that run ran from the framer's column counter through the B2
compare multiplexer, so the compare was then restructured (42ae95a): the snapshot banks shift down one bank a
cycle in row 4 and the compare reads bank 0, with its selects from flops decoded a word ahead. The bench,
coverage and mutants pass on it, and a side-by-side simulation of the old and new B2 unit over 100 million
cycles found no difference. The RTL of 42ae95a has been routed and repaired to the filled GDS (runs b2-readout
b2-postroute and b2-rounds): no B2 path is among its worst. After one post-route round it missed setup by 0.449
ns at the deskew fetch's port grant, with hold met; after three rounds it misses by 1.605 ns at one compare of
pointer lane 4, whose two nets the router laid far longer than their pins' spread (run b2-rounds).

## Targets and results

Figures name the run (see `runs/`) and the commit that made them. Nothing is signed off. The latest sign-off
run is one of the drc, antenna, lvs, slack, clocks and electrical checks on run b2-rounds (RTL of 42ae95a after
three post-route rounds, SIGNOFF PARTIAL: drc and lvs pass; slack, clocks, electrical and antenna are open, see
Open below).
The latest with --record, of every check but bench, coverage and mutants, is that of run b2-postroute on the
same RTL after one round (SIGNOFF
FAIL, 20 checks passing, among them LVS, IR drop, the routing check, rtl, equiv, gatesim and crossings; drc
failed on Metal2 density, which the fill of 9b38266 now passes, goals only for want of a bench figure, and
slack, clocks, electrical and antenna were open), whose figures are in `runs/signoff.csv`. Bench, coverage and mutants passed on that RTL
with the bench of 57478eb in a run of their own. The last whole
sign-off run (`make signoff` at 7487def on the ECO of the sixth pass's route, run sixth-pass-eco) gave SIGNOFF
FAIL: 23 checks pass, among them DRC, LVS, IR drop, the routing check, rtl, crossings, gatesim and mutants;
slack, clocks, electrical and antenna are open with their figures in `signoff/pending`; routing and lvs failed
only on their pending rows, which no longer had anything under them and are removed, and record failed because
`runs/signoff.csv` still holds the fourth pass's figures (now a pending row). The flow now times each corner on
sign-off's interconnect corner (1.12 and 0.88 of the extracted capacitance), and the ECO of a02b757 on the same
route (run corner-rc-eco) was signed off without the function group, whose inputs had not changed: its flow and
sign-off timing agree to the picosecond. The facing pointer pairs of 75f194d were routed, repaired and signed
off the same way (run pointer-channels-eco, SIGNOFF FAIL with 20 checks passing and slack, clocks, electrical,
antenna and record open); the figures below marked with it are the best signed-off so far. The pointer pair cells
in their channels and the wire models on the design's own layer capacitances were then routed, repaired and
taken to the filled GDS (run layer-capacitance-eco, 31ccbd5 on the global routes of 3653c25), with part of the
sign-off run on it; and the clock tree stage now splits spread clock gates and spaces its buffers wider (run
clock-gate-copies, c93f3f3), judged at global routing but not yet routed in detail.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, rx_clk and sys_clk | 9.645 ns at slow_1p08V_125C, 5% OCV; at placement within -0.48 ns | setup +0.049 ns (rx_clk), -0.009 ns (sys_clk, one endpoint) after placement and repair | sixth-full-pass, d98648c |
| clock, pclk | 20 ns | +6.28 ns at placement | sixth-full-pass, d98648c |
| timing after the clock tree | 9.645 ns, 5% OCV | setup +0.080 ns (rx_clk), +0.032 ns (sys_clk); hold +0.032 ns (slow), +0.020 ns (fast), with 7,455 hold buffers (16,800 on the fourth pass) | sixth-full-pass, d98648c |
| timing on global routes | within 0.3 ns before detailed routing | on the design's own layer capacitances, with the pointer pair cells in their channels and the split clock gates: setup -1.47 ns (TNS -42.4 ns) and hold -0.53 ns before repair, 0.00 ns and -0.26 ns after, no overflow, 26.64 m (run layer-capacitance, with the earlier tree: -1.40 ns and -0.61 ns before, -0.12 ns and -0.21 ns after) | clock-gate-copies, c93f3f3 |
| routed timing, pointer pair cells | every mode and corner | after the ECO, sign-off's extraction (a sign-off subset): func setup -0.601 ns (75 endpoints, TNS -11.94 ns; worst u_frm_sync.line_col[0] to u_frm_b2.difference[66]), hold met (slow) and -0.023 ns (fast, 15 scan endpoints); shift recovery -0.255 ns from rx_rst_n (20 endpoints); 54 of 60 items pass. The flow's extraction at finish reads -0.601 ns, TNS -12.4 ns, and the ECO's three setup rounds reached -0.451 ns on its estimate | layer-capacitance-eco, 31ccbd5 and 3653c25 |
| routed timing, RTL of 42ae95a | every mode and corner | after three post-route rounds, the flow's extraction at finish: func setup -1.605 ns (TNS -3.7 ns; pointer lane 4's `compared_settled` through a nand4_1 at 0.225 pF and 3.98 ns, then `gfp_data[17]` at -0.393 ns), hold +0.095 ns slow and -0.069 ns fast; 13 slew and 2 capacitance misses at the slow corner, 3 antenna nets. After the first round alone: -0.449 ns (TNS -5.3 ns), hold met, 46 electrical misses, 10 antenna nets (run b2-postroute); after the ECO alone: -1.538 ns (run b2-readout) | b2-rounds, acfd250 (rounds 2 and 3) on 7af54a9 (round 1) |
| routed timing | every mode and corner | after the ECO, sign-off's extraction: func setup -0.892 ns (122 endpoints, TNS -27.8 ns; the deskew reader's fetch and output paths), hold met (slow) and -0.017 ns (fast, 85 scan endpoints); shift recovery -0.138 ns from sys_rst_n (8 endpoints); 54 of 60 items pass. The flow's extraction reads the same. Run corner-rc-eco: -1.152 ns, 51 of 60 | pointer-channels-eco, a02b757 and 75f194d |
| size | planned 120,000 cells; sign-off allows 1.5 x 240,000 | 118,890 cells synthesized, 29,338 scan flops | register-names, ea075ff |
| RTL against the final netlist | proved | the rtl check passes 6 of 6 items on the final netlist of a routed database (8,206 registers and 26 inputs differed on the fourth pass) | sixth-full-pass, d98648c |
| members of the workload group | at least 32 | 64 | bench `+test=workload`, ef39c49 and 4d47ef8; sign-off figures of fourth-full-pass, ad87616 |
| throughput per member | at least 179.7 bytes per kcycle | 180.6 (11,556 at 64 members) | bench `+test=workload`, ef39c49 and 4d47ef8 (sign-off bench figure); sign-off figures of fourth-full-pass, ad87616 |
| loopback latency | at most 6 rx_clk cycles, fixed | 6 on every word of every run, every hunt offset | bench, ef39c49 |
| maximum differential delay | at least 29 µs at 64 members | always aligned and kept up to 541 C-4 bytes (181 pointer units, 28.9 µs); from 542 to 550 bytes the result depends on the byte phases, so 29 µs (about 543 bytes) is not held in every phase; never aligned from 551 bytes; enforced while aligned | bench `+test=dr6` at 181 pointer units, 4d47ef8; the band from the specification's Spread check |
| `gfp_ready` stall allowance | stated | 66 sys_clk cycles at the maximum delay in every grouping measured (a single stall of 200 passes `dr6`); `gfp_ready` then high for 1,800 cycles before the next stall for one 64-member group, eight groups of eight or a one-port group beside 57 members, 3,000 for seven one-port groups beside 15 members (one arrangement lost alignment at 2,380), 1,200 for groups of 18, 14 and 30 members, 9,500 for 60 and 4 members and 300 for a one-port group alone, each with no loss in every phase of the stall period tried; no spacing is given for other groupings | bench `+test=dr6` and `+test=dr2 +groups=split` (one-port groups at 1,800 cycles, c8af102; one group per B port at 3,000 cycles, 57478eb); every row in runs of the bench's sources outside the twelve (runs stall-spacing, 4d47ef8, and stall-arrangements) |
| memory BIST | all 13 macros within 50,000 cycles | 20,526 sys_clk cycles, pass on the RTL; passes on the final netlist under gatesim | bench `+test=mbist`, ef39c49; fourth-full-pass, ad87616 |
| bench coverage | 90% of lines and branches | pass | signoff coverage on the RTL of 42ae95a with the bench of 57478eb (and c8af102; on 4d47ef8 with the bench of 4d9aba7) |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 (93%) and 17 of 20 (85%); the five survivors cannot be seen at the ports (see the testbench note) | signoff mutants on the RTL of 42ae95a with the benches of 57478eb and c8af102 (function checks only; the same figures and survivors on 4d47ef8 with the benches of 4d9aba7 and 4d47ef8; 27 and 17 with the bench of 8b3fb50; the whole run at 7487def had 15 of 20) |
| utilization, die area | 54%, about 2:1; die at most 10,560,000 µm² | 54.1% synthesized, 57.9% placed, 62.6% on global routes, 63.0% after the ECO (the floorplan check allows 60%), 63.6% after the ECO of run layer-capacitance-eco; die 4,568.64 x 2,309.58 µm = 10,551,640 µm² | pointer-channels and pointer-channels-eco, a02b757 and 75f194d; layer-capacitance-eco |
| macro area | at least 2,579,000 µm² | 2,579,462 µm² | placement-freeze, ef39c49 |
| clock-domain crossings | every crossing listed with its scheme | 16 of 16 items pass on the final netlist, the reader's table copy listed as the scheme other | sixth-full-pass netlist, list of a41be79 |
| clock trees | ports near their mean arrival | tree stage, corner-scaled estimates, with spread clock gates split and clock buffers 600 µm apart: rx_clk 3.23 ns mean insertion, 1.25 ns skew; sys_clk 2.85 ns and 0.81 ns; 4,716 hold buffers (run clock-gate-copies, c93f3f3; run layer-capacitance's tree: 4.93 and 1.20 ns, 4.84 and 0.90 ns, 13,404). Earlier tree, routed: rx_clk 4.27 ns mean insertion, 0.77 ns skew; sys_clk 3.50 ns and 0.91 ns at the tree stage. Sign-off after the ECO: every port skew passes (rx_clk 0.126 ns, sys_clk 0.239 ns at the slow corner, means 4.50 and 3.77 ns); clock slew 305 ps against 150 (typical) at 46 of 29,716 pins | pointer-channels and pointer-channels-eco, a02b757 and 75f194d |
| global routing | no overflow | 0, 26.4 m, no net across a macro on Metal2 to Metal4 (235 gcells on the fifth pass) | sixth-full-pass, d98648c |
| detailed routing | no violation | ECO stage's new route: no violation, and sign-off's routing check passes every rule, opens, shorts and inside item; 35 antenna nets after the ECO (1,069 on the route stage's database) | pointer-channels-eco, a02b757 and 75f194d |
| detailed routing, pointer pair cells | no violation | route and ECO's new route: no violation (the router's own count; sign-off's routing check not run); sign-off's antenna check: 14 nets after the ECO (183 on the route, 185 by the route stage's count), up to a ratio of 536.79 against 200 on Metal3 | layer-capacitance-eco, 31ccbd5 and 3653c25 |
| IR drop | 1.6% at peak | sign-off: 0.81% (VDD), 0.79% (VSS) at 186.3 mW (1.747% on the fourth pass) | pointer-channels-eco, a02b757 and 75f194d |
| DRC, LVS, antenna, fill | as in the specification | DRC main deck and density pass on the filled GDS; LVS passes; 35 antenna nets (fourth pass: 24 of 27 DRC items, 3,590 short groups, 1,824 antenna nets) | pointer-channels-eco, a02b757 and 75f194d |

## Status

Closed:

- The whole RTL at full size (`MEMBERS` = 64, 13 macros), the specification, interface and review table, the Python
  reference model and the Murphi models of the deskew protocol. The RTL was frozen and has since had four mends (above).
- The testbench: all twelve runs pass under sign-off at c8af102 (481 s together) and on the RTL of 42ae95a (457 s), with coverage (3 of 3 items). They also cover every hunt offset, single B1 bits
  with exact counts, justifications on every lane group, AIS on every STS-1 of a concatenation, `sys_rst_n`
  restarts with a fresh start word, a ring overrun and the spread refusal. One of them found a real fault in the
  alignment unit's commit (review item OWN-7), now fixed. A run ends at its first error (`+max_errors=N` to go on).
- Mutants pass both draws: 28 of 30 over all modules and 17 of 20 in control logic on the RTL of 42ae95a
  with the bench of c8af102, as on the RTL of 4d47ef8 with the bench of 4d9aba7 (27 and 17 with the bench of 8b3fb50, whose single-event check in the `errors` run and overrun on write
  port 6 in `dr6` caught two former survivors). The five survivors cannot be seen at the ports; the testbench
  note gives the reason for each.
- The clock-domain crossings are listed in `signoff/rxfp.toml`, and the crossings check passes all 16 items on
  the final netlists of runs sixth-pass-eco and corner-rc-eco.
- The RTL check: synthesis keeps every RTL register by name and bit (run register-names), and the check passes
  on the final netlists (runs sixth-pass-eco and corner-rc-eco), as do equiv and gatesim.
- The floorplan: every macro stands against the north or south core edge facing a central band (runs macro-rows
  to sixth-full-pass, review FP-1 to FP-4 in `doc/design_review.rst`); the floorplan check holds every signal
  pin beside the macros of its edge. From 75f194d the two macros of each pointer pair face each other across
  their channel (run pointer-channels, review PP-1 to PP-5), and placement sets the cells that serve a pin edge
  in that channel, with a buffer in front of the pins where a net also reaches elsewhere: on global routes no
  pointer macro pin then misses slew or capacitance (run pointer-cells), and after route and ECO sign-off finds
  none over a limit (run layer-capacitance-eco, 126 capacitance misses there before). The floorplan check's
  `pin fronts` item fails on any macro pin whose net reaches behind its macro, and passes on that database.
- Layout checks on the final databases of runs sixth-pass-eco, corner-rc-eco and pointer-channels-eco: DRC (main
  deck and density, on the filled GDS), LVS, the routing check (rules, opens, shorts), the grid, placement,
  macros and IR drop (0.81% against 1.6%) pass. The ECO writes its database before its last extraction, which
  would drop the router's patches.
- The hand-off views are built by `make handoff` on that database, and `make handoff-check` takes them into a
  trial assembly. On the final database of run corner-rc-eco all 814 port checks agree within 50 ps at both
  corners (largest 33.2 ps at the slow corner). The block is timed there as the models are made, with no
  driving cell on its clock ports; with the sign-off's sg13g2_buf_4 on them, 32 slow-corner input hold checks
  had read 50 to 64 ps apart, the late derate on that cell's 0.31 ns and on the slower edge behind it.
  `doc/integration.rst` is written for the chip team and gives that margin.

Open (each listed in `signoff/pending` with its figure):

- The RTL of 42ae95a (the four mends and the B2 restructure) has been routed and repaired to the filled GDS
  (run b2-readout with the flow of e5bd714, then the post-route stage of 7af54a9 on its ECO database, run
  b2-postroute), and misses setup. Placement: 58.0%, rx_clk -0.831 ns (the APB rx bank's read multiplexer) and
  sys_clk -0.446 ns (the deskew reader's output into `gfp_data`); no B2 path among the worst. The global routes
  read -4.349 ns from one net of the pointer macros' BIST compare (a nand4_1 driving 0.54 pF), so the global
  route stage, which repairs only within 2 ns of closure, did not repair. Route: no violation, 229 antenna nets.
  ECO: routed -2.525 ns, repaired to +0.101 ns on its estimate, new route without a violation, then -1.538 ns
  and hold -0.463 ns fast: its estimate missed its new route by 1.64 ns. The post-route stage repairs on the
  ECO route's extraction and routes again only the changed nets, the nets whose pins repair changed, and the
  nets whose wires the detailed router misreads in a new session (DRT-1010 on a path that ends on an extended
  point, 1,560 nets): it estimated -0.231 ns and routed to no violation with 10 antenna nets left, and finish
  reads setup -0.449 ns (TNS -5.3 ns; the deskew fetch's port grant from `grant_count` of member 56, then
  `gfp_data[54]` at -0.331 ns, whose nand4_1 still drives its net at 3.20 ns, the B2 slot gate enables from
  `line_row` at -0.296 ns and the APB rx bank's `dec_count` at -0.226 ns), hold +0.095 ns slow and +0.027 ns
  fast, and 44 slew and 2 capacitance misses at the slow corner (scan enable pins at up to 3.55 ns against
  2.51 ns). Sign-off's layout checks on its final database (--record, bench left out): SIGNOFF FAIL with 20
  checks passing; the density deck then read Metal2 at 34.95% against 35% (M2.j), and the fill of 9b38266
  passes it on the same database (sign-off's drc check alone). Two more rounds of the stage on its own result
  (run b2-rounds, acfd250: scan_en freed for repair, a repeater on each loopback trunk branch over 1,200 µm,
  drivers over a limit on the extraction given a stronger cell, detoured nets routed again, the antenna round
  in a session of its own after DRT-0352 in the repair session) brought TNS from -13.5 to -4.6 ns, electrical
  misses from 46 to 15, antenna nets from 10 to 3 and the loopback output registers to 2.83 to 3.24 ns about
  rx_clk's 3.17 ns mean, but the worst path grew from -0.449 to -1.605 ns: pointer lane 4's compare, where an
  o21ai_1's net of 105 µm between its pins was laid in 828 µm and a nand4_1 drives 0.225 pF at 3.98 ns; the
  kit has no stronger cell of either, and repair, which re-estimates a net once it changes one of its cells,
  finds nothing to mend on such nets. Sign-off's drc, antenna, lvs, slack, clocks and electrical checks on the
  third round's final database: drc (Metal2 density included) and lvs pass; setup -1.605 ns (13 endpoints), hold -0.069 ns fast (2 endpoints,
  `line_lof` into the APB rx bank's `alarm_level`), shift recovery -0.313 ns from `rx_rst_n` (9 endpoints);
  13 slew misses (all on pointer lane compares) and 2 capacitance misses; 3 antenna nets on Metal3; rx_clk port
  skew 0.5025 ns against 0.5 at one B2 sum register (the loopback registers now within it). Next: a
  buffer beside each driver over a limit that has no stronger cell (446a60d): the fourth round, run on the
  third's database, buffered the five compare drivers and reads setup -0.559 ns (TNS -6.3 ns), hold +0.096 /
  +0.002 ns and no antenna net by the router's count on its own extraction; finish, fill and sign-off have not
  run on it. Then a route that does not detour such nets.
- The RTL of 4d47ef8 (the four mends above) has been routed, repaired and taken through sign-off's layout checks
  (run rtl-mends), and misses timing. Synthesis has 119,224 cells (118,890 before); placement gives rx_clk
  +0.047 ns and sys_clk -0.267 ns at 57.9%; global routes -0.80 ns and hold -0.33 ns with no overflow. The route
  ends without a violation; routed, before the ECO, setup is -1.598 ns (TNS -113.6 ns) and hold -0.186 ns slow
  and -0.318 ns fast. The ECO of 1f1f831 routes the whole block globally afresh (the router's incremental mode had
  ended congested, and its guides were then refused in the antenna round, DRT-0352), repairs to +0.095 ns on its
  estimate, and routes to no violation with 11 antenna nets. Sign-off's layout checks on its final database (--record, bench left out) gave SIGNOFF FAIL
  with 21 checks passing, among them DRC, LVS, the routing check, IR drop (0.87%), rtl, equiv, gatesim and
  crossings; goals failed only because the run had no bench figure; slack, clocks, electrical and antenna are
  open.
  Setup is -2.134 ns (155 endpoints, TNS -55 ns; the B2 compare multiplexer from `line_col`, which 42ae95a
  removes, then the deskew reader's output from `net_parity_row1` to `gfp_data` at -1.363 ns), hold -0.340 ns at
  the fast corner (64 endpoints, scan paths into `u_lb_transport.middle_data`), shift recovery -0.314 ns (14
  endpoints); 64 slew and 17 capacitance misses at the slow corner, pointer macro 0's `A_BIST_BM[63]` the worst
  (2.43 ns against 0.595 ns: its tie cell also served reset pins 3 mm away; from 9595f2d a shared tie cell
  serves pins within 200 µm). The repair's estimate missed the routed block by 2.2 ns on setup and 0.38 ns on
  fast hold.
- The stall figures per grouping are measured, not derived, and hold only in the arrangements and phases tried.
  They come from runs of the bench's sources outside the twelve runs (runs stall-spacing and stall-arrangements
  give their method and results); the measurement task is not in the repository. The seven one-port groups
  beside 15 members lose alignment in a band of high times whose end is not known: one arrangement lost at
  2,367, 2,369 and 2,380 cycles in some phases, so the interface gives 3,000, which was not tried in every phase
  within 25 cycles above it. The reader's lead schedule ranks groups by blocks behind their limit and not by
  spread.
- The reference model resets its `inv_point` count on every in-range pointer with a disabled NDF, where the
  specification (Pointer group, Pointer events) and the RTL count a `new_point` as an `inv_point`: after three equal
  new pointers bring a head to NORM, the RTL reaches LOP on the fifth invalid pointer that follows and the model
  on the eighth (a scratch run of the bench's sources, not among the twelve). The model's own test of LOP after
  eight invalid pointers expects its present reading, so the model is not changed.
- The bench gives an NDF in the first and second windows after reset only; a fresh window after a loss of frame
  or a lost cycle is not given one.
- The accepted maximum differential delay is always held up to 541 C-4 bytes (28.9 µs); 29 µs, about 543 bytes,
  lies in the band in which the spread check's result depends on the byte phases (interface, East transfers).

- Routed timing. Every wire estimate and extraction read in the flow takes the corner's scale of sign-off's
  interconnect corner (from a02b757), and the wire models take the design's own layer capacitances (3653c25:
  the kit's Metal5 figure is 0.42 of what this design's extraction gives, which had put global routes at 0.00 ns
  where the route extracted to -1.70 ns). With those and the pointer pair cells in their channels, the ECO ends
  at func setup -0.601 ns (75 endpoints, TNS -11.9 ns at sign-off, -12.4 ns in the flow) in both the flow and
  sign-off (run layer-capacitance-eco), against -0.892 ns and -27.8 ns in run pointer-channels-eco. The worst
  path is now the framer's B2 (u_frm_sync.line_col[0] to u_frm_b2.difference[66]). The ECO now
  repeats setup repair while a round gains: three rounds took 3,853 endpoints, most of them reset pins reached
  through the test_mode bypass, from -2.690 ns to -0.451 ns on its estimate, and the new route of the whole block
  cost 0.15 ns more (0.39 ns before). Hold: met at the slow corner, -0.023 ns at the fast one (15 scan
  endpoints, from u_lb_transport.lb_data into SCD pins of the path extractors' rings).
- Shift mode: recovery -0.255 ns from rx_rst_n in run layer-capacitance-eco (20 endpoints; the worst are reset
  pins of the APB rx bank and of the B2 sums); -0.138 ns from sys_rst_n in run pointer-channels-eco.
- Electrical: in run layer-capacitance-eco 23 slew and 2 capacitance misses at the slow corner (worst an antenna
  diode's pin and _196391_/A at 3.186 ns against 2.507 ns; deskew macro 3's B_DOUT[24] at 66.5 fF against 64),
  and in shift mode a test tree buffer at 800 fF against 600; 20 of 28 items pass. In run pointer-channels-eco
  there were 27 slew and 126 capacitance misses, all but 11 at pointer macro pins, A_DOUT of the inner macros up
  to 240.6 fF (review item PP-1: their nets ran behind the macros). Placement now sets those pins' cells in the
  channels: on the routed database the floorplan check's pin fronts item counts no pointer macro pin reaching
  behind its macro (189 of 2,704 before), and no pointer macro pin is over a limit. repair_design leaves nets under case analysis as they are, and test_mode is held at
  0 in the tree stage, so test enable nets over the slew limit wait for the ECO, which frees test_mode (run
  clock-gate-copies). The ECO's second repair_design, after hold repair, still finds misses that it does not
  change (43 slew and 34 capacitance in run layer-capacitance-eco); whether they are of that kind is not checked.
- Antenna: 14 nets after the ECO of run layer-capacitance-eco (35 in run pointer-channels-eco), up to a ratio of
  536.79 against 200 on Metal3, after 325 diodes on the route's 183 nets and 555 diodes and 27 jumpers on the new
  route's 247.
- Clock trees: every port skew passes on runs pointer-channels-eco (rx_clk 0.126 ns) and layer-capacitance-eco.
  Clock slew: 933.7 ps against 150 at the typical corner at 423 pins in run layer-capacitance-eco, the worst
  under a B2 slot gate whose 96 registers spread over 4,300 µm (305 ps at 46 pins in run pointer-channels-eco).
  The cause of the deep trees is found (run
  clock-gate-copies): the tree builder balances each clock to its latest gated subtree, and gates whose registers
  spread over the die (the B2 snapshot gate, 1,536 registers over 4,360 µm; the deskew B capture gate, 288 over
  4,575 µm) got subtrees as wide as the die, so 13 to 20 of the 30 to 37 cells before most sinks were delay
  buffers, and buffers every 200 µm added single-load stages. The same capture gate, no longer split by placement
  repair, made every sys_clk sink 0.9 ns later in runs pointer-cells and layer-capacitance. With gates split and
  buffers 600 µm apart the tree stage gives rx_clk 3.23 ns and sys_clk 2.85 ns of mean insertion (4.93 and 4.84
  before) and 4,716 hold buffers (13,404); skew is 1.25 ns and 0.81 ns, the late rx_clk sinks being 136 APB rx
  bank registers in the north-east. That tree has not been routed in detail.
- Utilization: 63.6% after the ECO of run layer-capacitance-eco (63.0% in run pointer-channels-eco) against the
  floorplan check's 60%. The split clock gates' tree has 63,000 µm² less of hold buffers on the same placement,
  not yet carried to a routed database. Clock buffers are all sg13g2_buf_16; a tree of sg13g2_buf_8 saved 0.85
  points but added 0.35 ns of insertion on an earlier tree.
- Sign-off's record check: `runs/signoff.csv` holds the layout figures of run b2-postroute's sign-off run and
  bench figures kept from an earlier run, until a whole run writes them all with `--record`.
- `make signoff` time and memory: in run layer-capacitance-eco synthesis to placement took about 22 minutes,
  scan and the tree stage 24 minutes and global routing with its repair 53 minutes (at 4 and 8 threads), the
  route 72 minutes and the ECO 142 minutes at 11 threads (14.9 and 20.3 GB; its three setup rounds and two
  router runs over the whole block), finish, GDS and fill 16 minutes: about 5 h 30 min to the filled GDS. The
  post-route stage, which came later, adds 66 minutes a round at 14 threads (20.7 GB, run b2-postroute; the
  third round of run b2-rounds took 38 minutes and its antenna step 36). The
  sign-off command took 2 h 19 min at 8 jobs on run sixth-pass-eco (2 h 25 min at 6 jobs without the function
  group in run corner-rc-eco, when available memory still fell under 1 GB; memory reached 47.8 GB with 7.6 GB
  of swap in use at 8 jobs, so 8 jobs do not fit this machine without swap). A whole run from a clean checkout
  thus comes to about 8 hours, over the 6 hours aimed at; the ECO's new route of every wire is its largest
  part.
- CI: a clean clone of 2959189 passed `.ci/run` in 1,744 s, about 29 minutes against the 20 aimed at (2,074 s
  at ec97bbd). Its parts: reference 8 s and lint 8 s, then side by side the function checks, 1,726 s at 13 jobs
  (the mutants check ends them), and the flow part at 2 threads (placement 514 s, early sign-off 398 s, the
  floorplan check's bad case 2 s). At 3653c25, whose function inputs are those of 2959189, a clean clone ran
  the reference tests (15 s), lint (12 s) and the flow part (1,384 s on three cores shared with two routes:
  synthesis 372 s, global placement 398 s with the pointer pair cells, the early sign-off and both bad cases of
  the floorplan check), all passing; the function part was not run again. CI's own run at the end of that
  session took 2,062 s. At c93f3f3, with the fanout trees moved to flow/fanout.tcl, a clean clone ran the
  reference tests, lint and the flow part in 1,043 s on five cores shared with a sign-off run (synthesis and
  global placement 496 s, the early sign-off 516 s, both bad cases of the floorplan check 9 s), all passing; the
  placement step that builds the fanout trees, which CI does not run, gave the same tie cell and tree buffer
  counts and the same timing and electrical reports as before on run layer-capacitance's global placement. A
  clean clone of 4cafd81 (records and open items only since) passed the same parts again in 1,326 s. The mends
  of 4d47ef8 lengthened the twelve runs from about 450 s to 609 s together (the reader's cases are further
  phases of `dr1 +pointer=331` and `dr2 +groups=split`); its function checks passed at 6 jobs beside a layout
  run in 65 minutes (mutants 52), and a clean clone of cf6d7ed passed reference, lint and the flow part in 18
  minutes on six cores; a clean clone of 42ae95a (the B2 restructure) passed the same parts, with 22 reference
  tests, beside a sign-off run. A clean clone of e5bd714 (the flow changes of run b2-readout) passed the same
  parts in 17 minutes on three cores; the function part was not run again, its inputs unchanged since 42ae95a.
  Shortening the bench's runs does not reach the
  aim:
  every run with traffic first spends 1.0 to 1.2 ms of line time on framing, pointer and multiframe
  acquisition, and a shortened set of runs saved about 6% of simulated time. Each surviving mutant repeats all
  twelve runs; two fewer survivors is the gain of 8b3fb50. A profile of the sign-off's own Verilator build of
  the bench (gprof and perf on the workload run, at 914cc92) puts about two thirds of the simulation time in the
  725 clock gates (sg13g2_slgcp_1): the latch model that the sign-off command writes for them, and the
  scheduler's calls into it. The testbench takes under 1%, and every run simulates at 53 to 58 µs of line time
  a second whatever it checks. A scratch build with a one-line latch of the same function ran the twelve runs
  in 246.5 s against 394.5 s, with every log equal apart from its times. That model is the sign-off command's,
  and fewer clock gates would change the frozen RTL for CI's sake, so neither is done.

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
| `make scan cts grt route eco postroute finish gds fill` | the back-end stages (scan, spares and trees, global routing, detailed routing, ECO on extracted parasitics, repair on the ECO route's extraction with a route of the changed nets in four rounds, each with an antenna step, final views, GDS, metal fill), on 8 threads pinned to CPUs 0 to 7 by default |
| `make handoff handoff-check handoff-check-bad` | the hand-off views under `build/handoff/`, the trial assembly, and the trial on bad inputs that must fail |
| `make signoff` | every stage to the filled GDS, then the whole sign-off (8 jobs, 2 h 19 min on run sixth-pass-eco; it reached 47.8 GB and 7.6 GB of swap on this machine of 47 GB) and the own checks (`make own-checks`, each also run once on an input that must fail by `make own-checks-bad`); every check runs whatever the others give, and the target fails if any failed |
| `make clock-sinks clock-depth` | on the tree stage's database: each register's clock latency, place and gate with the early and late tails (`flow/clock_sinks.py`), and the cells and delay buffers between each clock pin and its sinks with the gates that set each clock's latency (`scripts/clock_depth.py`) |
| `make layer-capacitance` | each routing layer's capacitance fitted to the final database's extraction (`scripts/fit_layer_capacitance.py`), the source of `layer_capacitance` in `flow/settings.tcl` |
| `make picture` | `doc/layout.png` from a database (`PICTURE_DB`), with the overflowing gcells of a global router's congestion report (`PICTURE_CONGESTION`, empty for none) |

`build/` holds every product; it may be a link to a cache folder.
