First full pass
===============

The detailed placement of commit e546045 (run placement-pipelined, -11.73 ns on rx_clk) went through the back-end
stages for the first time on the full design, to learn the classes of violation before the RTL froze. The flow is
that of commit 81258a2 and later (``make scan cts route finish gds``, 8 threads on CPUs 0 to 7). The RTL fixes of
runs placement-register-fixes and placement-freeze were made while this pass ran, so its timing is not that of the
frozen RTL.

Scan
----

16 chains, one clock each, stitched by location: 12 rx_clk chains of 1,713 or 1,714 flops, 3 sys_clk chains of 2,242
or 2,243 and one pclk chain of 104 (27,398 flops). No chain ends on a synchroniser's first stage, and the floorplan
check traces every chain from its ``scan_in`` to its ``scan_out`` through the repair and port buffers. The stage
takes 120 s. Every port that switches now gets a buffer at this stage.

The crossings check of the sign-off command (``--only crossings`` on this database) passes all 15 items with the
crossing list of ``signoff/rxfp.toml``; the reset entry of the shift mode is taken on its reason and is not verified
by the command.

Clock trees and spares
----------------------

342 spare clusters at a pitch of 146 µm (0.99% of the cell area). From ``cts_tree.txt``::

    rx_clk   slow  sinks  20806  latency min 5.249 mean 5.976 max 7.692 ns  skew 2.443 ns
    sys_clk  slow  sinks   6828  latency min 3.758 mean 4.474 max 5.170 ns  skew 1.413 ns
    pclk     slow  sinks    106  latency min 0.471 mean 0.486 max 0.503 ns  skew 0.032 ns

The macro clock pins lie between 1.41 ns before and 1.45 ns after the registers that face them. The loopback trunks
bring their registers to within 0.21 ns of the rx_clk mean. Timing after the tree and repair, slow corner: rx_clk
-14.82 ns, sys_clk -8.94 ns, pclk +6.28 ns; hold -1.63 ns (rx_clk) and -0.85 ns (sys_clk) after hold repair with a
20% buffer budget. 37 slew, capacitance or fanout violations remain (worst slew 3.38 ns against 2.51).

Reading the SDC again after the tree first took over 25 minutes, because ``at_mean_arrival`` times the whole block
on each call and the scan pins called it once per pin; the SDC now takes each clock's reference once. The stage
took 1,826 s.

Global routing
--------------

From ``route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          671793        422795           62.94%             2 /  9 / 27755
    Metal3         1181086        909734           77.03%            14 /  3 / 58879
    Metal4         1664712        992666           59.63%             2 / 13 / 137472
    Metal5         1978015       1262354           63.82%            14 /  2 / 130151
    Total          5495606       3587549           65.28%            32 / 27 / 354257
    [INFO GRT-0018] Total wirelength: 31356720 um

The overflow is 354,257 with 31.4 m of wire on 170,543 nets. The listed congestion lies over and east of the third
deskew column (x 3,500 to 4,100 µm), where the read side's 40,000 cells sit, and over the macros, whose Metal5 straps
leave no signal track. Repair on the global routes made no progress in 25 minutes at -17.7 ns, and the diode repair
stopped on repeaters that stand far over the macros (DPL-0036, 1,429 antenna violations found), so both are
settings and were off for this pass. Detailed routing was bounded to two repair passes.

Decap cells and fill filled every gap before routing (329,831 instances). The filler first stopped on gaps that
the decap cells alone could not fill exactly (DPL-0002), so the one- and two-site fill cells now take the rest.
From ``route.log``, the first pass of the detailed router::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        elapsed time = 00:20:29, memory = 14578.05 (MB).

The first pass went on in the congested region on few workers and ended after 3 h 09 min (18 h 44 min of CPU on 8
threads) with 685,814 violations, nearly all of them shorts on Metal4 and Metal5, where the global router had put
its overflow::

    [INFO DRT-0199]   Number of violations = 685814.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     23      0      1      0    295      0   6705      0
    Metal Spacing        0      0  19376      0   1628      0  44769      0  17241
    Recheck            261      0  23205      0  25145      0  50468      0  15312
    Short                0    235  42440   3096  45842   4034 242219   9715 133802
    Total wire length = 26362501 um.

The session ended during the first repair pass, so the pass gives no routed database, no GDS and no whole sign-off
run, and the DRC, LVS, antenna, IR drop and routed timing classes are not known from it. Not run for the same
reason: the final stage, the GDS, ``make own-checks`` and the sign-off command in full.

The layer adjustments of this pass (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5) took two thirds of
Metal2 and half of Metal3 from the global router, so it pushed wires up onto Metal4 and Metal5 and reported
overflow there; the installed OpenROAD flow's platform scripts for this kit use 0.05 on every layer.

What follows
------------

- Congestion is the first problem of the layout, ahead of timing: the east reader zone needs room or the read
  side fewer wires, and the channels between banks carry the A and B ports of nine macros.
- The clock trees need less skew: 2.4 ns on rx_clk at the slow corner eats a quarter of the period on paths
  between distant registers.
- The next pass starts from the frozen RTL, whose placement meets timing (run placement-freeze).
