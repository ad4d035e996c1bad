Run pointer-channels-eco
========================

The ECO stage, finish, GDS, fill and the sign-off without its function group on the detailed route of run
pointer-channels: the flow of a02b757 with the pointer floorplan of 75f194d, on the RTL of ad87616. The stages
ran in that checkout, the ECO at 11 threads; the commits since then changed no stage of it but the comments of
the settings and the grid script, so the input hashes were not brought up to date and the ECO started from the
route as it stood. The route (11,651 s at 4 threads) and its extraction are in run pointer-channels.

ECO
---

::

    routed         slow  setup worst -2.086 ns, total -372.174 ns, hold worst -0.190 ns
    routed         fast  setup worst 3.138 ns, total 0.000 ns, hold worst -0.128 ns
    after the eco  slow  setup worst -0.892 ns, total -27.887 ns, hold worst 0.056 ns
    after the eco  fast  setup worst 3.160 ns, total 0.000 ns, hold worst -0.017 ns

The routed figures are timed with test_mode free, as the ECO repairs (run corner-rc-eco: -2.997 ns).

- 1,941 diodes on the route's 1,069 antenna nets.
- repair_design: 921 slew, 186 fanout and 185 capacitance violations; 563 cells resized and 640 buffers.
- Setup repair: 2,136 endpoints from -3.346 ns (a test_mode bypass to a loopback register's reset) to -0.498 ns
  on its estimate, with 128 cells sized up, 37 buffers, 7 buffers removed and 24 pin swaps, stopping with 67
  endpoints at ``u_dsk_read.u_fetch.g_port[4].u_port.b_addr[0]``.
- Hold repair: 1,555 endpoints with 1,186 buffers to +0.020 ns.
- The second repair_design found 62 slew and 158 capacitance violations and changed nothing, as in run
  corner-rc-eco.
- The whole block was routed again from its guides; its first pass took 61 minutes. 298 antenna nets then got
  570 diodes, 27 jumpers and 3 more diodes, and after the router's second run 35 remain (34 in run
  corner-rc-eco).

The finish stage's extraction, with test_mode held again: slow setup -0.892 ns (TNS -27.8 ns), hold +0.056 ns;
fast hold -0.017 ns. Stage times: ECO 6,970 s at 11 threads (19.7 GB), finish 279 s, GDS 21 s, fill 435 s.

Sign-off
--------

The sign-off command ran at 6 jobs on the filled GDS and final database with every check but the function
group (design, bench, coverage and mutants, whose inputs have not changed since run sixth-pass-eco), beside
other runs. The flow and the sign-off read the same worst setup slack:

::

    flow, finish stage   slow  setup worst -0.892 ns   fast hold worst -0.017 ns
    sign-off, func       slow  setup worst -0.8916 ns  fast hold worst -0.0174 ns

.. list-table::
   :header-rows: 1

   * - check
     - corner-rc-eco
     - pointer-channels-eco
   * - func setup, slow
     - -1.152 ns, 210 endpoints, TNS -60.0 ns
     - -0.892 ns, 122 endpoints, TNS -27.8 ns
   * - func hold, slow / fast
     - -0.0004 ns (1) / -0.019 ns (4)
     - met / -0.017 ns (85, TNS -0.35 ns)
   * - shift recovery
     - -0.927 ns from rx_rst_n, 120 endpoints
     - -0.138 ns from sys_rst_n, 8 endpoints
   * - slack items
     - 51 of 60
     - 54 of 60
   * - slew / capacitance misses, slow
     - 127 / 24 pins
     - 27 / 126 pins
   * - antenna nets
     - 34
     - 35
   * - rx_clk port skew, slow
     - 0.645 ns (12 of 215 over 0.5 ns)
     - 0.126 ns (none over)
   * - clock slew, typical corner
     - 792.3 ps (194 pins)
     - 304.9 ps (46 pins)
   * - clock items
     - 28 of 33
     - 30 of 33
   * - IR drop VDD / VSS, power
     - 0.83%, 186.3 mW
     - 0.81% / 0.79%, 186.3 mW
   * - lvs, drc, routing, rtl, equiv, gatesim, crossings, grid, placement, macros, power, parasitics, corners,
       sdc, constrained, exceptions, ir
     - pass
     - pass

The worst setup paths are the deskew reader's fetch: ``u_dsk_read.member_live[0]`` to
``u_fetch.g_member[63].grant_count[1]`` and to ``u_fetch.complete[*]`` (-0.89 to -0.72 ns), with the output
paths next (61 of the 122 endpoints run from ``u_dsk_read.u_output`` to itself). The aligner's start-gate paths
that were worst in run corner-rc-eco no longer miss. On the worst path a sg13g2_nand3_1 drives 0.103 pF at a
1.46 ns slew (1.77 ns of delay) and an sg13g2_or3_2 0.307 pF; the ECO's setup repair, which stopped at -0.498 ns
on its estimate, had not sized them. The fast hold misses are scan paths into ``u_dsk_align.bound_q``, and
shift recovery is now 8 endpoints from sys_rst_n in the reader's fetch.

The electrical misses moved as review item PP-1 said: the write data's slew misses at pointer macro 2 are gone,
but 126 pins exceed capacitance at the slow corner, the worst pointer macro 2's A_DOUT[32] at 240.6 fF against
64 fF (macro 3's at 224.1 fF), and pointer macro 2's memory-test address and A_ADDR take up to 1.69 ns of slew
against 0.60 ns. The floorplan check's ``pin fronts`` item (added after this run, with PP-1's fix) counts 189 of
2,704 pointer macro pins whose net reaches behind the macro on this final database. Of the 27 slew misses, 17
are pointer macro pins and 10 are cell pins in the pointer lanes over the Liberty limit (``_199226_``, an
sg13g2_nand4_1, at 3.85 ns against 2.51 ns); of the 126 capacitance misses all but one are macro pins.

The verdict is SIGNOFF FAIL with 20 checks passing; antenna, slack, clocks, electrical and record are open, and
goals stopped with an error because its two bench figures come from the function group, which was left out.
The floorplan own check fails on utilization, 63.0% against 60%; its other items pass, with 16 scan chains. The
other own checks were not run on this database.

The sign-off command took 11,281 s at 6 jobs to its last check (the routing check), beside the route of run
pointer-cells and the placement and tree of a third run; available memory stayed above 9 GB with 2 GB of swap.

Not run
-------

The function group and the own checks other than the floorplan check. The stages before the ECO ran on the
corner-scaled wire models of a02b757 (run pointer-channels), but not on the placement of PP-1's fix.
