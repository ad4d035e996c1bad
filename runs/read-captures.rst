Run read-captures
=================

Synthesis, placement and the tree stage of the RTL with the three framer and APB mends (78c1465) and the deskew
reader's fetch change (6b12810), before the reader's lead schedule (0220425), at 8 threads. The question was
whether the reader's whole-word reads cost timing at placement, and why.

Cause
-----

The first placement, with the flow of c93f3f3, gave sys_clk -0.945 ns and TNS -97.2 ns over 216 endpoints,
against -0.009 ns on the sixth full pass. Every one of the worst paths ran from a deskew macro's read data pin
to the reader's pin register or to the memory test's capture of that pin::

    -0.945 g_dsk[4].u_sram_dsk.u_macro u_dsk_read.u_columns.pin_data[128]_reg
    -0.944 g_dsk[4].u_sram_dsk.u_macro u_mbist_ctrl.u_dsk_b.captured[128]_reg
       7.882 ^ g_dsk[4].u_sram_dsk.u_macro/B_DOUT[0]
       1.794 ^ wire8312/X (sg13g2_buf_16)

The macro's data leaves 7.9 ns into the 9.645 ns cycle, so the capture registers must stand at the pins. Macro 4
stands at x = 920 µm on the south edge, and its pin registers had been placed at x = 3,350 to 3,580 µm, among the
member columns of the reader's east block. Before the change each pin register fed one half-word multiplexer;
with whole-word reads each bit feeds a buffer of seven members, which pulled the register east. Global
placement of the RTL before the fetch change (the three mends alone) had put pin_data[128] at x = 1,419 µm,
y = 435 µm, just above macro 4.

Fix
---

flow/place.tcl sets every register on an A_DOUT or B_DOUT net in the rows in front of its pin before global
placement and holds it there (864 registers, 64 per B port and 32 per A port). The row filling is the one that
the pointer pair cells use, now shared: on the same netlist the pointer pair cells' masters and positions were
the same as with the earlier code. Including the A_DOUT nets followed from the second placement, in which only
the B_DOUT registers were set: rx_clk then missed by 0.476 ns at the memory test's A-port captures of macro 4.

Results
-------

Slow corner, flow's estimates, after placement's repair.

.. list-table::
   :header-rows: 1

   * - placement
     - rx_clk WNS, endpoints
     - sys_clk WNS, TNS, endpoints
     - worst paths
   * - flow of c93f3f3
     - -0.029 ns, 1
     - -0.945 ns, -97.2 ns, 216
     - deskew macro 4 read data to the reader's pin register and the memory test's capture
   * - B_DOUT registers set
     - -0.476 ns, 8
     - -0.070 ns, -0.1 ns, 3
     - memory test's A-port captures of macro 4 (rx_clk)
   * - A_DOUT and B_DOUT registers set (9ffc08a)
     - -0.254 ns, 6
     - -0.607 ns, -0.9 ns, 3
     - B2 sums and the APB rx bank (rx_clk); the reader's output network into gfp_data (sys_clk)

Utilization after placement is 57.9%, as before. The tree stage on the last placement gave rx_clk a mean
insertion of 3.29 ns with 1.17 ns of skew and sys_clk 2.78 ns with 0.93 ns (run clock-gate-copies: 3.23 and
1.25 ns, 2.85 and 0.81 ns), 5,827 hold buffers (4,716), and after its repair setup of -0.626 ns (rx_clk, at the
APB rx bank) and -0.142 ns (sys_clk), hold +0.032 and +0.015 ns. The run was stopped during global routing when
the reader's lead schedule landed; global routes, detailed routing and sign-off were not run on it.
