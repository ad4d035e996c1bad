Floorplan channels
==================

The third full pass (run third-full-pass) overflowed in global routing by 18,342 after the clock tree, and by
10,373 on its repaired placement before scan and the tree (run placement-routability). Its congestion report
was read gcell by gcell, with the nets named in each overflowing gcell and the places of their pins in the
routed database:

- The gap of ``macro_spacing`` (42 µm) between the back-to-back banks 1 and 2 held rows, and the placer filled
  them. Cells there reach the channels only by wires over the banks: they were an end of 60% of the nets that
  overflowed over a deskew macro, and the 1,174 cells that the spare check finds beyond 250 µm of a cluster lie
  there too.
- Most of the overflow in the rows lay in the middle channel in front of the east bank column (x from 3,000 to
  3,800 µm), and the wires that found no room there crossed the east bank column on Metal5.

Each change below was placed from the frozen netlist (commit ef39c49, the synthesis of run placement-routability)
and judged by global routing of the repaired placement alone, as in run placement-routability: the flow's
floorplan, power grid, routability-mode placement and repair, then ``global_route -congestion_iterations 5
-allow_congestion`` with 0.05 on every layer. ``make place-congestion`` (commit 0d66a0c) now runs that step in
the flow; the runs below used the same commands from a script outside the repository, before the target
existed. The overflow per region comes from ``flow/congestion_regions.py``. Placement used 8 threads for the
gap cut and the taller channel, 4 for the other two, and 6 for the combined runs.

.. list-table::
   :header-rows: 1

   * - change (commit 3b7455d and later)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
     - repeaters from repair_design
     - setup WNS rx / sys at placement (ns)
   * - none: run placement-routability
     - 667
     - 1,206
     - 2,300
     - 6,200
     - 10,373
     - -
     - +0.183 / -0.381
   * - rows cut in the gap between banks 1 and 2
     - 146
     - 745
     - 156
     - 3,248
     - 4,295
     - 13,911
     - +0.139 / -0.248
   * - gap cut; partial blockage of 45% over the east 950 µm of both channels
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - gap cut; channel shares 0.25 (south) and 0.55 (middle)
     - 1,035
     - 246
     - 182
     - 505
     - 1,968
     - 13,386
     - +0.185 / -0.867
   * - gap cut; slew margin 40% (1.5 ns)
     - 65
     - 352
     - 58
     - 2,292
     - 2,767
     - 8,151
     - +0.129 / -0.595
   * - gap cut; shares 0.25 and 0.55; slew margin 40%
     - 546
     - 193
     - 93
     - 312
     - 1,144
     - 7,861
     - +0.061 / -0.845
   * - gap cut; shares 0.3 and 0.5; slew margin 40%
     - 342
     - 263
     - 209
     - 481
     - 1,295
     - 7,623
     - -0.214 / -0.852

With the gap cut, the middle channel's stretch in front of the east bank column (x from 2,900 to 3,817 µm) held
7,074 cells at a density of 35%, and 2,575 of them (40% of their area) were repeaters that repair_design had put
on long wires. That led to the two further changes: a taller middle channel, which holds the pins of six macros
against the south channel's three, and a looser slew margin, for fewer repeaters.

The partial blockage stopped the legaliser after global placement (DPL-0036: cells it could not place), so that
run has no figures. With the taller middle channel (504 µm against 408 µm), the overflow over the east bank
column (2,164 with the gap cut alone) fell to 39, and the middle channel's own fell from 1,681 to 577. What is
left lies over the pointer macros: 76 short nets (median vertical span 197 µm), 35 of them with a buffer of the
flow's fanout trees at one end, cross the 64 µm high pointer strips, where Metal2 and Metal4 are blocked. The slew margin of 40% in place
of 60% cut the repeaters by 41%, the design area (cells and macros) by 1.8%, from 6,037,135 to 5,927,331 µm², and
the overflow on Metal5 by 30%.

Region summary of the combined run (shares 0.25 and 0.55, slew margin 40%)::

    980 overflowing gcells, overflow 1144
        436  Horizontal  middle channel
        361  Vertical    over u_ptr.g_macro[1].u_sram.u_macro
        104  Vertical    over u_ptr.g_macro[0].u_sram.u_macro
         99  Vertical    over u_ptr.g_macro[2].u_sram.u_macro
         58  Vertical    over u_ptr.g_macro[3].u_sram.u_macro

The cost is setup on sys_clk at placement: -0.845 ns (46 endpoints, TNS -15.2 ns) against -0.381 ns on the
placement of the third pass. The worst paths run from the reader's running flags through the member-to-group
copy into ``member_live`` and on into the ports' grant logic, with chains of repeaters between them; a few start
at ``gfp_ready``. This misses the placement bar of -0.48 ns and has to be closed before the next full pass.

The global router was then run again on the combined run's placement with 30 extra iterations in place of 5
(4 threads, 29 min 40 s). From its log::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1               0             0            0.00%             0 /  0 /  0
    Metal2         2008268        792097           39.44%             0 /  0 /  0
    Metal3         2431075       1324204           54.47%             0 /  0 /  0
    Metal4         2012322        298564           14.84%             0 /  0 /  0
    Metal5         2371077        662227           27.93%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          8822742       3077092           34.88%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 26361165 um

It left no overflow, for 1.5% more wire (26.36 m against 25.98 m). Scan, the clock tree and its hold buffers still
come on top of this placement, so the next full pass is judged at global routing again after the tree.

The flow's settings now take the combined values: ``channel_shares`` {0.25 0.55} and ``slew_margin`` 40, and
global routing takes 30 extra iterations (``global_route_iterations``).

Scan and clock trees on this placement
--------------------------------------

The combined run's placement was taken through scan and the clock-tree stage with the flow of commit 90234db (8
threads on CPUs 7 to 14; scan 110 s, trees and repair 1,630 s). From ``cts_tree.txt`` and ``cts_timing.txt``::

    rx_clk   slow  sinks  21894  latency min 5.385 mean 5.744 max 7.216 ns  skew 1.831 ns
    sys_clk  slow  sinks   7367  latency min 3.474 mean 4.296 max 5.302 ns  skew 1.828 ns
    == after repair
    slow  rx_clk   setup   -0.188  hold   -1.433
    slow  sys_clk  setup   -0.999  hold    -1.22
    fast  rx_clk   setup    3.252  hold   -1.101
    fast  sys_clk  setup    1.713  hold   -0.847

Hold repair inserted 15,961 buffers and stopped short (RSZ-0064), and setup repair left violations (RSZ-0062).
Against the third pass's tree, rx_clk setup is better (-0.188 ns against -0.730 ns) but sys_clk is worse
(-0.999 ns against -0.445 ns), and the sys_clk tree spans 1.83 ns against 0.83 ns: its sinks now lie further
apart across the taller middle channel. Global routing after the tree was not run. The sys_clk tree and the
reader's paths into ``member_live`` come before any routing of this placement.

