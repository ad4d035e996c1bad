Run b2-readout
==============

The RTL of 42ae95a (the four mends of run rtl-mends, and the B2 compare that reads snapshot bank 0 with its
selects from flops), from synthesis to the ECO with the flow of 5dd24a7, at 12 threads pinned to CPUs 3 to 14.
The flow's changes since run rtl-mends: a shared tie cell serves pins within 200 µm of the first of its
cluster (9595f2d), and the ECO gives every register or macro clock pin more than 400 µm from its net's driver a
buffer of its own before repair (e397ab6). The question was whether the restructured B2 compare removes the
worst path of run rtl-mends, and what the block misses then.

Synthesis and placement
-----------------------

Synthesis gives 119,573 cells (119,224 in run rtl-mends) in 265 s. Placement ends at 58.0% utilization, with
6,094 shared tie cells. No B2 path is among the worst any more. After placement repair rx_clk is at -0.831 ns
(11 endpoints, the APB rx bank's read address into ``path_word``) and sys_clk at -0.446 ns (7 endpoints, the
deskew reader's output network into ``gfp_data``)::

    -0.831 u_apb_regs.u_bank_rx.read_address[4]_reg u_apb_regs.u_bank_rx.path_word[17]_reg
    -0.446 u_dsk_read.u_output.net_parity_row0[18]_reg u_dsk_read.u_output.gfp_data[9]_reg

Scan and tree stage
-------------------

29,294 scan flops in 16 chains. The tree stage (560 s) inserts 5,315 hold buffers; after its repair setup is
-0.005 ns (rx_clk) and -0.090 ns (sys_clk), hold +0.030 and +0.026 ns (slow and fast corners).

.. list-table::
   :header-rows: 1

   * - clock, slow corner
     - mean insertion
     - skew
   * - rx_clk, 22,012 sinks
     - 3.282 ns
     - 1.120 ns
   * - sys_clk, 7,530 sinks
     - 2.841 ns
     - 0.727 ns

On the tree stage's database 35 register or macro clock pins stand more than 400 µm from the driver of their
clock net (12 over 600 µm, up to 1,248 µm), each on an upper-level net of the tree next to its leaf buffers:
for example ``u_frm_b2.difference[44]`` 1,193 µm from ``clkbuf_8_124__f_rx_clk_regs``. Run rtl-mends had one
such register 1.05 mm from its driver, at 1,002.6 ps of clock slew against 150 ps at the typical corner at
sign-off. The ECO of e397ab6 gives each such pin a buffer of its own.

Global routing
--------------

The global route has no overflow (51.4% usage, 28.03 m) and took 886 s. Setup on it is -4.349 ns, from a single
path of the pointer macros' BIST compare, ``u_mbist_ctrl.u_ptr.expect_captured`` to ``mismatch``, whose
nand4_1 drives 0.54 pF at a 9.65 ns slew; the deskew reader's output into ``gfp_data`` follows at -2.449 ns.
The stage repairs timing only within 2 ns of closure, so it did not repair, and the route was laid on the
unrepaired global routes. That one net, an electrical miss that the ECO's repair_design mends, kept the stage's
timing repair from running.

Detailed routing
----------------

The route stage ran in 3,475 s (14.4 GB) to no violation after eight passes (78,920, 17,369, 15,151, 256, 29,
26, 26, 0), leaving 229 antenna nets to the ECO.

ECO
---

The ECO of 5dd24a7 ran at 12 threads. Its extraction of the route::

    routed         slow  setup worst -2.525 ns, total -339.054 ns, hold worst -0.571 ns
    routed         fast  setup worst 2.778 ns, total 0.000 ns, hold worst -0.457 ns

- Clock sinks over 400 µm from their driver: 35, each given a buffer (counted in the final netlist, since the
  stage stopped before its summary).
- repair_design: 1,115 slew, 142 fanout and 76 capacitance misses (699 cells resized, 682 buffers). Setup in two
  rounds on the estimate: -1.571 to -0.449 ns, then +0.101 ns. Hold: 2,047 endpoints, 1,210 buffers.
- 11,078 nets on changed cells; all 168,332 signal wires routed again. The new global route had no overflow
  (52.0%, 28.41 m), with 713, 46 and 1 diodes in its antenna rounds. The detailed route took 51 minutes to no
  violation (79,494, 17,790, 16,151, 246, 14, 0). The antenna round put 477 diodes on its 244 antenna nets and
  routed again in 21 minutes to no violation (13,393, 1,469, 1,044, 11, 0).
- The stage wrote that database (``eco.odb``) and extracted it::

    rerouted       slow  setup worst -1.538 ns, total -85.338 ns, hold worst -0.215 ns
    rerouted       fast  setup worst 2.853 ns, total 0.000 ns, hold worst -0.463 ns

  The repair's estimate of +0.101 ns missed the new route by 1.64 ns, as in run rtl-mends (2.2 ns); the worst
  endpoint is ``u_dsk_read.u_output.gfp_data[54]``.

The stage then repaired once more in the same session on that extraction: 56 diodes on the 31 antenna nets
left, repair_design (397 buffers, 241 resized), setup in three rounds from -1.538 ns to -0.616, -0.236 and
-0.231 ns on the estimate, hold on 675 endpoints with 596 buffers, and legalisation of 2,079 cells (largest
move 234.7 µm). OpenROAD then stopped on signal 11, before the global router's incremental update. The stage
took 7,293 s to that point and wrote no summary; its figures above are read from its log.

From 24b3d80 that second repair is a stage of its own (``postroute``), in a new session on the ECO's database,
and the finish stage reads its result. The ECO script without the second repair is the one that wrote
``eco.odb`` up to its last extraction, so the ECO stage's sum was written for the new script by hand and the
stage marked done, rather than run again for 2 hours. The stage as it stands at 7af54a9 ran on this ECO's database as run
b2-postroute.

Finish
------

The finish stage, GDS and fill ran on the ECO's database (``make fill`` at e5bd714). The finish stage's
extraction agrees with the ECO's::

    slow  setup worst -1.538 ns, total -79.332 ns, hold worst -0.215 ns
    fast  setup worst 2.853 ns, total 0.000 ns, hold worst -0.463 ns

Read again on the final database with its SPEF in both corners (an OpenROAD session outside the flow):

- Setup, sys_clk: the deskew reader's output into ``gfp_data`` and ``skid_data`` (-1.54 ns at
  ``gfp_data[54]``, ten endpoints below -1.0 ns), then the fetch's ``grant_count`` of member 63 (-1.02 ns).
- Setup, rx_clk: the APB rx bank's 32-bit counters (``inc_count[31]`` -0.46 ns, ``b1_count``, ``dec_count``)
  and member gate enables (-0.38 ns).
- Hold, fast corner: scan paths into SCD pins, ``u_apb_regs.u_bank_rx.read_address[8]`` and
  ``u_frm_b2.difference[4]`` at -0.46 ns, ``difference[7]`` and ``[38]`` at -0.45 and -0.44 ns. Registers of
  ``u_frm_b2.difference`` were among the clock sinks that the ECO buffered; whether these are the same ones was
  not read.
- 166 pins over the slew or capacitance limit at the slow corner (the worst gate_tree_11/A at 4.64 ns against
  2.51 ns). They are read on the new route, which came after the ECO's last repair_design.
- 35 clock sink buffers (``far_sink*``) in the final netlist.

Sign-off's antenna check, run alone on this database (``signoff run --only
lock,design,parasitics,corners,slack,clocks,electrical,antenna,drc,lvs``, started at the end of the session; only
lock, design and antenna had ended when this was written), finds 31 nets over the rule, the worst at a ratio
of 223.34 against 200 (``dsk_jumped[20]`` on Metal4). The rest of that run is not recorded here.

The layout picture ``doc/layout.png`` is drawn from this database (``make picture PICTURE_CONGESTION=/dev/null``).

Post-route repair
-----------------

In a new session, with the global router started on the database's guides (``global_route
-start_incremental``), repair_design ran (385 buffers, 237 resized) and setup repair stopped in its first
iteration::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It stopped the same way after a ``global_route`` call at the start of the session, which found every net routed
and routed none. Without the global router in the session (8a5f434), repair went as in the ECO's session:
setup from -1.538 ns to -0.616, -0.236 and -0.231 ns on the estimate, 593 hold buffers on 672 endpoints; a
global route then gave the changed nets their guides (1.16 m). The detailed router, in that new session, stopped
on the wires that it had been given to keep::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4136.965, 404.14) end=(4137.6, 404.88), layer Metal2 on net net14487

at pins along the south deskew macros' edge, as the ECO's comments record for run fifth-full-pass. No database
came of the stage. From e5bd714 it is out of the make rules, its script kept in the tree as it ran, and the
finish stage reads the ECO's database again.

What stands in the way of a repair after the new route: in the ECO's own session the process stopped
(signal 11) between legalisation and the router's incremental update; in a new session the router refuses the
kept wires. Setup repair on the new route's extraction also stopped at -0.231 ns, so that repair alone would
not close setup. Neither the crash nor that last path was looked into further.
