Placement after pipelining
==========================

Commit e546045, with the deskew read output and the write-side grant pipelined, went through the same flow as
run placement-area-mapping; the timing is read after ``repair_design`` (func, slow_1p08V_125C, 5% OCV, 289 ps
uncertainty, ideal clocks, placement parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - placement-area-mapping (2dfec50)
     - this run (e546045)
   * - cells after synthesis
     - 108,843
     - 111,410
   * - scan flops
     - 26,241
     - 27,398
   * - core (µm)
     - 4,419.36 x 2,215.08
     - 4,456.32 x 2,230.20
   * - rx_clk WNS / TNS (ns), failing endpoints
     - -6.32 / -1,843, 1,161
     - -26.87 / -2,867, 1,540
   * - sys_clk WNS / TNS (ns), failing endpoints
     - -10.85 / -15,011, 2,938
     - -13.60 / -2,600, 1,341
   * - hold WNS rx_clk / sys_clk (ns)
     - -0.71 / 0.07
     - -0.70 / -0.43

What it showed
--------------

- The sys_clk total negative slack fell from -15,011 ns to -2,600 ns: the output byte networks are off the
  critical list. The worst sys_clk path now runs from the alignment unit's member table
  (``u_dsk_align.g_table[36].group_entry``) into a B-port grant (``u_dsk_read.u_fetch.g_port[0].u_port.grant_group``),
  -13.60 ns against the crossing bound: the fetch side still uses the table combinationally, as the output did.
- The worst rx_clk path is new and is not logic depth alone: the A-port address of macro 4
  (``u_dsk_write.g_port[4].position_q`` to ``A_ADDR[8]``) passes 18 gates whose nets carry 0.12 to 0.19 pF and
  slews of 1.5 to 3.2 ns that ``repair_design`` left in place. The port's address arithmetic is spread across the
  die instead of sitting at the macro's pin edge.
- Next fixes, in the RTL: register the member table's group and rank at group start on the sys side for the fetch
  as well as the output, and register the A-port address at the port; in the flow: find why these nets kept their
  slew, and keep the port logic near its macro.

The stage then ran ``repair_timing`` on the worst endpoints and detailed placement, and ended at -11.73 ns on rx_clk
(TNS -2,579 ns, 1,527 endpoints), -6.27 ns on sys_clk (TNS -2,189 ns, 1,199 endpoints) and +6.43 ns on pclk, with hold
at -0.70 ns (rx_clk) and -0.44 ns (sys_clk) on the macro inputs. The floorplan check passes on the placed database.

Not run: hold repair, the clock tree.
