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
(``runs/pointer-channels.png``, from the global-route database) shows the pointer channels almost empty: the
shared write word now runs straight across each channel between the two pin edges.

The tree stage left 14 slew misses on clock-gate SCE pins (the memory-test capture gates up to 4.70 ns
against 2.51 ns), against one on the sixth pass; they lie on the test-enable nets, which the routed stages
repair.

Not run
-------

Detailed routing, the ECO and sign-off had not run on this placement when this record was written, so whether
the pointer macros' slew and capacitance misses are gone is not yet known.
