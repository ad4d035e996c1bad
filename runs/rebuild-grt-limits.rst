Run rebuild-grt-limits
======================

A build of the RTL of 42ae95a from the committed files on a new machine, whose build folder held nothing of the
earlier runs, with the global route stage of 8da8b13: drivers over the slew or capacitance limit on global
routes get the next stronger cell or a buffer beside them, and timing is repaired on global routes down to
-3.0 ns (-2.0 before). Synthesis and placement ran at 14 threads, the back end at 14 and then 12 threads (see
below). The questions were whether the committed files rebuild run b2-readout's layout, and whether the global
route stage now repairs.

Synthesis and placement
-----------------------

Synthesis gives 119,573 cells in 365 s, as in run b2-readout. Placement does not give that run's result: after
placement repair rx_clk reads -0.459 ns (1 endpoint) and sys_clk -0.420 ns (10 endpoints), against -0.831 and
-0.446 ns in run b2-readout, at the same 58% utilization. Global placement at 12 threads wrote the same database
as at 14 (its input hash for the next stage was unchanged), so the thread count does not explain it; which
tool or machine difference does was not found.

Scan and tree stage
-------------------

Scan 114 s; the tree stage 960 s at 14 threads. After its repair: setup -0.157 ns (rx_clk) and +0.021 ns
(sys_clk), hold +0.041 / +0.029 ns (slow / fast, rx_clk).

Global route stage
------------------

The global route overflows where run b2-readout's did not: 196 gcells (Metal2 68, Metal3 1, Metal4 38, Metal5
89) at 51.8% usage and 28.12 m, after all 30 extra iterations (23 to 28 minutes a call). The overflowing gcells
lie over pointer macro 2 (x 250 to 460 µm, y 2,000 to 2,075 µm; 72 of them with no track left at all) and at
the east mouth of the north pointer channel (x 800 to 1,000 µm, y 2,000 µm), beside deskew macro 0.

The stage's new step stopped twice before it ran:

- insert_buffer with no loads stopped on signal 8 (RSZ-3015): the loads had been named from the database, and a
  name such as ``u_ptr.g_lane\[5\].u_lane.head_active\[7\]_reg/D`` matched no pin. The loads are now taken
  from the timer as pins.
- insert_buffer after a global route in the same session, with the detailed placer not yet set up, stopped on
  signal 8 in ``Opendp::pointOffMacro``; a swap made in the database, or through the timer, left the estimates
  inconsistent for the buffers that followed (EST-0104). The step now runs the detailed placer first (nothing
  moves), reads the global-route estimates again, and reads placement estimates between the swaps and the
  buffers; a shortened stage on the tree database (no extra iterations, a 1.2 ns test slew limit) ran it to
  2,179 changes, 892 of them buffers.

Then, in order:

- On the first global route: setup -1.85 ns (TNS -225.3 ns), hold -0.46 ns.
- 78 drivers over a limit: 55 given a stronger cell (27 tree and fanout buffers, 9 scan flops to
  sg13g2_sdfrbp_2, NOR, NAND, AND and other gates) and 23 a buffer beside them (among them 7 sg13g2_sdfrbp_2
  flops, 5 nand3_1 and 3 nand4_1); global route again: overflow 187 (Metal2 36, Metal4 73, Metal5 78), 15
  minutes.
- Setup -1.286 ns (TNS -66.7 ns): above the floor, so timing was repaired: 270 endpoints, 109 cells sized up,
  148 buffers, 12 removed, +0.045 ns on its estimate. Hold: 692 endpoints at -0.598 ns.

Hold repair on the stage's global routes had not ended after 80 minutes, with no iteration line after its
first. On the tree database with one global route and no setup repair before it (a session outside the flow, 3
threads), the same hold repair ran from -0.268 ns to +0.030 ns with 371 buffers in 5 minutes, and on placement
estimates it found nothing to mend (+0.029 ns). Whether the setup repair before it, the changed cells or the
overflow makes the stage's hold repair slow was not found. The stage was left running; its database and the
stages after it are not part of this record.

Not run
-------

The rest of the global route stage (hold repair, global route, antennas, decap and the check of nets across the
macros), detailed routing, the ECO, the post-route rounds, finish, GDS, fill and sign-off. The placement's
congestion over pointer macro 2 was not looked into beyond the router's report.
