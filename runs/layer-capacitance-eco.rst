Run layer-capacitance-eco
=========================

The route, ECO, finish, GDS and fill of run layer-capacitance (flow 3653c25 to global routing, 11 threads from
there), with the route stage and the ECO stage of 31ccbd5: the route leaves its antenna violations to the ECO's
diodes, and the ECO repeats setup repair while a round gains. This is the first routed run with the pointer pair
cells in their channels (review item PP-1) and with wire models on the design's own layer capacitances. The
tree is that of run layer-capacitance, before the clock gate copies of run clock-gate-copies.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - result
   * - route
     - 4,326 s
     - 14.9 GB
     - no violation after the router's fifth pass (81,113, 16,831, 15,116, then 251 and 0); 185 antenna nets
   * - eco
     - 8,504 s
     - 20.3 GB
     - see below; no violation, 14 antenna nets
   * - finish
     - 350 s
     - 3.8 GB
     - final database, netlist and parasitics
   * - gds, fill
     - 26 s, 570 s
     - 1.5 GB, 1.1 GB
     - filled GDS

The route stage no longer runs its jumper round, which in run pointer-cells had begun the router's passes a
second time after its fifth pass.

ECO
---

::

    routed         slow  setup worst -2.101 ns, total -735.479 ns, hold worst -0.250 ns
    routed         fast  setup worst 2.886 ns, total 0.000 ns, hold worst -0.303 ns
    after the eco  slow  setup worst -0.601 ns, total -14.997 ns, hold worst 0.040 ns
    after the eco  fast  setup worst 2.984 ns, total 0.000 ns, hold worst -0.023 ns

(The stage times with test_mode free, so that the reset pins' bypass is repaired; the finish stage, with the
functional constraints alone, reads setup -0.601 ns, TNS -12.357 ns, hold +0.040 ns slow and -0.023 ns fast.)

- 325 diodes on the route's 183 antenna nets.
- repair_design: 887 slew, 134 fanout and 85 capacitance violations; 534 cells resized, 602 buffers.
- Setup repair in three rounds on the stage's estimate: 3,853 endpoints from -2.690 ns (u_lb_transport
  middle_data RESET_B through the test_mode bypass) to -0.807 ns, then -0.557 ns, then -0.451 ns.
- Hold repair: 1,475 endpoints, 522 buffers. The second repair_design found 43 slew and 34 capacitance
  violations (74 and 160 in run second-eco) and changed nothing; a second hold round put in 2 buffers.
- 7,998 nets on new, resized or moved cells; all 175,571 signal wires were destroyed and routed again from
  their guides: no violation in the fifth pass (84,143, 17,822, 15,812, 232, 1, 0), then 555 diodes and 27
  jumpers on 247 antenna nets, and no violation again in the fifth pass of the router's second run (14,741,
  1,390, 1,034, 24, 0), with 14 antenna nets left.

Against run pointer-channels-eco (the same ECO with one setup round, on the kit's layer capacitances and
without the pointer pair cells): routed setup -2.101 ns against -2.086 ns before the ECO, and -0.601 ns against
-0.892 ns after it (TNS -12.4 ns against -27.8 ns at finish), fast hold -0.023 ns against -0.017 ns, 14 antenna
nets against 35. The estimate after setup repair (-0.451 ns) and the extraction after the new route (-0.601 ns)
differ by 0.15 ns, against 0.39 ns in run pointer-channels-eco.

Sign-off
--------

A subset of the sign-off ran on the filled database (signoff 1.6d, placement, parasitics, corners, slack,
clocks, electrical, antenna, sdc, constrained and exceptions, 6 jobs):

- placement, parasitics and corners pass.
- slack, 54 of 60 items: func setup -0.601 ns at the slow corner (75 of 61,251 endpoints, TNS -11.94 ns; worst
  u_frm_sync.line_col[0]_reg to u_frm_b2.difference[66]_reg), the same in bist; hold -0.023 ns at the fast
  corner in func, shift and bist (15 endpoints, u_lb_transport.lb_data[79]_reg to
  g_spe[1].u_spe_extract.ring[84]_reg/SCD); shift recovery -0.255 ns from rx_rst_n (20 endpoints, worst
  u_apb_regs.u_bank_rx.b1_count[18]_reg, then u_frm_b2.difference sums).
- electrical, 20 of 28 items: at the slow corner 23 pins over the slew limit (worst ANTENNA_1573/A and
  _196391_/A at 3.186 ns against 2.507 ns; one macro pin, deskew macro 2's A_DIN[6], 0.720 ns against 0.595 ns)
  and 2 over capacitance (deskew macro 3's B_DOUT[24] and B_DOUT[15], 66.5 and 66.2 fF against 64 fF); in shift
  mode tree_11490/X at 800.2 fF against 600 fF. No pointer macro pin is over a limit (126 capacitance misses at
  them in run pointer-channels-eco).
- antenna: 14 nets, up to a ratio of 536.79 against 200 on Metal3.
- clocks, 30 of 33 items, every port skew among them: clock slew 933.7 ps against 150 ps at the typical corner
  at u_frm_b2.g_slot[8].sum[83]_reg/CLK, 423 of 29,716 clock pins over (46 at up to 304.9 ps in run
  pointer-channels-eco), under the B2 slot gates whose registers spread over the die, which the tree stage of
  run clock-gate-copies splits.
- sdc, constrained and exceptions pass.

The own checks on the final database: the floorplan check fails on utilization only (63.6% against 53.5 to
60.0%), with its pin fronts item passing (no pointer macro pin reaches a cell behind its macro); spares (farthest
cell 170.6 µm from a cluster), decap (93.2% of empty sites under decap) and the scan shift simulation (16
chains, 0 wrong bits) pass.

Not run on this database: DRC, LVS, the routing check, grid, macros, IR drop, power, the logic checks, the
function group, the four-state and loopback checks and the own checks' bad inputs.
