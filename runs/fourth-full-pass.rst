Fourth full pass
================

The fourth pass rebuilds every stage from the RTL of commit ad87616 with the flow of commit e27ce05, the
floorplan of run floorplan-channels, and runs the whole sign-off and the project's own checks on its GDS. The
only RTL change since the frozen commit ef39c49 is the one that the crossings report of run third-full-pass asked
for: the deskew reader's ``member_live`` now compares its copy of the member-to-group table with a second
registered sample of that copy, not with the raw table (192 more flops), and the crossing from the table to the
copy is listed as the scheme other with its reason.

``make gds`` ran the front of the flow on 8 threads and ``make scan cts`` on 8 threads (CPUs 0 to 7); routing,
finish and GDS ran on 14 threads (CPUs 0 to 13). The router runs only its first pass
(``detail_route_iterations`` 0), as on the third pass.

Before the back end, ``signoff run signoff/rxfp.toml --only lock,design,bench,coverage,mutants -j 6`` on the new
RTL passed every check: bench 17 of 17, coverage 3 of 3, mutants 2 of 2 (the same eight survivors as at
8c21a41, 3 of 30 and 5 of 20).

Synthesis and placement
-----------------------

Synthesis gives 119,632 cells (252 more than the frozen RTL), 29,196 of them flops. The floorplan is 4,533.12 x
2,271.78 µm of core (10.30 mm²) at 54.0% utilization, the die 4,568.64 x 2,309.58 µm. After placement and repair
(``place_timing.txt``)::

    clock     setup WNS    setup TNS  violating   hold WNS
    rx_clk       -0.005         -0.0          1     -0.708
    sys_clk      -0.602        -10.4         45     -0.424
    pclk          5.697          0.0          0      0.286

sys_clk misses the placement bar of -0.48 ns by 0.12 ns; on the same floorplan with the frozen RTL (run
floorplan-channels) it was -0.845 ns. The floorplan check passes at 57.7% after placement.

Scan
----

16 chains, one clock each, stitched by location: 11 rx_clk chains of 1,969 or 1,970 flops, 4 sys_clk chains of
1,857 or 1,858 and one pclk chain of 104 (29,196 flops). No chain ends on a synchroniser's first stage. The stage
took 51 s.

Clock trees and spares
----------------------

364 spare clusters at a pitch of 146.1 µm (1.01% of the cell area). From ``cts_tree.txt``::

    rx_clk   slow  sinks  21900  latency min 4.930 mean 5.501 max 6.777 ns  skew 1.847 ns
    sys_clk  slow  sinks   7553  latency min 3.485 mean 4.176 max 4.584 ns  skew 1.099 ns
    pclk     slow  sinks    107  latency min 0.490 mean 0.507 max 0.521 ns  skew 0.031 ns

From ``cts_timing.txt``::

    == after repair
    slow  rx_clk   setup   -0.468  hold    -1.18
    slow  sys_clk  setup   -0.576  hold   -0.752
    slow  total negative slack -23.139 ns, worst -0.576 ns, worst hold -1.180 ns
    fast  rx_clk   setup    3.284  hold   -0.984
    fast  sys_clk  setup    2.001  hold    -0.45

Setup repair left violations (RSZ-0062); hold repair inserted 16,800 buffers at 6,899 endpoints and stopped short
(RSZ-0064). Against run floorplan-channels (frozen RTL, same floorplan), the sys_clk tree spans 1.10 ns in place
of 1.83 ns and sys_clk setup is -0.576 ns in place of -0.999 ns. The first buffers of eight small gated trees
(pclk and the H1 clocks of seven pointer lanes) drive 16 loads against 8. The stage took 810 s.

Global routing
--------------

From ``route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         2011404        914601           45.47%             1 /  2 / 893
    Metal3         2439343       1511013           61.94%             4 /  1 / 138
    Metal4         2015464        373345           18.52%             1 /  1 / 107
    Metal5         2373821        801427           33.76%             5 /  0 / 124
    Total          8840032       3600386           40.73%            11 /  4 / 1262
    [INFO GRT-0018] Total wirelength: 31128400 um

The overflow is 1,262 after scan, the tree and its hold buffers, against 18,342 on the third pass. On the global
routes the flow's estimate gives setup -14.82 ns (TNS -5,742 ns) and hold -5.18 ns
(``route_global_timing.txt``); these paths were not read, and the extracted timing of the final views is the
one that counts (below).

Detailed routing
----------------

The router's first pass took 41 min on 14 threads (8 h 58 min of CPU). From ``route.log``::

    [INFO DRT-0199]   Number of violations = 336973.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     22      0      4      0      0      0    151      0
    Metal Spacing        4      0  40523      0   2265      0   2028      0    736
    Min Area             0      0      3      0      0      0      0      0      0
    NS Metal             0      0      3      0      0      0      0      0      0
    Off Grid             0      0      5      0      0      0      0      0      0
    Recheck            280      0  24683      0  18122      0   5996      0   2994
    Short                0    255 142313    880  83130    285   4218     87   7986
    Total wire length = 26583583 um.

With global routing at 1,262 of overflow in place of 18,342, the first pass still leaves 336,973 violations
(362,834 on the third pass), most of them shorts on Metal2 and Metal3; the shorts on Metal4 and Metal5, which
the third pass's overflow over the banks put there, fell from 40,171 to 12,204. The router's first pass is by
its nature the dirty one, and its later passes repair; the flow runs only the first
(``detail_route_iterations`` 0), so the route stays dirty whatever global routing leaves. check_antennas finds
1,824 nets (2,145 pins) over the antenna ratio; the jumper repair was not run, since the route has more than
1,000 rule violations. The whole routing stage took 4,444 s.

Final views and GDS
-------------------

Metal fill, the final database, DEF, netlists and the extracted SPEF took 210 s; the GDS 22 s. The stage's
``finish_timing.txt`` first read::

    slow  setup worst -0.365 ns, total -11.969 ns, hold worst -1.328 ns
    fast  setup worst 3.506 ns, total 0.000 ns, hold worst -0.590 ns

These are the timing of ideal wires, not of the extraction. Sign-off's far worse figures (below) led to a probe:
the final database timed in OpenROAD with the slow views and no parasitics gives exactly -0.365 ns and -1.328 ns,
and with ``final.spef`` read, setup -18.93 ns and hold -2.96 ns. ``extract_parasitics`` alone had left the stage's
two corners without parasitics. The stage now reads its SPEF back into each corner before its reports. Run
again on the same routed database, with the same final DEF (same hash) and so the same GDS, it gives::

    slow  setup worst -18.925 ns, total -8000.555 ns, hold worst -2.963 ns
    fast  setup worst -3.212 ns, total -46.479 ns, hold worst -3.077 ns

and 2,947 electrical violations in ``finish_electrical.txt``. The third pass's "extracted" figures (setup
-0.687 ns, hold -1.213 ns) came from the same lines of the script, so they too were the timing of ideal wires.
The flow's extraction and sign-off's carry the same capacitance on the nets read (tree_5763_net 1.378 pF in
both SPEFs, which differ only in the unit scaling of sign-off's maximum-RC corner). The routed timing is
therefore about 18 ns worse than placement's estimate (-0.602 ns), as global routing's estimate (-14.82 ns)
already showed; why the routed nets carry so much more than placement's estimate has not been read.

Layout
------

``doc/layout.png`` (``make picture``) draws the final database with the global router's overflowing gcells in
red. ``flow/congestion_regions.py`` on the router's congestion report::

    1165 overflowing gcells, overflow 1262
        523  Vertical    over u_ptr.g_macro[1].u_sram.u_macro
        468  Vertical    over u_ptr.g_macro[3].u_sram.u_macro
        153  Horizontal  west rows
         58  Horizontal  over u_ptr.g_macro[1].u_sram.u_macro
         52  Horizontal  over u_ptr.g_macro[3].u_sram.u_macro

Nine tenths of the overflow is now over the south pair of pointer macros in the west column, where wires run
north and south across the pair; the deskew banks and their channels overflow by 5 in all.

Sign-off run
------------

``signoff run signoff/rxfp.toml -j 8 --record --out build/signoff/full`` (signoff 1.6d, CPUs 0 to 12) started at
18:32 on the final database and GDS, with the configuration of commit ad87616 and the kit's extra rules left out
(``[decks] extra_rules = false``, as the release bars do over 10,000 cells). It ended after 2 h 45 min, the first
whole sign-off run of the project to end. A watcher logged the memory every 20 seconds and raised the
out-of-memory score of the run's tool jobs: at the peak the machine's 47 GB were full and 2.8 GB of the 16 GB swap
file were in use; the sign-off process itself held up to 22.3 GB. From its log::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    OPEN  size         1 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  bench        17 of 17 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 626 s
    PASS  placement    3 of 3 items passed, 833 s
    PASS  grid         7 of 7 items passed, 1460 s
    OPEN  lvs          8 of 11 items passed, 2201 s
    PASS  gatesim      24 of 24 items passed, 2589 s
    OPEN  antenna      0 of 1 items passed, 3981 s
    PASS  power        5 of 5 items passed, 4138 s
    PASS  macros       11 of 11 items passed, 4155 s
    OPEN  drc          3 of 27 items passed, 4570 s
    PASS  parasitics   3 of 3 items passed, 4658 s
    OPEN  electrical   1 of 28 items passed, 4660 s
    OPEN  slack        20 of 60 items passed, 4678 s
    PASS  corners      15 of 15 items passed, 4679 s
    PASS  crossings    16 of 16 items passed, 4760 s
    PASS  mutants      2 of 2 items passed, 4924 s
    FAIL  rtl          4 of 6 items passed, 6331 s
    PASS  exceptions   3 of 3 items passed, 7091 s
    PASS  constrained  26 of 26 items passed, 7092 s
    OPEN  clocks       20 of 33 items passed, 7092 s
    PASS  sdc          34 of 34 items passed, 7093 s
    FAIL  ir           0 of 2 items passed, 7559 s
    OPEN  routing      4 of 24 items passed, 9666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL rxfp (not signed off): 19 passed; failed: rtl, ir; open: size, routing, antenna, drc, lvs, slack,
            clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The verdict is FAIL because the rtl and ir checks had no pending row: the pending list given to the run had
dropped the rows of checks that had never reported (rtl, ir, crossings, corners, parasitics), expecting them to
pass. Crossings, corners and parasitics pass; rtl and ir fail and are now listed with their figures, so the
same results would read OPEN. ``runs/signoff.csv`` holds the run's 16 figures (``--record``).

What passes: lock, design, structure, bench (17 runs), equivalence of the final netlist with the synthesized one,
coverage, placement, power grid, gate-level simulation (every run on both netlists, the memory BIST among them),
power (201.9 mW), macros, parasitics, corners, crossings (16 of 16, with the reader's table copy listed as the
scheme other), mutants (27 of 30 and 15 of 20, the survivors of 8c21a41), exceptions, constrained, sdc and goals.
LVS reported 2,201 s into the run, against 15,230 s in the third pass's second run at 4 jobs.

What fails, with the tool's figures (the pending list has each):

- rtl: 8,206 of 28,940 registers' next states and 26 of 3,956 macro inputs (the BIST read enables of all 13
  macros and address bits 0 and 1 of pointer macros 0 and 1) differ from the RTL. 381 registers of the RTL and
  169 of the final netlist have no partner, among them the path extractors' ``pre_data``, ``pre_live`` and
  ``pre_restart`` registers, which synthesis may have merged across the four extractors. Equivalence of the
  final netlist with the synthesized one and gate-level simulation of every bench run on both netlists pass, so
  the difference lies between the RTL and the synthesized netlist as this check reads them. The check's points
  (``rtl/points.txt``, 8,850 lines) have not been read beyond their first lines; the cause is not known.
- ir: static drop 1.747% on VDD (18.9 mV at a rx_clk leaf buffer at (426, 1451) µm) and 1.689% on VSS, against
  1.6%, with the grid fed over its 10 TopMetal2 pin shapes on the north and south edges. Both worst points lie in
  the west framer zone, far from every feed point.
- slack, clocks, electrical: on sign-off's extraction of the final layout (the kit's OpenRCX rules, as in the
  flow), func setup is -21.88 ns and hold -3.30 ns at the slow corner, 2,890 pins break the slew limit (14.45 ns
  at worst) and rx_clk's port skew is 3.08 ns at the lb_data[58] register. In its worst recovery path, buffers
  with a fanout of 6 to 8 drive 1.0 to 1.6 pF (tree_5763, 1.58 pF). The flow's extraction, once read into its
  timing, agrees (setup -18.93 ns at the slow corner without the maximum-RC scaling; see Final views). Shift
  mode misses hold by 6.03 ns from
  ``scan_en`` to the scan enables and recovery by 8.20 ns from ``rx_rst_n``. Eight first buffers of small gated
  clock trees drive 16 loads against 8.
- routing: 132,487 shorts; 20 of 24 rule items fail, the largest Metal2 spacing (37,223) and Metal2 shorts
  (27,993). antenna: 1,824 nets, up to a ratio of 379.71 on Metal3 at tree_25/A.
- drc (main deck and density): 24 of 27 items fail. From the route: M2.b 33,692, M3.b 2,221, M4.b 1,591, M5.b
  560, M5.e 159, M4.e 84, V4.b 67, V1.a 65, M2.a 51 and smaller counts. Not from the route: 64 TopMetal2 supply
  pin shapes off the 5 nm grid (``topmetal2_pin_Offgrid``), global density under 35% on Metal2, Metal4 and Metal5
  (M2.j, M4.j, M5.j), and fill coverage under 25% in 32 windows of 800 µm on Metal2 to Metal5 (MxFil.h).
- lvs: 3,590 shorts (VDD with VSS among them at loopback_mid_trunk_6), 47 wires that touch the inner Metal2 at the
  edge of the 1P pointer macros and 2 the inner Metal3 at the 2P deskew macros; opens, ports and devices pass.
- size: 119,480 cells without buffers and ties against 93,000.

DRC markers by rule (sign-off, main deck and density)::

    M1.b                        3    M2.a                       51    M2.b                   33,692
    M2.j                        1    M2Fil.h                    18    M3.a                        4
    M3.b                    2,221    M3.e                        4    M3Fil.h                     2
    M4.b                    1,591    M4.e                       84    M4.j                        1
    M4Fil.h                    10    M5.b                      560    M5.e                      159
    M5.j                        1    M5Fil.h                     2    V1.a                       65
    V1.b                       21    V2.a                        7    V2.b                        1
    V4.b                       67    metal2_drw_Offgrid         10    topmetal2_pin_Offgrid      64

Items that pass: gds/wires, gds/cells, deck.

Own checks on the final views
-----------------------------

``make -k own-checks own-checks-bad`` on the final database and netlist (CPUs 13 and 14, beside the sign-off run):

- floorplan: fails on utilization, 62.9% of the 10.298 mm² core against 53.5 to 60.0%. Macro count, keep-outs,
  channels (151.1 µm at the narrowest pin edge), orientation, arrangement, pin sides and layers pass. Its scan
  chain item first failed too ("chain from scan_in[11] does not end on a scan_out pin; 1574 stitched flops are on
  no chain"): the check followed at most 64 buffer nets from a flop's output to the next scan input, and chain 11
  passes through ``u_mbist_ctrl.u_dsk_a.u_march.bist_data``, which drives a larger buffer tree to the memory's
  data inputs. An unlimited search from the same net finds the next flop of the chain, and the scan shift
  simulation below shifts all 16 chains through. The check now follows the whole buffer tree (commit a11d00f)
  and then passes all 16 chains (104 to 1,970 flops, one clock each); with one flop's scan input cut by hand in a
  copy of the database it fails again.
- spares: pass, 364 clusters holding 0.87% of the final cell area, the farthest cell 172.4 µm from a cluster.
  The rows cut in the gap between banks 1 and 2 removed the 1,174 cells that were beyond reach on the third pass.
- decap: passes, 93.0% of the empty sites under decap.
- scan shift: passes, all 16 chains (29,196 flops).
- four-state simulation: passes, no unknown on any control output after reset.
- loopback latency: passes.

Each also fails on its bad input (``make own-checks-bad``).

Clock sinks
-----------

``make clock-sinks`` on the tree stage's database::

    rx_clk: 21900 sinks, latency min 4.930 median 5.437 max 6.777 ns, skew 1.847 ns
      late by more than 0.50 ns: 342 sinks
           317  5.948 to 6.777 ns  x 2256 to 4475  y 998 to 2230 um  (no gate)
            25  6.101 to 6.174 ns  x 2041 to 2556  y 1157 to 1164 um  u_mbist_ctrl.u_dsk_a.u_capture_gate.u_cell
    sys_clk: 7553 sinks, latency min 3.485 median 4.180 max 4.584 ns, skew 1.099 ns
      early by more than 0.50 ns: 120 sinks
           120  3.485 to 3.669 ns  x 1856 to 3664  y 1157 to 1633 um  u_mbist_ctrl.u_dsk_b.u_capture_gate.u_cell

The rx_clk tree enters in the west; its late tail is 317 ungated registers in the north-east, up to 1.3 ns after
the median. sys_clk's late tail of the third pass's placement (the reader's tail and select gates) is gone; its
early tail is the dsk_b memory-test capture registers.

What follows
------------

- The route stays dirty while only the router's first pass runs. With global routing at 1,262 of overflow, the
  next pass should let the router run its repair passes and read how far the violations fall and how long it
  takes; the south pointer macro pair, where nine tenths of the overflow lies, is the place to widen first.
- The rtl check's difference between the RTL and the netlists needs reading, starting with the unmatched
  registers of the path extractors.
- IR drop: the west framer zone is the farthest from the ten feed points on the north and south edges.
- DRC items that no routing repair removes: the TopMetal2 supply pin shapes off the 5 nm grid, and metal density
  and fill coverage on Metal2 to Metal5.
- Routed timing is about 18 ns worse than placement's estimate, with nets of fanout 6 to 8 at over 1 pF. Two such
  nets on the worst recovery path, read in the final database: tree_5763_net (7 pins) spans 2,254 µm of
  half-perimeter and is routed over 7,316 µm, tree_6757_net (9 pins) 2,755 µm and 4,415 µm. So the reset's
  fanout tree puts single nets across half the die, and the route lengthens them further by up to three times.
  By a probe on the final database (an OpenROAD Python script that is not part of the flow), over all 176,914
  routed signal nets the route is 26.69 m against 21.25 m of half-perimeter (1.26 times); 3,580 nets span over
  1 mm of half-perimeter, 1,018 are routed over twice their half-perimeter and over 1 mm, and 463 over 3 mm. Of
  the twelve longest (6.6 to 7.4 mm), nine are fanout-tree nets (``tree_*``).
  Those long nets, not a general detour, are what the next placement and its repair have to remove; the flow's
  placement and tree reports use estimated wires only.
- Hold after the tree (-1.18 ns, 16,800 buffers) and rx_clk's skew of 1.85 ns; utilization 62.9% against 60%.
