Placement with area mapping
===========================

After the deskew units were restructured for area and the pointer-move and reset faults were fixed, the RTL
of commit 1950a0f (with an intermediate edit of ``dsk_align`` from the same change) and the flow of 2dfec50 went through synthesis, floorplan, power grid, global placement and repair at
slow_1p08V_125C in the func mode.

Cause and fix
-------------

- The first placement's ``repair_design`` never finished. It stalled on nets of 18,000 to 28,000 pins (scan enable,
  synchronised resets, the tie nets) and built chains of ``buf_1`` up to six deep on the deskew select lines. Every
  non-clock net above the kit's fanout limit of 8 now gets a buffer tree by location before repair, and the tie
  cells are shared by clusters of at most eight nearby pins (5,349 ties instead of about 45,000).
- Synthesis now maps with plain area-oriented ABC. On the same RTL the delay script gave 167,750 cells and
  -15.5 ns after ``repair_design``; the area mapping gave 138,631 cells and -12.3 ns, and stayed ahead after 500
  repair iterations (-3.6 ns against -5.2 ns). ``muxcover -mux4`` saved only 0.6% of cells, so it is not used.
- The Metal5 core straps failed in pdngen's channel repair (PDN-0179). The straps now sit between the rails, 1 µm
  wide, and stop at the macros, whose own 2 µm straps take over. Row pieces under 80 µm between bank macros are
  removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis (17e1d1a)
     - this run (2dfec50)
   * - cells after synthesis
     - 167,750
     - 108,843
   * - scan flops
     - 28,174
     - 26,241
   * - core (µm)
     - 4,628.64 x 2,320.92
     - 4,419.36 x 2,215.08
   * - global placement
     - about 6 min
     - 152 s
   * - repair_design
     - did not finish
     - finished (17,002 tree buffers, 11,001 repair buffers)

.. list-table:: Placed timing after ``repair_design``, ideal clocks, placement parasitics
   :header-rows: 1

   * - clock
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ns)
   * - rx_clk
     - -6.32
     - -1,843
     - 1,161
     - -0.71
   * - sys_clk
     - -10.85
     - -15,011
     - 2,938
     - 0.07
   * - pclk
     - 6.09
     - 0
     - 0
     - 0.29

The worst paths are logic depth in the RTL, which no repair closes:

- ``u_dsk_read.u_output.select_group`` to ``gfp_data`` (-10.85 ns): group select, SQ-to-member lookup and the byte
  networks in one sys_clk cycle across the east zone. The alignment unit's member table reaches the same networks
  directly (-7.5 ns against its 9.645 ns crossing bound).
- ``u_dsk_write`` oldest-pending grant (``pending_q`` to ``guard_q``, -6.32 ns) and the reference selection
  (``watch_member_q`` to ``reference_q``, -5.35 ns).

The hold misses are the SRAM data and address inputs (-0.71 ns), which the plan predicted; they are left to the
hold repair after the clock tree. ``repair_timing`` over every endpoint reached -5.06 ns and stopped improving, so
the run was ended and the stage now repairs the worst endpoints only.

Not run: timing-driven global placement, repair of hold, the clock tree, IR drop.
