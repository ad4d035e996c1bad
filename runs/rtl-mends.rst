Run rtl-mends
=============

The RTL of 4d47ef8, which holds the four mends of the B2 window, the NDF in LOP, the alarm event after
``presetn`` and the deskew reader's fetch and schedule, from synthesis through global routing with the flow of
9ffc08a (read data registers set at the deskew macro pins, run read-captures), at 8 threads. The question was
what the mends cost in area and timing before the block is routed again.

Synthesis and placement
-----------------------

Synthesis gives 119,224 cells against 118,890 for the RTL of ad87616 (run register-names); the reader loses
92 flops for the fetch change and gains 42 for the schedule, the APB bank gains three. Placement, with 864 read
data registers set in front of their pins and 324 pointer pair cells and 330 buffers in the pointer channels,
ends at 57.9% utilization with rx_clk +0.047 ns and sys_clk -0.267 ns (4 endpoints, TNS -0.7 ns), all four
from the reader's output network into ``gfp_data``::

    -0.267 u_dsk_read.u_output.net_parity_row0[32]_reg u_dsk_read.u_output.gfp_data[90]_reg
    -0.216 u_dsk_read.u_output.net_parity_row0[41]_reg u_dsk_read.u_output.gfp_data[85]_reg

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - clock, slow corner
     - mean insertion
     - skew
   * - rx_clk, 22,009 sinks
     - 3.228 ns
     - 1.235 ns
   * - sys_clk, 7,530 sinks
     - 2.914 ns
     - 0.684 ns

5,193 hold buffers; after the stage's repair setup is -0.896 ns on rx_clk (18 endpoints, at the enable of a copy
of a member table gate in the alignment unit, u_dsk_align.g_table[60].u_entry_gate.u_cell_part2/GATE) and -0.042
ns on sys_clk, hold +0.037 and +0.033 ns at the slow corner. The stage took 480 s.

Global routing
--------------

The first global route has no overflow and 27.72 m of wire, with setup at -1.594 ns (TNS -120.4 ns) and hold at
-0.36 ns. The worst paths are a pointer lane's comparison register, the alignment unit's member table gate
enables and the B2 sums::

    -1.289 u_frm_rotate.line_data[60]_reg u_ptr.g_lane[4].u_lane.compared_settled_reg
    -1.123 u_dsk_align.step_q[1]_reg u_dsk_align.g_table[60].u_entry_gate.u_cell_part2
    -0.913 u_frm_sync.line_col[0]_reg u_frm_b2.difference[0]_reg

Repair in the router's incremental mode stopped in its first iteration::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (419, 116) usage=65533 limit=2800

The usage is an underflow of the router's edge count, the same fault as the GRT-0228 of run clock-gate-copies.
The stage now repairs on the first global routes' parasitics and routes the block again after legalisation
(758061f). Repair took setup to -0.039 ns on that estimate with 196 buffers and 173
resized cells, and hold to -0.180 ns with 129 buffers. The second global route took 9 min 23 s, with no
overflow and 27.72 m; on it the stage reads setup -0.80 ns (TNS -16.5 ns) and hold -0.33 ns, against 0.00 ns
and -0.26 ns after incremental repair on the earlier RTL (run clock-gate-copies). Nets that repair changed were
timed on stale routes (EST-0026 warnings), so the estimate was optimistic.

At the slow corner 216 pins miss slew or capacitance on the final global routes (152 in run clock-gate-copies),
among them pointer macro 0's A_BIST_BM[63] at 5.27 ns against 0.60 ns and the fanout trees of split clock gate
enables (gate_tree_77/A at 4.67 ns against 2.51 ns); the tree stage's repair leaves test enable nets to the ECO,
and the ECO's repair_design takes the rest. No net crosses a macro on Metal2 to Metal4, and global routing's
antenna repair left no violation after 3 jumpers. The stage took 2,569 s, with two global routes.

Detailed routing
----------------

The route stage of 758061f ran at 11 threads in 4,732 s (14.1 GB) and ended without a violation after eight
passes (80,719, 16,448, 15,171, 214, 3, 2, 2, 0), with 23.10 m of wire and 229 antenna nets left to the ECO.

ECO, first attempt
------------------

The ECO of 758061f (11 threads) stopped after 5,637 s, in its antenna round::

    routed         slow  setup worst -1.598 ns, total -113.590 ns, hold worst -0.186 ns
    routed         fast  setup worst 2.980 ns, total 0.000 ns, hold worst -0.318 ns

- 436 diodes on the route's 229 antenna nets; repair_design found 1,005 slew, 168 fanout and 70 capacitance
  violations (573 cells resized, 701 buffers).
- Setup repair in two rounds on the stage's estimate: 409 endpoints from -1.952 ns to -0.084 ns, then 0.021 ns.
  Hold repair: 870 endpoints, 328 buffers.
- 6,399 nets on changed cells; all 168,699 signal wires were routed again from their guides without a violation
  (85,453, 17,512 and 15,903 in the first three passes; 69 minutes, 18.9 GB), leaving 268 antenna nets.
- The antenna round's three iterations put in 602 diodes, then 15 jumpers on 10 nets, then 2 diodes. The
  detailed router then refused to start::

      [ERROR DRT-0352] Input route guides are congested.

  The stage had written nothing after its new route, so the route was lost.

The router warns that one iteration should run when its wires are the source (GRT-0121), and only the later
iterations added jumpers. From 75f731f the round takes one iteration, the stage writes the routed block
(``eco_routed.odb``) before the round, and a round whose route stops leaves that block as the stage's database.

ECO, second attempt
-------------------

The ECO of 75f731f ran at 14 threads in 4,988 s. Its repair gave the same figures as the first attempt, and its
new route the same first three pass counts (85,453, 17,512, 15,903, 348, 6, 3, 3, 0; 55 minutes,
20.6 GB), again with 268 antenna nets. The round's one iteration put in 602 diodes, and the detailed router
refused the guides once more (DRT-0352), so jumpers were not the cause. The stage kept the routed block from
before the round as its database, as 75f731f provides::

    routing rule violations 0
    antenna round stopped, the routed block before it kept: DRT-0352
    antenna violations 268

Why the guides come out congested after diode insertion on this database, when 555 diodes on 247 nets routed in
run layer-capacitance-eco, is not known. The congestion report of the round's incremental global route was not
written, and the gcells it flagged were not read.

Finish
------

The finish stage (14 threads) extracted the second attempt's database, with the functional constraints alone::

    slow  setup worst -4.107 ns, total -38.463 ns, hold worst 0.067 ns
    fast  setup worst 3.138 ns, total 0.000 ns, hold worst -0.003 ns

The worst slews are on the loads of fanout tree buffers, for example tree_3721 (sg13g2_buf_4, 9 loads) at 5.66
ns on _187785_/B1 against 2.51 ns, on split B2 slot gate enables (4.58 ns) and on pointer macro 0's
A_BIST_BM[63] (2.42 ns against 0.60 ns). The worst setup paths were not reported, so whether the -4.107 ns path
runs through those nets is not known.

Finish, paths read
------------------

The finish database was timed again with its SPEF read into both corners (an OpenROAD session outside the flow,
slow corner). The worst path, -4.107 ns, runs from ``u_frm_sync.line_col[3]`` through three repair buffers
(``wire4907`` to ``wire4909``), ``fanout16723`` and ``wire16724`` to ``tree_3721``, whose net has 1.24 pF
(1.22 pF of wire) for eight loads between x = 2,600 and 3,978 µm; the wire alone takes 2.96 ns to
``_187785_/B1`` (slew 5.66 ns), and the path ends at ``u_frm_b2.difference[0]``. The next rx_clk paths end at
``difference[2]`` (-3.194 ns), ``difference[71]`` (-1.900 ns) and ``difference[18]`` (-1.294 ns). The worst
sys_clk path (-1.284 ns) runs from ``u_dsk_read.u_output.net_parity_row1[42]`` through the repair buffer
``wire16684``, whose net has 0.877 pF to one load (1.67 ns of wire), to ``gfp_data[80]``. The nets of the
repair buffers ``load_slew17249`` (1.12 pF, two loads) and ``wire17014`` (1.09 pF, two loads) are as heavy.
The loads of ``tree_3721`` had no slew over the limit after the route stage.

The ECO's incremental global route had ended with congestion (GRT-0115), where the global route stage had
ended with no overflow (51% usage). A new global route of the whole block replaces it from 1731236.

ECO, third attempt
------------------

The ECO of 1f1f831 ran at 12 threads in 6,896 s (20.8 GB) on the same route. It leaves the route's 229 antenna
nets to the new route, repairs with 0.1 ns of setup and 0.04 ns of hold margin, and routes the whole block
globally afresh in place of the incremental mode. Repair: 1,008 slew, 105 fanout and 69 capacitance misses (558
resized, 619 buffers); setup from -1.952 to -0.140 ns and then +0.095 ns on the estimate (70 buffers, 175
resized), a third round gaining nothing; 1,503 hold endpoints and 410 hold buffers; 7,905 nets on changed cells,
168,928 wires destroyed. The new global route ended with no overflow (51.35% usage, 28.06 m), and 602 diodes in
three rounds left no antenna net on it. The detailed route took 51 minutes to no violation (80,919, 17,422,
16,015, 315, 18, 6, 6, 2, 0; 23.29 m), with 221 antenna nets. The antenna round found no guide marked congested,
put in 373 diodes and routed again in 22 minutes to no violation (10,966, 1,185, 888, 7, 0), leaving 11 antenna
nets::

    routing rule violations 0
    antenna round routed
    guides marked congested before the antenna round's route 0
    antenna violations 11

The stage's extraction and the finish stage's agree on setup::

    after the eco  slow  setup worst -2.134 ns, total -59.325 ns, hold worst -0.077 ns
    after the eco  fast  setup worst 2.991 ns, total 0.000 ns, hold worst -0.340 ns
    finish         slow  setup worst -2.134 ns, total -55.002 ns, hold worst -0.077 ns
    finish         fast  setup worst 3.095 ns, total 0.000 ns, hold worst -0.340 ns

The worst path (read on the stage's database with its extraction) is again the B2 window decode:
``u_frm_sync.line_col[3]`` through three repair buffers to ``tree_3712`` (0.868 pF, 1.88 ns slew at its load),
``tree_3706`` and ``fanout16684`` into the a21oi, nor4, o21ai and a21oi before ``u_frm_b2.difference[0]``. The
next ones are sys_clk paths from ``u_dsk_read.u_output.net_parity_row1[21]`` to ``gfp_data[52]`` (-1.363 ns) and
``skid_data[52]`` (-1.336 ns), and rx_clk paths to ``difference[50]`` (-0.907 ns) and ``difference[69]``
(-0.676 ns). The repair's estimate missed the routed block by 2.2 ns on setup and 0.38 ns on fast hold, more than
its margins; hold paths were not read. Finish, GDS and fill ran on this database, and the sign-off run on it is
recorded below.

Sign-off
--------

`signoff run` of every check but bench, coverage and mutants (-j 6, --record) started at 18:53 on the final
database and the filled GDS, and ended in 2 h 51 min with SIGNOFF FAIL::

    SIGNOFF FAIL rxfp (not signed off): 21 passed; failed: goals; open: antenna, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record; not run: bench, coverage, mutants


.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, placement, structure, equiv (6 of 6), rtl (6 of 6), lvs (11 of 11), gatesim (24 of
       24), crossings (16 of 16), power, drc (3 of 3, the kit's extra rules not run), parasitics, corners, grid,
       exceptions, constrained (26 of 26), sdc (34 of 34), ir (0.87%), macros (11 of 11), routing (6 of 6)
   * - open (pending row)
     - antenna (11 nets), electrical (10 of 28), slack (48 of 60), clocks (28 of 33)
   * - fail
     - goals: the run left the bench out, so the goals had no ``bench_members`` figure to judge
   * - not applicable
     - frozen, rebuilt, levels, faults, record (13 figures written to ``runs/signoff.csv``: setup -2.134 ns, hold
       -0.340 ns, 191.0 mW, 23.29 m of wire)

Slack: func setup -2.134 ns (155 of 61,916 endpoints, 55 ns in all), hold -0.077 ns slow, -0.283 ns typical and
-0.340 ns fast (64 endpoints, the worst on the scan path ``u_lb_transport.middle_data[10]`` to
``middle_data[47]/SCD``), shift recovery -0.314 ns from ``rx_rst_n`` (14 endpoints). Clocks: 1,002.6 ps of
clock slew at the typical corner (16 pins) and rx_clk port skew of 0.607 ns (21 of 215 port registers).
The routing check took 2 h 51 min, most of it on two tiles whose markers it examined again in smaller
tiles, and passed.

Not run
-------

The antenna round on the second attempt's routed block, and sign-off on it. GDS and fill
ran on the finish stage's database and wrote the filled GDS, which no check has read.
