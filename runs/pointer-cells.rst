Run pointer-cells
=================

The flow of 19d1bcb, from the floorplan to global routing at 4 threads, on the
synthesis of the sixth full pass (RTL ad87616), against run pointer-channels (flow a02b757 with the pointer
floorplan of 75f194d). Its detailed route ran at 4 threads and was stopped unfinished when the session ended (the
router reached no violation in its fifth pass, after about 3 h 25 min beside the other runs, with 210 antenna nets
against 1,072 on run pointer-channels' route, and was stopped in its jumper round). Three changes meet here:

- Pointer pair cells (review item PP-1). Before global placement the placement script sets the cell on the far
  side of each pointer macro pin's net (the driver of an input pin, the loads of an output pin) in the pair's
  channel in front of its pins, if that cell reaches no other macro, and holds it there (FIRM) while the rest is
  placed round it. Where it does reach another macro, a buffer in front of the pins takes the net into the
  channel: the address, enable and write strobe that one register gives a north and a south macro, the
  memory-test nets of all four, and the read multiplexers that take all four. 324 cells (240 first loads of
  A_DOUT and 84 write-word registers shared by both macros of a pair) and 330 sg13g2_buf_2 were set, half in
  each channel.
- Diodes on global routes at a ratio margin of 30 (``global_antenna_repair`` on). The setting had been off
  since the first full pass, whose repeaters stood over the macros and stopped the diodes' legalisation.
- The floorplan check's ``pin fronts`` item (review item PP-5), and a slew and capacitance report on global
  routes (``reports/route_global_electrical.txt``).

The global placement ran three times. The first stopped because the new buffers' supply pins were not
connected (``global_connect`` now follows them). In the second, the new ``pin fronts`` item failed: 22 write
bits whose register also drives logic behind the macro. An input net that reaches anything but its pair's
macro pins now gets a buffer in front of the pins instead of a moved driver. The script used a version that
searched each tie net once per pin (124 s beside the other runs); the committed one searches it once and gives
the same 654 cells at the same places on this run's grid database. The diode setting was switched on while the
tree stage ran, so the input hashes of the stages before global routing were brought up to date by hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, func)
     - pointer-channels
     - pointer-cells
   * - pointer macro pins whose net reaches a cell behind the macro, global placement
     - 350 of 2,704
     - 0 of 2,704
   * - placement, rx_clk / sys_clk setup
     - -0.523 / -0.222 ns
     - -0.205 / -0.311 ns
   * - utilization after placement
     - 57.9%
     - 57.8%
   * - after the tree and its repair, setup / hold
     - +0.047 / +0.033 ns
     - -0.355 (sys_clk, TNS -3.1 ns) / +0.032 ns
   * - rx_clk insertion mean, spread
     - 4.268, 0.771 ns
     - 4.402, 1.093 ns
   * - sys_clk insertion mean, spread
     - 3.497, 0.914 ns
     - 4.341, 0.968 ns
   * - global routes before repair, setup (TNS) / hold
     - -0.47 (-2.94) / -0.46 ns
     - -0.93 (-10.30) / -0.36 ns
   * - global routes after repair, setup / hold
     - 0.00 / +0.02 ns
     - 0.00 / -0.11 ns
   * - global-route overflow, wirelength
     - 0, 26.24 m
     - 0, 27.02 m
   * - antenna violations on global routes
     - not repaired there (1,072 nets on the route)
     - 1,302, then 0 after five rounds of diodes
   * - detailed route (4 threads)
     - no violation in four passes, 1,072 antenna nets
     - no violation in five passes, 210 antenna nets; stopped in its jumper round
   * - pointer macro pins over slew / capacitance, global routes
     - 35 / 119
     - 0 / 0
   * - pins whose net reaches behind the macro, global routes
     - 197 of 2,704
     - 0 of 2,704
   * - utilization on global routes (decap aside)
     - 62.6%
     - 63.0%
   * - global routing stage time (4 threads)
     - 865 s
     - 2,051 s, beside the sign-off of run pointer-channels-eco and two other runs

On global routes 30 other pins exceed the 2.51 ns Liberty slew limit (up to 3.50 ns, in the pointer lanes) and
5 exceed capacitance (three of them deskew B_DOUT pins by up to 10 fF); the stage's repair leaves slew to the
ECO. The picture (``runs/pointer-cells.png``, from the global-route database) shows the channels between the
pointer macros filled with their cells.

The clock trees came out slower, and the cause has not been found. Every sys_clk sink is about 0.9 ns later
than in run pointer-channels (median 5.00 against 4.03 ns in ``make clock-sinks``'s report, whose own wire
model reads higher than the tree report), the tree's latency balancing put in 271 delay buffers against 198,
and the memory-test controller's sys_clk registers stand about 230 um further west (x 866 against 1,099 um).
rx_clk has 553 sinks more than 0.5 ns late (326 under ``u_frm_b2.u_snapshot_gate``, 158 ungated in the east)
against 95. PP-1 moved only rx_clk registers (the write words) and combinational cells, so the link is through
the placement of everything else, and it is not proven.

Not run
-------

The end of the detailed route, the ECO and sign-off of this run, and the read path's slack from A_DOUT through the
new buffers.
