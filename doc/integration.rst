rxfp integration
================

rxfp is one flat hard block in IHP SG13G2, 4,568.64 x 2,309.58 um at run sixth-pass-eco (RTL of commit
ad87616), with 13 SRAM macros inside. It takes the line from the SFI-4 gearbox on its west edge, gives payload and
the loopback line to the GFP decapsulator and the transmit framer on its east edge, and has its APB port on the
north edge and its test pins on the south edge. The ports and registers are specified in the interface note (rxfp
interface) and the function in the design specification (rxfp design specification).

The figures below come from the final database of run sixth-pass-eco unless they name another run. Its core is
4,533.12 x 2,271.78 um. The block is not signed off yet (see Open items), so the pin positions, insertion delays
and drop figures can still move before release. The rules are those of the flow scripts and constraints.

Pins
----

Signal pins sit on the die edge, 0.20 um wide and 0.72 um deep, on Metal3 on the west and east edges and on
Metal2 on the north and south edges, at least two tracks apart. The pin placer orders them within each edge, so their
positions come with the pin-order view.

The macros are placed in two rows. The pointer pairs sit in the west corners (x 58.98 to 843.46 um, y 18.9 to
297.62 um in the south and 2,011.96 to 2,290.68 um in the north), deskew macros 0 to 3 lie against the north
edge (x 993.2 to 3,856.93 um, y 1,905.31 to 2,290.68 um) and deskew macros 4 to 8 against the south edge (x
920.72 to 4,510.21 um, y 18.9 to 404.27 um). Each edge's pins stay within a window clear of these rows: the
west pins between the pointer pairs, the east pins above the south row, the APB pins in the north-east corner
east of the north row, and the test pins in the south row's passage between the pointer pair and deskew macro 4
(77.26 um wide). The spans below are pin centres at run sixth-pass-eco, measured along the edge from the
south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span (um)
   * - west
     - Metal3
     - ``rx_clk``, ``rx_rst_n``, ``rx_data[95:0]``
     - y 1,132.32 to 1,212.96, ``rx_clk`` at 1,971.48
   * - east
     - Metal3
     - ``gfp_data[95:0]``, ``gfp_group[2:0]``, ``gfp_valid``, ``gfp_ready``, ``lb_data[95:0]``, ``lb_frame``,
       ``sys_clk``, ``sys_rst_n``
     - y 1,116.36 to 1,282.68, ``sys_clk`` at 444.36
   * - north
     - Metal2
     - ``pclk``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``
     - x 3,896.64 to 4,550.40, ``pclk`` at 3,906.24
   * - south
     - Metal2
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``mbist_en``, ``mbist_done``,
       ``mbist_fail``
     - x 853.44 to 910.08 (``scan_in`` at 853.44 to 867.84)
   * - north and south
     - TopMetal2
     - ``VDD``, ``VSS``, ten pins each
     - see Power

Every input is timed with an ``sg13g2_buf_4`` driver and every output with a load of 10 fF. A stronger load
or a weaker driver must be buffered in the parent. Each switching port other than the clocks has a buffer of its
own next to its pin.

Clocks
------

The three clocks are asynchronous to each other. Each enters at its own edge and drives its own tree, with an
``sg13g2_buf_16`` at the root. The insertion delay is the mean arrival at the block's registers after the
block's clock pin, with the range of the models' clock tree paths, taken from the hand-off models of run
sixth-pass-eco on the extraction of the final route. The models leave the port's driving cell out, because the
parent's own tree ends at the pin. Sign-off counts it and gives larger means at the slow corner (``rx_clk``
4.384 ns, ``sys_clk`` 3.914 ns, ``pclk`` 1.189 ns). The sink counts are those of run fourth-full-pass.

.. list-table::
   :header-rows: 1

   * - clock
     - edge
     - period
     - sinks
     - insertion delay, slow (ns)
     - insertion delay, fast (ns)
   * - ``rx_clk``
     - west
     - 9.645 ns (103.68 MHz)
     - 21,900
     - mean 4.016, 3.585 to 4.890
     - mean 1.958, 1.608 to 2.465
   * - ``sys_clk``
     - east
     - 9.645 ns (103.68 MHz)
     - 7,553
     - mean 3.458, 2.921 to 3.917
     - mean 1.714, 1.501 to 2.022
   * - ``pclk``
     - north
     - 20 ns (50 MHz)
     - 107
     - mean 0.793, 0.731 to 0.909
     - mean 0.429, 0.398 to 0.491

In shift mode all three clocks run at 40 ns. The constraints carry a setup uncertainty of 289 ps on ``rx_clk``
and ``sys_clk``, 600 ps on ``pclk`` and 1.2 ns on every clock in shift, and 50 ps of hold uncertainty. The
jitter of the clocks that the parent delivers must fit within these.

Port budgets
------------

A budget is measured at the block pin from the reference edge of its clock. The reference edge is the clock's
mean arrival at the block's registers, so for the parent it lies one insertion delay after the edge at the clock
port. An input budget is the latest arrival of the signal after that edge, and an output budget is the time that
the parent needs after it, so the block delivers the output by the period less the budget. The earliest arrival
is 0 on every port. The budgets are set in the SDC of each mode (``constraints/*.sdc``) and locked as minimums in
the sign-off limits.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func and bist modes
     - shift mode
   * - ``rx_data``
     - ``rx_clk``
     - input 3.9 ns
     - input 16 ns
   * - ``lb_data``, ``lb_frame``
     - ``rx_clk``
     - output 4.3 ns
     - output 16 ns
   * - ``gfp_ready``
     - ``sys_clk``
     - input 4.3 ns
     - input 16 ns
   * - ``gfp_data``, ``gfp_group``, ``gfp_valid``
     - ``sys_clk``
     - output 4.3 ns
     - output 16 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - input 10 ns
     - input 16 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - output 10 ns
     - output 16 ns
   * - ``scan_en``, ``test_mode``
     - every clock
     - input 40% of the period (3.858 ns, ``pclk`` 8 ns)
     - input 16 ns
   * - ``scan_in[i]``, ``scan_out[i]``
     - the clock of chain ``i``
     - 40% of the period
     - 16 ns
   * - ``mbist_en``
     - ``sys_clk``
     - input 3.858 ns
     - synchronised, bounded by 9.645 ns
   * - ``mbist_done``, ``mbist_fail``
     - ``sys_clk``
     - output 3.858 ns
     - output 16 ns
   * - ``rx_rst_n``, ``sys_rst_n``, ``presetn``
     - own clock
     - asynchronous, bounded by 9.645 ns
     - asynchronous, bounded by 9.645 ns

``gfp_ready`` also feeds clock gates, which latch their enable while ``sys_clk`` is low, so it must be stable
from the falling edge of ``sys_clk`` at the block's registers. The 4.3 ns budget keeps it there.

Every clock-domain crossing inside the block and every asynchronous input is bounded by one 9.645 ns period
(``set_max_delay -ignore_clock_latency``) with no hold check.

The constraint files source the sign-off tool's clock-arrival procedures to find the reference register of
each clock, so they cannot be read in a parent session as they stand. The SDC of the hand-off set must carry
those references resolved.

Resets
------

``rx_rst_n``, ``sys_rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and released through a
two-stage synchroniser on its own clock. Each must be held low for at least 80 ns (four ``pclk`` periods) with all
three clocks running. The resets need no order and may come alone or together at any time. At power-up each
reset must be low for at least 80 ns with its clock running. The clock-gated register banks open their gates
while in reset, so they take their reset values even when the reset was low from power-up.

What each reset clears is specified in the interface note (rxfp interface, Resets). For the parent, note that
``rx_rst_n`` returns MEMBER and LOF_FRAMES to their reset values, so software must configure the members again
after it, while ``presetn`` alone keeps them.

In shift mode ``test_mode`` bypasses the synchronisers, and the tester must hold every reset pin high while it
shifts.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also supplies the SRAM arrays (VDDARRAY!). The grid
(``flow/pdn.tcl``) is:

- a core ring of two 5 um rings on TopMetal1 and TopMetal2 with 2 um spacing, 4.5 um from the core, the outer
  (``VDD``) ring 1.26 um inside the west and east die edges and 2.4 um inside the north and south edges;
- TopMetal1 vertical and TopMetal2 horizontal straps at a 75.6 um pitch over the whole core, 6 um wide from
  run fifth-full-pass on (2.2 um before);
- Metal5 straps over the core and over every macro, and Metal1 rails on every row.

The parent feeds the block at its supply pins (``flow/supply_pins.tcl``). Each supply has ten TopMetal2 pins,
10 um long and as wide as its ring, five on the north ring segment and five on the south one, centred at
(i + 0.5) / 5 of the core width and snapped to the 5 nm grid. At run sixth-pass-eco the centres are at
x = 471.070, 1,377.695, 2,284.320, 3,190.945 and 4,097.570 um, with ``VDD`` at y = 4.9 and 2,304.68 um and
``VSS`` at y = 11.9 and 2,297.68 um.
The west and east edges have no supply pins.

The static drop inside the block may use 1.6% of the supply at peak power, measured from these pins. That is
the drop allowance of 2% at 1.25 times peak power, because static drop is linear in current. The parent's own
drop up to the pins comes on top.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, func mode, slow_1p08V_125C, activity of the testbench's workload run on the final netlist
     - 186.1 mW
     - sixth-pass-eco, sign-off power check
   * - static drop on ``VDD``
     - 0.83% (9.01 mV), 52% of the 1.6% allowed
     - sixth-pass-eco, sign-off ir check
   * - static drop on ``VSS``
     - 0.79% (8.55 mV), 49% of the 1.6% allowed
     - sixth-pass-eco, sign-off ir check

The worst drop on both supplies lies in the west framer zone, at (336.9, 1,338.6) um on ``VDD`` and
(510.0, 1,326.8) um on ``VSS``.

Keep-out
--------

The block uses every layer over its whole area. Signals and clocks are routed on Metal2 to Metal5 (Metal1 carries
the rails and cell pins), and TopMetal1 and TopMetal2 carry the ring and the straps over the whole core. Metal fill
covers Metal1 to TopMetal2. The parent must therefore route nothing over the block and treat its outline as
blocked on Metal1 to TopMetal2. The flow sets no halo outside the die. The ring and the pins reach to within
1.26 um of the die edge, so the parent's placement halo and its metal spacing to the block come from the parent's
own rules.

The 10 um halo in which the rows are cut around every macro lies inside the block and does not concern the
parent.

Scan
----

Synthesis maps every flop to ``sg13g2_sdfrbp_1``, and the scan stage stitches 16 chains by location, each holding
the flops of one clock (``flow/scan.tcl``). ``scan_in[i]`` drives chain ``i`` through a buffer at the pin, and the
last flop of the chain drives ``scan_out[i]`` through a buffer. The chain order is written to ``scan_chains.tsv``
in the back-end build folder.

.. list-table:: Chains at run sixth-pass-eco (29,338 flops)
   :header-rows: 1

   * - clock
     - chains
     - length (flops)
   * - ``rx_clk``
     - 0, 1, 2, 4, 5, 7, 10, 11, 13, 14, 15
     - 1,979 or 1,980
   * - ``sys_clk``
     - 3, 8, 9, 12
     - 1,858 or 1,859
   * - ``pclk``
     - 6
     - 126

The chains are matched to the ``scan_in`` pins west to east by their first flop, so the clock of each chain can
change with the placement. The sequence is:

1. Hold ``mbist_en`` low and every reset pin high, and set ``test_mode`` high, which bypasses the reset
   synchronisers and opens every clock gate.
2. Shift with ``scan_en`` high at up to 25 MHz (40 ns) on all three clocks, each chain on its own clock.
3. Capture with ``scan_en`` low. The shift mode times capture at 40 ns with ``test_mode`` high, and the func mode
   (``test_mode`` and ``scan_en`` low) times it at the functional clocks.

The scan shift simulation passes on the final netlist of run sixth-pass-eco, all 16 chains with no wrong bit.
Sign-off's shift mode is open there (see Open items).

Memory test
-----------

``mbist_ctrl`` runs March C- on all 13 macros through their BIST ports: an ``rx_clk`` engine for the four
pointer macros and the nine A ports, then a ``sys_clk`` engine for the nine B ports. ``mbist_en`` is asynchronous
and synchronised on ``sys_clk``, and ``mbist_done`` and ``mbist_fail`` come from ``sys_clk`` registers. The
sequence is:

1. Keep ``test_mode`` and ``scan_en`` low, run ``rx_clk`` and ``sys_clk``, release ``rx_rst_n`` and
   ``sys_rst_n``, and stop the line traffic so that no group is aligned.
2. Raise ``mbist_en`` and hold it high.
3. Wait for ``mbist_done``, which must rise within 50,000 ``sys_clk`` cycles. The testbench's ``mbist`` run takes
   20,526 cycles (commit ef39c49), and the unit testbench took 20,400.
4. Read ``mbist_fail`` while ``mbist_done`` is high. A 1 means that a read miscompared.
5. Drop ``mbist_en``. ``mbist_done`` and ``mbist_fail`` fall within five ``sys_clk`` cycles, and the macros return
   to the functional ports.

Dropping ``mbist_en`` early aborts the test. ``sys_rst_n`` aborts both sides and ``rx_rst_n`` restarts them, and a
test still enabled after the release runs again from the start. The bist mode SDC times this with ``mbist_en``
held at 1. The memory test passes on the final netlist of run sixth-pass-eco under gate-level simulation.

Estimated figures
-----------------

The SRAM timing rests on the kit's Liberty views of the two macros. Every figure that passes through a macro is
therefore an estimate:

- the macro read paths (2P CLK to DOUT about 7.9 ns of the 9.645 ns period with derate, 1P about 5.55 ns), and
  with them the setup slack of every path from a macro;
- the hold of the macro inputs (about 1 ns at the slow corner) and the hold repair built for it;
- every fast-corner figure at the macros, because the kit ships the SRAMs' fast view at -55 C only and the flow
  uses it for -40 C;
- the power and static drop of the macros, and the clock insertion delays, in which the macro clock pins are
  loads of the trees;
- the Liberty model of the block in the hand-off set, which inherits all of the above.

The memory-test cycle count comes from the kit's functional SRAM models and does not depend on their timing.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/`` from the final database of the same run, and
``make handoff-check`` takes them into a trial assembly.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``rxfp.gds``
     - the filled layout that sign-off reads, with the kit's cell and SRAM layouts
   * - LEF
     - ``rxfp.lef``
     - one CLASS BLOCK macro of the die outline: every signal pin with its layer and shape, VDD and VSS with ten
       TopMetal2 pins each, and an obstruction over the whole drawn extent of each layer from Metal1 to
       TopMetal2, with each pin cut out of its own layer
   * - Liberty
     - ``rxfp_<corner>.lib``, ``rxfp_<corner>_early.lib``
     - timing models at slow_1p08V_125C and fast_1p32V_m40C: setup and hold at each input against each clock,
       clock-to-output delays (late in the first library for max analysis, early in the second for min
       analysis), pin capacitances, clock insertion and area
   * - netlists
     - ``rxfp.v``, ``rxfp_power.v``
     - the final netlist without and with supply ports
   * - SPEF
     - ``rxfp_<corner>.spef``
     - extracted parasitics: one extraction, with a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at
       the fast one, as the block was signed off
   * - SDC
     - ``rxfp_func.sdc``, ``rxfp_shift.sdc``, ``rxfp_bist.sdc``
     - the block's constraints per mode with the port budgets it was closed against, the clock references
       resolved to register pins
   * - pin order
     - ``rxfp_pins.tsv``
     - each pin with its side, layer, position and clock

The models start from OpenROAD's ``write_timing_model``, one session a corner, which leaves out the 5% early and
late derates. Every arc is therefore measured again on the block's own paths, with and without the derates, the
underated figures must equal the tool's, and the derated ones are written into the models. Away from the
block's own output load the output tables are the tool's scaled by one ratio, and the setup and hold figures
are scalars measured with ``sg13g2_buf_4`` driving the input. A parent must read the early library for hold.
The LEF carries no antenna values. VDD is the outer ring and VSS the inner, so a chip strap on TopMetal2 reaches
the VSS pins across the VDD ring.

The models take each clock at the block's pin with a sharp edge, where the parent's tree ends; the block's
own constraints drive every input port, the clock ports too, with ``sg13g2_buf_4``. Through the 0.25 pF of a
clock port's net that cell adds about 0.31 ns and a 0.41 ns edge at the slow corner, and the 5% late derate on
that part of the clock path costs input hold slack that no model arc holds: on the final database of run
corner-rc-eco, timed both ways in one session, ``gfp_ready`` hold read 0.258 ns with the cell and 0.295 ns
without it, ``scan_in[3]`` 0.471 and 0.506 ns, ``rx_data[48]`` 0.294 and 0.321 ns, and ``gfp_ready`` setup
-0.578 and -0.541 ns. A parent that delivers a slow edge to a clock pin keeps up to about 40 ps of margin at
the inputs for it.

The trial assembly instantiates the block in an empty top, reads the LEF and the models, checks the LEF's pins
against the block's DEF and times every port path at both corners against the block's own timing, with the
clock pins driven as in the models. On the final database of run corner-rc-eco (``make handoff-check``, report
excerpt below) the pins, views and GDS currency pass, and all 814 port checks agree within 50 ps at both
corners. The reset pins carry ``set_max_delay -ignore_clock_latency``, which no model arc can hold, and are not
compared.

::

    PORT TIMING, slow corner (trial top against the block on its final database, clock pins without a
    driving cell as in the models)
         worst setup: block -0.541 ns (gfp_ready), top -0.559 ns (gfp_ready)
         worst hold: block 0.188 ns (rx_data[21]), top 0.200 ns (rx_data[21])
    PASS 814 port checks compared, 0 differ by more than 50 ps; largest -33.2 ps at rx_data[48] setup
    PORT TIMING, fast corner (...)
         worst setup: block 2.944 ns (gfp_ready), top 2.938 ns (gfp_ready)
         worst hold: block 0.028 ns (rx_data[12]), top 0.032 ns (rx_data[12])
    PASS 814 port checks compared, 0 differ by more than 50 ps; largest -16.0 ps at scan_in[6] setup
    HANDOFF CHECK PASS

With the cell on the clock ports, as the trial ran before, 32 slow-corner input hold checks read 50 to 64 ps
more slack at the top than in the block; that difference is the one above.

Open items
----------

The block is not signed off. At run sixth-pass-eco the route, DRC, LVS, static drop and cell count pass, and
the final netlist is proved equivalent to the RTL with ``scan_en`` and ``test_mode`` low. The route has no
violations, shorts or opens, although the router's checker skips some LEF58_ENCLOSURE rules. DRC and LVS treat
the SRAM macros as black boxes, and the kit's extra DRC rules were not run. The open items of the sign-off
list that matter to the parent are:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - antenna
     - 20 nets over the antenna ratio, the worst 431.93 against 200 on Metal3
   * - timing
     - func setup -1.402 ns (275 endpoints) and hold -0.026 ns at the slow corner, hold -0.044 ns at the fast
       corner (29 endpoints, the worst at a pointer macro input), shift recovery -1.371 ns from ``rx_rst_n``
       (258 endpoints)
   * - clocks
     - ``rx_clk`` port skew 0.604 ns against 0.5 ns at the ``lb_data[91]`` register (7 of 215 port registers
       over), so the port budgets do not hold there yet, and clock slew 893.5 ps against 150 ps at the typical
       corner on 188 pins
   * - electrical
     - 194 pins over the slew limit and 51 over capacitance at the slow corner, the worst at pointer macro 2
   * - utilization
     - 62.7% after the back end against at most 60.0% in the project's floorplan check
