Run pointer-channels
====================

The flow of a02b757 with the pointer floorplan of 75f194d, from the floorplan to global routing at 4 threads,
on the synthesis of the sixth full pass (RTL ad87616). Two changes meet here, so the run does not separate
them:

- Every wire estimate takes its corner's capacitance scale (1.12 at the slow corner, 0.88 at the fast one), as
  sign-off reads its extraction. The sixth full pass was placed and repaired on nominal wires.
- The two macros of each pointer pair face each other across the pointer channel (pointer 2 MX, pointer 3 R0).
  On the final database of run sixth-pass-eco, every bit of the write word that pointer macros 0 and 2 share
  had to go round the 785 um pointer macro 2 to reach macro 0, and the hold buffers on those nets drove up to
  1.83 ns of slew into macro 2's data inputs.

The tree stage also groups the loopback registers by position (3084b38), which the sixth full pass had not.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, func)
     - sixth-full-pass
     - pointer-channels
   * - placement, rx_clk / sys_clk setup
     - +0.049 / -0.009 ns
     - -0.523 / -0.222 ns
   * - after the tree and its repair, setup / hold
     - +0.032 / +0.032 ns
     - +0.047 / +0.033 ns
   * - rx_clk insertion mean, spread
     - 3.874, 1.254 ns
     - 4.268, 0.771 ns
   * - sys_clk insertion mean, spread
     - 3.263, 0.696 ns
     - 3.497, 0.914 ns
   * - global routes before repair, setup (TNS) / hold
     - -0.64 (-3.64) / -0.42 ns
     - -0.47 (-2.94) / -0.46 ns
   * - global routes after repair, setup / hold
     - -0.06 / -0.02 ns
     - 0.00 / +0.02 ns
   * - global-route overflow, wirelength
     - 0, 26.42 m
     - 0, 26.24 m
   * - global routing stage time (4 threads)
     - 1,054 s
     - 865 s

The placement's worst path runs from the APB bank in the rx domain (``u_apb_regs.u_bank_rx.read_address[5]``)
through a chain of ten sg13g2_buf_4 wire buffers to ``path_word[19]``; with the larger capacitance it lost
0.57 ns against the sixth pass, and the tree stage's repair took it back. The picture
(``runs/pointer-channels.png``, from the global-route database) shows cells only, so it says nothing of the
routes.

Review
------

The change was reviewed on this run's databases (rows PP-1 to PP-5 in the design review). Timed on global-route
parasitics against the sixth pass's global-route database, the write word is largely off the detour (slew
misses at macro 2's A_DIN fell from 45 to 4, at A_BIST_DIN from 68 to 0). But the placer, which sees only the
half-perimeter of each net, left the drivers and loads of the inner macros' other pins in the band behind the
macro. Their address, enable and read data now take the detour instead:

.. list-table::
   :header-rows: 1

   * - pointer macro pins, global routes
     - sixth-full-pass
     - pointer-channels
   * - slew misses, worst
     - 138 pins, 1.65 ns
     - 35 pins, 1.98 ns (macro 2's A_ADDR, behind sg13g2_buf_1 hold buffers in the band)
   * - capacitance misses
     - 48 pins (macros 0 and 2)
     - 119 pins (105 of them A_DOUT of macros 2 and 3, up to 0.21 pF)
   * - macro 2 A_ADDR, estimated route length, mean / maximum
     - 166 / 338 um (routed)
     - 709 / 1,094 um

In the south pair 23 of the 54 live write bits to macros 1 and 3 are still driven from the band and go round
macro 3. Hold is met at every macro input on global routes (at least +0.03 ns). The change is kept, because
global-route timing is better with it and the channel's routing capacity holds both pin edges, but it is not
complete until the cells that serve a pin edge are placed in front of it (open).

The tree stage left 14 slew misses on clock-gate SCE pins (the memory-test capture gates up to 4.70 ns
against 2.51 ns), against one on the sixth pass; they lie on the test-enable nets, which the routed stages
repair.

Detailed route
--------------

The route stage ran at 4 threads beside other work (11,651 s, stopped for 18 minutes while the sign-off of run
corner-rc-eco needed the memory). The router reached no violation in its fourth pass, where the sixth pass had
kept two Metal5 shorts at pointer macro 2 after 64, and left 1,072 antenna nets (1,230). An extraction of the
route database with the corner scales, in a session of its own, reads:

::

    slow  setup worst -1.702 ns, total -87.517 ns, hold worst -0.190 ns
    fast  setup worst 3.138 ns, total 0.000 ns, hold worst -0.128 ns

The worst paths are the deskew reader's fetch paths (``u_fetch.g_port[5].u_port.grant_group[2]`` to its
``b_addr[1]``, and ``member_live`` to ``complete``). On the sixth pass's route the same reading with test_mode
held was -2.547 ns on nominal parasitics, so the new route is better by more than 0.84 ns before its ECO, and
hold is -0.190 ns against -0.492 ns. The electrical report of that session lists 96 slew misses, 31 of them at
pointer macro pins (up to 2.14 ns at the memory-test address of macros 0 and 2), and 178 capacitance misses,
130 of them at pointer macro pins, A_DOUT of macros 2 and 3 above all (57 each). That is review item PP-1 on
the detailed route: the write data misses are gone, and the read data of the inner macros now carry the
detour.

Not run
-------

The ECO and sign-off have not run on this route.
