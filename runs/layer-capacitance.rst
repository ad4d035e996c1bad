Run layer-capacitance
=====================

The flow of 3653c25, from the floorplan to global routing at 4 threads, on the
synthesis of the sixth full pass (RTL ad87616), against run pointer-cells, whose flow it extends by the
design's own layer capacitances and a wider window for repair on global routes.

Cause
-----

On the detailed route of run pointer-channels, global routing had read 0.00 ns after its repair and the
extraction -1.702 ns. For the nets on the 20 worst routed paths, the global-route estimate of the
route_global database (timed in a session of its own) was a median 0.69 of the extracted capacitance of the
same nets on the route database, both at the slow corner's scale, and as low as 0.44 (the deskew reader's
``select_wrapped[2]``, 0.174 against 0.399 pF). ``scripts/fit_layer_capacitance.py`` fits each routing
layer's capacitance per micrometre to an extraction, over each net's routed length per layer:

::

    route of run pointer-channels (159,226 nets, nominal extraction)
    layer    routed m  fitted pF/um  kit pF/um  fitted/kit
    Metal2       3.29     1.194e-04  1.691e-04        0.71
    Metal3       7.41     1.871e-04  1.828e-04        1.02
    Metal4       3.77     1.592e-04  1.665e-04        0.96
    Metal5       6.06     2.025e-04  8.574e-05        2.36
    via       1424917     1.895e-04 pF each (the estimates carry none)
    extracted over the kit's estimate on the same routes, median of nets over 20 fF: 1.105
    extracted over the fit, median of nets over 20 fF: 1.012

The final database of run pointer-channels-eco gives 1.23e-04, 1.90e-04, 1.58e-04 and 2.00e-04 pF/um, and the
final database of run sixth-pass-eco, on the earlier pointer floorplan, 1.26e-04, 1.94e-04, 1.59e-04 and
2.01e-04. The kit's figures come from small designs; here Metal5 carries 6 of the 20.5 m of routed signal wire,
the long nets over the macro rows among them, at 2.4 times the kit's capacitance. On the same routes the
kit's figures give a median of 0.90 of the extraction, so the rest of the 0.69 is routed length beyond the
global route's.

Fix
---

- ``layer_capacitance`` in the settings replaces the kit's capacitance of Metal2 to Metal5 in every wire
  model read (before each corner's scale): global-route estimates and the clock wire model of the tree stage,
  which averages Metal4 and Metal5. Placement estimates use the kit's layer-blind figure, which the fit's
  length-weighted mean (0.176 fF/um) nearly equals, so placement is unchanged.
- Global routes are repaired within 2 ns of closure (1 ns before): on the design's capacitances this
  placement reads -1.40 ns there.
- ``make layer-capacitance`` runs the fit on a final database and its extraction; it stops on a SPEF that is not
  nominal.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, func)
     - pointer-cells
     - layer-capacitance
   * - placement, rx_clk / sys_clk setup
     - -0.205 / -0.311 ns
     - -0.205 / -0.311 ns (the same placement)
   * - after the tree and its repair, setup / hold
     - -0.355 / +0.032 ns
     - -0.418 / +0.033 ns
   * - rx_clk insertion mean, spread (tree stage's estimate)
     - 4.402, 1.093 ns
     - 4.932, 1.204 ns
   * - sys_clk insertion mean, spread (tree stage's estimate)
     - 4.341, 0.968 ns
     - 4.836, 0.899 ns
   * - global routes before repair, setup (TNS) / hold
     - -0.93 (-10.30) / -0.36 ns
     - -1.40 (-56.58) / -0.61 ns
   * - repair on global routes
     - (within 1 ns: ran)
     - 136 cells sized up, 123 buffers, 15 removed; -0.114 ns on its estimate
   * - global routes after repair, setup (TNS) / hold
     - 0.00 / -0.11 ns
     - -0.12 (-0.20) / -0.21 ns
   * - overflow, wirelength
     - 0, 27.02 m
     - 0, 27.10 m
   * - slew / capacitance misses on global routes
     - 30 / 5 (no pointer macro pin)
     - 95 / 25 (no pointer macro pin)

The tree's insertion reads about 0.5 ns longer because its clock wires are now estimated at the design's Metal4
and Metal5 capacitance; on run pointer-channels-eco sign-off measured rx_clk's mean at 4.50 ns and sys_clk's at
3.77 ns after routing, where that run's tree stage had estimated 4.27 and 3.50 ns. Hold repair on global routes
found 1,051 endpoints (worst -0.613 ns at ``u_ptr.g_lane[4].u_lane.h1_line[42]``, a scan input) and the stage
ended at -0.21 ns, which the ECO's hold repair takes up. The slew misses are mostly cells in the pointer lanes
over the 2.51 ns Liberty limit (up to 3.96 ns), the same cells that ended over it after run pointer-channels-eco;
global routing does not run repair_design, and the placement's repair did not see them.

The stages before global routing were those of this run's first call; settings comments changed during the run,
so their input hashes were brought up to date by hand (the floorplan and grid databases made again were equal
byte for byte), and global routing was run a second time with the wider repair window.

Not run
-------

Detailed routing (started at 4 threads and stopped unfinished when the session ended, the router was in its first
pass), the ECO and sign-off on the design's capacitances, so whether the routed timing now comes closer to the
global-route estimate is not shown.
