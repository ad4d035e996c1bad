Runs
====

One row per run that reached a stage. Slack figures are at slow_1p08V_125C in the func mode with 5% OCV and the
setup uncertainty; a dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS rx / sys (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - core area (mm²)
   * - first-synthesis
     - 17e1d1a
     - global placement, no repair
     - 167,750
     - -148 / -62 (unbuffered)
     - -
     - -0.70 (macro inputs)
     - -
     - -
     - 10.74
   * - placement-area-mapping
     - 2dfec50
     - placement with repair_design
     - 108,843
     - -6.32 / -10.85
     - -1,843 / -15,011
     - -0.71 (macro inputs)
     - -
     - -
     - 9.79
   * - placement-pipelined
     - e546045
     - placement with repair_design
     - 111,410
     - -26.87 / -13.60
     - -2,867 / -2,600
     - -0.70 / -0.43 (macro inputs)
     - -
     - -
     - 9.94
   * - placement-pipelined, after repair_timing
     - e546045
     - detailed placement
     - 111,410
     - -11.73 / -6.27
     - -2,579 / -2,189
     - -0.70 / -0.44 (macro inputs)
     - -
     - -
     - 9.94
   * - placement-register-fixes, write and pointer
     - 4963312
     - detailed placement
     - 112,933
     - -1.08 / -1.60
     - -1.7 / -693
     - -0.71 / -0.43 (macro inputs)
     - -
     - -
     - 10.07
   * - placement-register-fixes, all four
     - 3657b72
     - detailed placement
     - 119,534
     - +0.06 / -0.96
     - 0.0 / -8.1
     - -0.71 / -0.24 (macro inputs)
     - -
     - -
     - 10.27
   * - placement-freeze
     - ef39c49
     - detailed placement
     - 119,380
     - +0.227 / +0.020
     - 0.0 / 0.0
     - -0.72 / -0.26 (macro inputs)
     - 21,079 (global routing of the placement, at 0.05)
     - -
     - 10.27
   * - first-full-pass
     - e546045 (RTL), 81258a2 (flow)
     - first pass of detailed routing; ended with the session in the first repair pass
     - 111,410
     - -14.82 / -8.94 (after the tree)
     - -2,887 (both, after the tree)
     - -1.63 / -0.85 (after hold repair)
     - 354,257
     - 685,814 (router's first pass)
     - 9.94
   * - second-full-pass
     - ef39c49 (RTL), 809fade (flow)
     - first pass of detailed routing, stopped
     - 181,699 after the tree, spares and hold buffers
     - +0.073 / -0.279 (after the tree); -3.50 on global routes
     - -2.8 (after the tree); -764 on global routes
     - -0.73 / +0.03 (after hold repair)
     - 30,300
     - 459,778 (router's first pass)
     - 10.27
   * - placement-routability
     - ef39c49 (RTL), routability mode in the flow
     - detailed placement, global routing
     - 119,380 synthesized
     - +0.183 / -0.381
     - 0.0 / -3.5
     - -0.71 / -0.28 (macro inputs)
     - 10,373
     - -
     - 10.27
   * - third-full-pass
     - ef39c49 (RTL), 6769f32 (flow)
     - GDS (router's first pass only); whole sign-off started
     - 178,173 placed without decap and fill
     - -0.73 / -0.45 (after the tree); -0.687 worst, extracted
     - -27.7 (after the tree); -88.7 extracted
     - -1.39 (after the tree); -1.21 extracted
     - 18,342
     - 362,834 (router's first pass)
     - 10.27
   * - floorplan-channels
     - ef39c49 (RTL), 3b7455d to the commit of this row (flow)
     - detailed placement, global routing
     - 119,380 synthesized
     - +0.061 / -0.845
     - 0.0 / -15.2
     - -0.70 / -0.23
     - 1,144
     - -
     - 10.27
   * - fourth-full-pass
     - ad87616 (RTL), e27ce05 (flow)
     - GDS (router's first pass only); whole sign-off
     - 119,632 synthesized
     - -0.005 / -0.602 (placement); -0.468 / -0.576 (after the tree); -18.93 worst, extracted
     - -10.4 (placement); -23.1 (after the tree); -8,001 extracted
     - -1.18 (after the tree); -2.96 extracted
     - 1,262
     - 336,973 (router's first pass)
     - 10.30
   * - macro-rows
     - c35b8df (flow, before the passages), ad87616 (RTL)
     - global route of the placement
     - 119,632 synthesized
     - +0.115 / +0.016 (placement); -0.64 worst, global routes
     - 0.0 (placement); -0.64, global routes
     - -0.710 (placement, rx_clk)
     - 100 (99 over pointer macro 2)
     - -
     - 10.30
   * - register-names
     - ea075ff (synthesis), ad87616 (RTL)
     - synthesis and floorplan; sign-off rtl and equiv
     - 118,890 synthesized
     - -
     - -
     - -
     - -
     - -
     - 10.30
   * - fifth-full-pass
     - a8e710b (flow), ad87616 (RTL)
     - detailed routing clean; the ECO stage did not end (DRT-1010 on kept wires, then 3.8 million violations
       over them)
     - 118,890 synthesized
     - +0.043 / -0.325 (placement); +0.072 / +0.052 (after the tree); -1.29 worst, global routes; -3.917
       worst, extracted route
     - -0.3 (placement); 0.0 (after the tree); -38.8, global routes; -521.0, extracted route
     - +0.033 slow, -0.005 fast (after the tree); -0.80, global routes; -1.126 slow, extracted route
     - 235
     - 0 (fifth pass of the router); 1,088 antenna nets
     - 10.30
   * - sixth-full-pass
     - d98648c (flow to route), 6560f37 (ECO), ad87616 (RTL)
     - route and ECO; sign-off of the route database without the ECO (all but routing, goals and the
       function checks reported)
     - 118,739 (sign-off size)
     - +0.049 / -0.009 (placement); +0.080 / +0.032 (after the tree); -0.06 after repair on global routes;
       -1.710 extracted route, -2.547 sign-off; -6.401 after the ECO
     - -3.64 before repair, -0.06 after, global routes; -66.8 extracted route; -283.3 after the ECO
     - +0.032 slow, +0.020 fast (after the tree); -0.366 extracted route, -0.492 sign-off; -0.004 after the
       ECO
     - 0
     - route: 2 (Metal5 shorts at pointer macro 2), 1,230 antenna nets; ECO: 0, 360 antenna nets; sign-off
       DRC passes on the route database
     - 10.30
   * - sixth-pass-eco
     - 7487def (ECO to sign-off), d98648c (stages to route), ad87616 (RTL)
     - ECO, finish, GDS, fill and a whole sign-off (SIGNOFF FAIL: 23 checks pass; slack, clocks, electrical
       and antenna open; record and two stale pending rows fail)
     - 118,739 (sign-off size)
     - -2.263 routed with test_mode free; -0.434 ECO estimate; -0.806 ECO extraction; -0.645 finish
       extraction; -1.402 sign-off
     - -467.3 routed with test_mode free; -49.6 ECO extraction; -9.19 finish extraction; -109.1 sign-off
     - +0.028 slow, -0.012 fast (finish extraction); -0.026 slow, -0.044 fast (sign-off)
     - -
     - 0 (router and sign-off's routing check); 20 antenna nets; DRC and LVS pass
     - 10.30
   * - pointer-channels
     - a02b757 (flow), 75f194d (pointer floorplan), ad87616 (RTL)
     - detailed routing; wire estimates on sign-off's corner capacitance
     - 118,890 synthesized
     - -0.523 / -0.222 (placement); +0.064 / +0.047 (after the tree); -0.47 before repair, 0.00 after,
       global routes; -1.702 extracted route
     - -2.94 before repair, 0.00 after, global routes; -87.5 extracted route
     - +0.033 slow, +0.026 fast (after the tree); -0.46 before repair, +0.02 after, global routes; -0.190
       slow, -0.128 fast, extracted route
     - 0
     - 0 (router's fourth pass); 1,072 antenna nets
     - 10.30
   * - corner-rc-eco
     - a02b757 (ECO to sign-off), d98648c (stages to route), ad87616 (RTL)
     - ECO on sign-off's corner capacitance, finish, GDS, fill and sign-off without the function group
       (SIGNOFF FAIL: 20 checks pass; slack, clocks, electrical, antenna and record open; goals without its
       bench figures)
     - 118,739 (sign-off size)
     - -2.997 routed with test_mode free; -0.655 ECO estimate; -1.152 ECO, finish and sign-off extraction
     - -1,683.6 routed with test_mode free; -123.4 ECO extraction; -58.2 finish; -60.0 sign-off
     - -0.0004 slow, -0.019 fast (finish and sign-off)
     - -
     - 0 (router and sign-off's routing check); 34 antenna nets; DRC and LVS pass
     - 10.30
   * - pointer-cells
     - 19d1bcb (flow), ad87616 (RTL)
     - global routing; detailed route without violation in five passes with 210 antenna nets, stopped in its
       jumper round
     - 118,890 synthesized
     - -0.205 / -0.311 (placement); +0.062 / -0.355 (after the tree); -0.93 before repair, 0.00 after,
       global routes
     - -3.1 (after the tree); -10.30 before repair, 0.00 after, global routes
     - +0.032 slow, +0.026 fast (after the tree); -0.36 before repair, -0.11 after, global routes
     - 0
     - 0 (router's fifth pass); 210 antenna nets before jumpers
     - 10.30
   * - pointer-channels-eco
     - a02b757 (flow), 75f194d (pointer floorplan), ad87616 (RTL)
     - ECO, finish, GDS, fill and sign-off without the function group (SIGNOFF FAIL: 20 checks pass; slack,
       clocks, electrical, antenna and record open; goals without its bench figures)
     - 118,739 (sign-off size)
     - -2.086 routed with test_mode free; -0.498 ECO estimate; -0.892 ECO, finish and sign-off extraction
     - -372.2 routed with test_mode free; -27.9 ECO extraction; -27.8 finish and sign-off
     - +0.056 slow, -0.017 fast (finish and sign-off)
     - -
     - 0 (router and sign-off's routing check); 35 antenna nets; DRC and LVS pass
     - 10.30
   * - layer-capacitance
     - 3653c25 (flow), ad87616 (RTL)
     - global routing on the design's own layer capacitances
     - 118,890 synthesized
     - -0.205 / -0.311 (placement); +0.073 / -0.418 (after the tree); -1.40 before repair, -0.12 after,
       global routes
     - -4.3 (after the tree); -56.58 before repair, -0.20 after, global routes
     - +0.033 slow, +0.019 fast (after the tree); -0.61 before repair, -0.21 after, global routes
     - 0
     - -
     - 10.30
   * - second-eco
     - a02b757 (ECO), on the ECO database of pointer-channels-eco
     - a second ECO round: repair and first new route done (no violation); stopped in the router's run after
       the antenna diodes
     - 118,739 (sign-off size)
     - -0.892 before; +0.020 on the ECO's estimate after setup repair
     - -27.9 before
     - -0.017 fast before; +0.020 on the estimate after hold repair
     - -
     - 0 after the first new route; 129 antenna nets, diodes in; second route stopped
     - 10.30
   * - eco-rounds
     - ECO with setup repair in rounds, on the route database of pointer-channels (a02b757, 75f194d)
     - the ECO's repair up to setup repair, on its estimate; no new route
     - 118,739 (sign-off size)
     - -2.086 routed with test_mode free; -0.498 after the first round, +0.021 after the second, ECO estimate
     - -372.2 routed with test_mode free; 0.0 at the endpoints after the second round
     - -0.190 slow, -0.128 fast routed; hold repair not run
     - -
     - -
     - 10.30
   * - layer-capacitance-eco
     - 31ccbd5 (route and ECO), 3653c25 (stages to global routing), ad87616 (RTL)
     - route, ECO with three setup rounds, finish, GDS and fill; a sign-off subset
     - 118,890 synthesized
     - -2.101 routed with test_mode free; -0.451 ECO estimate; -0.601 ECO and finish extraction
     - -735.5 routed with test_mode free; -12.36 finish
     - +0.040 slow, -0.023 fast (finish)
     - 0
     - 0 (router, route and ECO); 14 antenna nets (flow)
     - 10.30
   * - clock-gate-copies
     - c93f3f3 (tree stage), on the scan database of layer-capacitance (3653c25, ad87616)
     - tree stage and global routing, four trees
     - 118,890 synthesized
     - +0.053 / -0.234 (after the tree); -1.47 before repair, 0.00 after, global routes
     - -1.56 (after the tree); -42.44 before repair, 0.00 after, global routes
     - +0.031 slow, +0.027 fast (after the tree); -0.53 before repair, -0.26 after, global routes
     - 0
     - -
     - 10.30
   * - read-captures
     - 9ffc08a (placement), on the RTL of 6b12810 and 78c1465
     - placement and the tree stage; stopped in global routing
     - 119,020 synthesized
     - -0.254 / -0.607 (placement; -0.029 / -0.945 before the read captures were set); -0.626 / -0.142 after the tree
     - -1.9 (placement); -1.83 after the tree
     - +0.032 slow, +0.015 fast (after the tree)
     - -
     - -
     - 10.30
   * - rtl-mends
     - 1f1f831 (ECO), 758061f (global and detailed routing), 9ffc08a (placement), RTL of 4d47ef8
     - ECO, finish, GDS and fill; sign-off's layout checks
     - 119,224 synthesized
     - +0.047 / -0.267 (placement); -0.896 / -0.042 after the tree; -1.594 before repair, -0.80 after, global routes; -1.598 routed before the ECO, +0.095 on the ECO's estimate after repair; -2.134 / -1.363 after the ECO (the stage's extraction; sign-off reads -2.134)
     - -0.7 (placement); -6.36 after the tree; -120.4 before repair, -16.5 after, global routes; -113.6 routed before the ECO; -55 after the ECO
     - +0.037 (rx) and +0.033 (sys) slow, after the tree; -0.36 before repair, -0.33 after, global routes;
       -0.186 slow and -0.318 fast, routed before the ECO; -0.077 slow and -0.340 fast after the ECO
     - 0 (ECO's new global route)
     - 0 by the router after route and ECO; 11 antenna nets; DRC decks pass on the filled GDS
     - 10.30
   * - b2-readout
     - 5dd24a7 (ECO, marked done for e5bd714), 9595f2d (placement), RTL of 42ae95a
     - ECO, finish, GDS and fill; no sign-off
     - 119,573 synthesized
     - -0.831 / -0.446 (placement); -0.005 / -0.090 after the tree; -4.349 on global routes, not repaired; -2.525 routed before the ECO, +0.101 on the ECO's estimate after repair; -1.538 after the ECO (the stage's and the finish stage's extraction)
     - -4.3 (placement); -0.25 after the tree; -269.6 on global routes; -339.1 routed before the ECO; -79.3 after the ECO (finish)
     - +0.030 slow, +0.026 fast after the tree; -0.74 on global routes; -0.571 slow and -0.457 fast, routed before the ECO; -0.215 slow and -0.463 fast after the ECO
     - 0 (global route and the ECO's new global route)
     - 0 by the router after route and ECO; DRC and antenna checks not run
     - 10.30
   * - b2-postroute
     - 7af54a9 (post-route stage) on the ECO database of b2-readout, RTL of 42ae95a
     - post-route repair, finish, GDS and fill; layout sign-off subset
     - 119,573 synthesized (119,422 in the final netlist's sign-off count)
     - -1.538 on the ECO's extraction, -0.231 on the stage's estimate; -0.449 after its route (the stage's and the finish stage's extraction)
     - -85.3 on the ECO's extraction; -13.5 after the stage's route; -5.3 at finish
     - -0.215 slow and -0.463 fast on the ECO's extraction; +0.095 slow and +0.027 fast after the stage's route
     - 0 (the stage's global route of 5,732 nets)
     - 0 by the router; sign-off: 10 antenna nets, Metal2 density 34.95% against 35% (M2.j), the other DRC items, LVS and routing pass
     - 10.30
   * - b2-rounds
     - acfd250 (post-route rounds 2 and 3, run by hand) on the first round of b2-postroute, RTL of 42ae95a
     - two post-route rounds, finish, GDS and fill; sign-off's drc, antenna, lvs, slack, clocks and electrical checks
     - 119,573 synthesized
     - -0.449 on the first round's extraction; -0.137 and -0.197 on the rounds' estimates; -1.092 and -1.605 after their routes (-1.605 at finish)
     - -13.5 on the first round's extraction; -8.1 and -4.6 after the rounds' routes; -3.7 at finish
     - +0.093 slow and -0.005 fast after round 2; +0.095 slow and -0.069 fast after round 3
     - round 2: overflow 11 on Metal5 (2,435 nets); round 3: 0 (2,022 nets)
     - 0 by the router after each round and antenna step; 4 and 3 antenna nets by the router's count
     - 10.30
   * - rebuild-grt-limits
     - 8da8b13 (global route stage), the rest as committed at a18c2fb, RTL of 42ae95a, on a new machine
     - global route stage (not ended at the time of this row)
     - 119,573 synthesized
     - -0.459 / -0.420 (placement); -0.157 / +0.021 after the tree; -1.85 on global routes, -1.286 after 78 drivers over a limit were given stronger cells or buffers, +0.045 on the repair's estimate
     - -2.2 (placement); -225.3 on global routes, -66.7 after them
     - +0.041 slow, +0.029 fast after the tree; -0.46 and -0.60 on global routes
     - 196, then 187 (over pointer macro 2 and at the north pointer channel's east mouth)
     - -
     - 10.30
   * - rebuild-hold-spef
     - global route stage of the commit that adds its record (hold repaired on the global routes' parasitics read back from SPEF), the rest as at 1a3bb74, RTL of 42ae95a, on a new machine
     - ECO; post-route round 1 (not ended at the time of this row)
     - 119,573 synthesized
     - -0.161 / -0.410 (placement); +0.056 / +0.054 after the tree; -1.11 on global routes, -1.03 after 45 drivers over a limit were given stronger cells or buffers, +0.053 on the repair's estimate, -0.50 on the last global route; -0.942 routed (ECO's extraction); +0.102 on the ECO's estimate, -0.852 after its route
     - -1.0 (placement); -44.7 on global routes, -2.73 on the last; -21.457 routed, -8.515 after the ECO
     - +0.032 slow, +0.020 fast after the tree; -0.33 on global routes, +0.01 on the last; -0.015 slow and -0.098 fast routed; +0.079 slow and -0.061 fast after the ECO
     - 0 at every global route of the stage and of the ECO
     - 0 by the router after the route stage (221 antenna nets) and after the ECO (13 antenna nets)
     - 10.30
