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

Not run
-------

The ECO, finish, GDS, fill and sign-off were not run on this RTL. Detailed routing was started from this
database at 11 threads and stopped unfinished in its third pass, after 66 minutes: its first two passes left
80,719 and 16,448 violations, against 81,113 and 16,831 in run layer-capacitance-eco.
