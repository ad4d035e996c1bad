Run clock-gate-copies
=====================

Three clock tree stages and their global routes on the scan database of run layer-capacitance (flow 3653c25,
the pointer pair cells in their channels, the design's own layer capacitances), at 4 threads: why did every
sink come out so late, and what does a tree with fewer stages give at global routing? Each trial changed only
the tree stage; the placement, scan chains and constraints are those of run layer-capacitance.

Cause
-----

scripts/clock_depth.py (``make clock-depth``) walks each clock from its pin and counts, for every sink, the
cells in front of it and how many of them are the tree builder's delay buffers. On the tree of run
layer-capacitance:

- rx_clk sinks sat behind 28 to 38 cells, 13 to 16 of them delay buffers on most paths; sys_clk sinks behind 30
  to 37, 18 to 20 of them delay buffers.
- The sinks with no delay buffer, which the builder balances everything else to, were those of a few clock
  gates whose registers spread over the die: the frame B2 snapshot gate (1,536 registers over 4,360 µm,
  width plus height) for rx_clk, and the memory test capture gate of the deskew B ports (288 over 4,575 µm) for
  sys_clk. Sixteen B2 slot gates had 96 registers over about 4,300 µm each. Such a gate is a sink of its clock's
  main tree and gets a subtree as wide as the die below it.
- Along the main tree, buffers stood every 200 µm (the builder's buffer distance) and every 250 µm in the
  loopback trunks: the path from rx_clk's west pin to a west register ran east to the tree's root at mid-die
  and back through 19 sg13g2_buf_16, most of them driving a single load.

In run pointer-channels the deskew B capture gate had been split in two by repair at placement, with its gate
at 11 cells from the pin; in runs pointer-cells and layer-capacitance it was not, at 14, which accounts for the
0.9 ns by which every sys_clk sink came out later there.

Fixes
-----

- Clock gates split by place (tree stage): a gate whose registers number more than 64 or spread over more than
  600 µm is copied, with the same clock, enable and test enable, and its registers are split across the
  longer side of their spread until each group fits; each copy then moves to its group's centre as before.
  238 gates were split into 804 copies more.
- Buffer distance 600 µm, in the tree builder and the loopback trunks (one setting). The wire between two
  sg13g2_buf_16 600 µm apart on Metal4 or Metal5 adds a few tens of picoseconds, where each buffer costs about
  100.

Results
-------

Slow corner, flow's estimates with sign-off's interconnect scale. Setup and hold after the tree stage's repair;
global routes before and after global routing's repair.

.. list-table::
   :header-rows: 1

   * - tree
     - rx_clk mean, skew (ns)
     - sys_clk mean, skew (ns)
     - cells from pin (rx, sys)
     - delay buffers
     - hold buffers
     - setup rx / sys, TNS (ns)
     - global routes: setup, TNS, hold (ns)
   * - layer-capacitance (before)
     - 4.932, 1.204
     - 4.836, 0.899
     - 28-38, 23-37
     - 687
     - 13,404
     - +0.073 / -0.418, -4.30
     - -1.40, -56.58, -0.61 before; -0.12, -0.20, -0.21 after
   * - gates split, 200 µm
     - 4.190, 1.067
     - 3.521, 0.730
     - -
     - 785
     - 7,859
     - -0.269 / -0.247, -2.70
     - -1.30, -48.47, -0.54 before; 0.00, 0.00, -0.16 after
   * - gates split, 600 µm (trunks 250 µm)
     - 3.235, 1.243
     - 2.851, 0.805
     - -
     - 732
     - 4,542
     - +0.056 / -0.239, -1.54
     - -1.67, -41.35, -0.52 before; 0.00, 0.00, -0.24 after
   * - gates split, 600 µm (trunks 600 µm)
     - 3.229, 1.247
     - 2.851, 0.805
     - 9-18, 10-16
     - 732
     - 4,716
     - +0.053 / -0.239, -1.54
     - -1.60, -43.21, -0.51 before; 0.00, 0.00, -0.24 after
   * - as committed: the same, and fanout trees on the copies' enable nets
     - 3.229, 1.247
     - 2.851, 0.805
     - 9-18, 10-16
     - 732
     - 4,716
     - +0.053 / -0.234, -1.56
     - -1.47, -42.44, -0.53 before; 0.00, 0.00, -0.26 after (140 hold buffers, 26.64 m, no overflow)

With the trunks still at 250 µm the loopback registers arrived 0.58 ns after the rx_clk mean (3.737 against
3.154 ns), since the trunk's own stages were then the slowest path; at 600 µm they arrive 0.10 ns before it,
and the trunk is padded as before.

Standard cell area (without fill and decap) fell from 3,910,567 to 3,880,920 µm² (174,170 to 166,653 cells)
at the tree stage, hold buffer area from 97,295 to 34,227 µm².

Enable nets of the copies
-------------------------

The copies shared their original's enable and test enable nets, which placement had cut into fanout trees of at
most eight loads. On the global routes of the third tree 719 pins were over the slew limit (120 on run
layer-capacitance's), nearly all test enables (SCE) of copies, up to 8.12 ns against 2.51 ns: a leaf net of a
test enable tree reached up to 85 copies spread over the die. The stage now gives those nets fanout trees again
once the copies stand among their registers (326 sg13g2_buf_2 on this placement), with the same procedure as
placement's fanout trees, now in flow/fanout.tcl for both.

That left 15 pins over on the tree stage's own report, at the new buffers' inputs (up to 5.47 ns), which
repair_design found and did not change. A trial on that database showed why: test_mode, which drives every test
enable, is held at 0 by the functional constraints, and repair_design leaves nets under case analysis as they
are. With test_mode free (and no path timed from it), the same repair_design put 10 buffers on 7 nets and no pin
was left over. The tree of run layer-capacitance had 16 test enable pins over for the same reason, and the
pointer-lane cells over the limit that the ECO's second repair_design left in earlier runs may be another case
(not checked).

A fifth tree stage freed test_mode for its repair_design: its report listed no pin over any limit, with the tree
and timing figures of the fourth. Its global routing stopped in the first iteration of setup repair with
GRT-0228 (horizontal edge usage 65,529 against a limit of 3,400 at gcell 600,145, a count gone below zero in
the router's incremental update). The fourth tree's global routing, whose netlist differs only by those 10
buffers, passed that point. The stage therefore keeps test_mode at 0 for repair_design, and the test enables
are repaired in the ECO, which frees test_mode; the router's fault is not otherwise explained.

Open
----

- rx_clk skew stays at 1.25 ns, sys_clk at 0.81 ns. ``make clock-sinks`` on the last tree: the late rx_clk
  sinks are 136 registers of the APB rx bank and 21 of deskew write port 3, at x 2,420 to 4,313 µm in the
  north-east, 4.2 to 4.8 ns against a median of 3.7 ns; the early ones 148 registers near mid-die.
- 595 delay buffers remain on rx_clk: its latency is now set by the pointer lanes' H1 gates (64 registers each,
  9 cells from the pin).
- None of these trees has been routed in detail, repaired by the ECO or signed off.
- On global routes the committed tree has 152 pins over the slew or capacitance limits (120 in run
  layer-capacitance): 48 enable (GATE) pins of the copies and 35 pins of the new enable trees among them.
  Global routing runs no repair_design; these are left to the ECO's repair on extracted parasitics.
