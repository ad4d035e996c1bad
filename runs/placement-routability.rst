Placement for routability
=========================

The second full pass (run second-full-pass) showed that the wires crossing the lower two deskew banks find no room
beside them, so the global router pushes them over the macros, which it counts as blocked on every layer. The
frozen RTL (commit ef39c49) was placed again with the placer's routability mode and judged at global routing,
on the repaired placement alone (no scan, no tree), against the same stage of run placement-freeze. Both use the
flow's settings of commit 809fade (0.05 on every layer) and 8 threads for placement.

The placer did not reach its congestion target and stopped at the least it had seen. From the placement log::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.3206
    [INFO GPL-1012] Total routability artificial inflation: 412895.71 (+11.41%)

Global routing of the repaired placement:

.. list-table::
   :header-rows: 1

   * - placement
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
     - wire (m)
   * - placement-freeze
     - 2,968
     - 2,097
     - 6,678
     - 9,336
     - 21,079
     - 25.58
   * - routability mode
     - 667
     - 1,206
     - 2,300
     - 6,200
     - 10,373
     - 27.06

Of the 10,373, 7,856 still lie on gcells of no capacity inside the macros, around (3,000 to 3,750, 500 to 1,000)
µm over the middle and east columns of the lower banks. Placed timing after repair, slow corner, func mode:

.. list-table::
   :header-rows: 1

   * - placement
     - rx_clk setup
     - sys_clk setup
     - sys_clk TNS
     - hold rx / sys
   * - placement-freeze
     - +0.227
     - +0.020
     - 0.0
     - -0.716 / -0.264
   * - routability mode
     - +0.183
     - -0.381 (18 endpoints)
     - -3.5
     - -0.705 / -0.277

sys_clk stays within the 5% bar of -0.48 ns. The routability mode now stands in the flow. Half of the overflow
remains, so the floorplan still needs more room beside the lower banks before a detailed route; not tried yet are
wider channels between the bank columns and soft blockages in them. No scan, tree or routing was run on this
placement.
