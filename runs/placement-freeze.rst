Placement of the frozen RTL
===========================

Commit ef39c49 (the four register fixes of run placement-register-fixes and the visit check of review item
OWN-7) went through ``make place`` in a fresh build folder, with timing repair on every violating endpoint
(``setup_repair_tns`` 100) in place of the worst one. Figures are in the func mode at slow_1p08V_125C with 5% OCV,
the setup uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - all four fixes (3657b72)
     - this run (ef39c49)
   * - cells after synthesis
     - 119,534
     - 119,380
   * - scan flops
     - 29,003
     - 29,004
   * - core (µm)
     - 4,530.24 x 2,268.00
     - 4,529.76 x 2,268.00
   * - rx_clk WNS after repair_design (ns), failing endpoints
     - -0.22, 3
     - -0.20, 2
   * - sys_clk WNS after repair_design (ns), failing endpoints
     - -3.22, 193
     - -2.61, 253
   * - rx_clk WNS after repair_timing (ns)
     - +0.06
     - +0.227
   * - sys_clk WNS after repair_timing (ns)
     - -0.96 (24 failing)
     - +0.020
   * - pclk WNS (ns)
     - +6.40
     - +6.44
   * - hold WNS rx_clk / sys_clk (ns), before hold repair
     - -0.71 / -0.24
     - -0.72 / -0.26

From the stage's ``place_timing.txt``::

    clock     setup WNS    setup TNS  violating   hold WNS
    rx_clk        0.227          0.0          0     -0.716
    sys_clk       0.020          0.0          0     -0.264
    pclk          6.435          0.0          0      0.281

Setup now holds at placement on every clock, against the bar of -0.48 ns. The closest paths are the ones the last
record named: ``gfp_ready`` to ``u_dsk_read.u_fetch.g_member[60].release_count[1]`` (+0.020 ns),
``u_dsk_read.member_live[23]`` to ``u_fetch.complete[10]`` (+0.022 ns), and on rx_clk the line-side bank's
``read_address`` to its page words (+0.227 ns). The margin on sys_clk is thin, and the clock tree, the hold buffers
and the routed parasitics are still ahead, so the ``gfp_ready`` fan-out to the release counters is the first place
to look if the routed design misses.

- The floorplan check passes on the placed database. Chains are not stitched at this stage, so it does not judge
  them yet.
- ``place_electrical.txt`` lists 19 slew, capacitance or fanout violations left by repair.
- Hold is not repaired at placement. The hold misses are at the macro inputs, as before.
- Stage times on 8 threads, with other runs sharing the machine: synthesis 530 s, global placement 198 s,
  repair and detailed placement 1,488 s.
