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

A subset of the sign-off ran on the filled database (placement, parasitics, corners, slack, clocks, electrical,
antenna, sdc, constrained and exceptions, 6 jobs); its figures are in the README and signoff/pending when it
ended before this record was last written, and are otherwise not reported. DRC, LVS, the routing check, IR drop,
power, the logic checks and the function group were not run on this database.
