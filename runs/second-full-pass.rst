Second full pass
================

The second pass takes the detailed placement of the frozen RTL (commit ef39c49, run placement-freeze) through the
back end with the flow of commit 809fade: ``make scan cts`` on 8 threads (CPUs 0 to 7) and ``make route`` on 12
threads (CPUs 0 to 11).

Scan
----

16 chains, one clock each, stitched by location: 12 rx_clk chains of 1,969 or 1,970 flops, 3 sys_clk chains of
1,809 or 1,810 and one pclk chain of 104 (29,004 flops). From ``scan.txt``::

    chain  0  rx_clk    1969 flops     46333 um between flops  last g_spe\[3\].u_spe_extract.ring\[278\]_reg
    chain  3  pclk       104 flops      2352 um between flops  last u_apb_regs.prdata\[31\]_reg
    chain  8  sys_clk   1809 flops     56537 um between flops  last u_mbist_ctrl.u_dsk_b.captured\[130\]_reg

The stage took 123 s.

Clock trees and spares
----------------------

391 spare clusters at a pitch of 145 µm (1.07% of the cell area). From ``cts_tree.txt``::

    rx_clk   slow  sinks  21933  latency min 4.533 mean 5.049 max 6.039 ns  skew 1.506 ns
    sys_clk  slow  sinks   7354  latency min 3.750 mean 4.186 max 4.648 ns  skew 0.898 ns
    pclk     slow  sinks    108  latency min 0.431 mean 0.446 max 0.466 ns  skew 0.035 ns

Skew fell from 2.44 to 1.51 ns on rx_clk and from 1.41 to 0.90 ns on sys_clk against the first full pass, which
clocked the RTL of e546045. From ``cts_timing.txt``::

    == after repair
    slow  rx_clk   setup    0.073  hold   -0.727
    slow  sys_clk  setup   -0.279  hold    0.027
    fast  rx_clk   setup    2.522  hold   -0.745
    fast  sys_clk  setup    2.481  hold    -0.35

Hold repair inserted 18,731 buffers at 6,124 endpoints and stopped at its buffer budget; most of them sit on the
scan paths between neighbouring flops, which the flow's SDC leaves free to shift. 14 electrical violations remain:
two clock-gate test pins at 2.87 and 2.76 ns slew against 2.51, and twelve first buffers of small gated trees
(the pointer lanes' H1 clocks, the alignment snapshot clock and pclk) that drive 16 loads against the limit of 8.
The stage took 2,111 s.

Global routing
--------------

With 0.05 on every layer (see the flow's settings), from ``route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1998606        808333           40.44%             1 /  3 / 4345
    Metal3         2431860       1345188           55.32%             8 /  2 / 3339
    Metal4         2004746        391852           19.55%             1 /  6 / 10371
    Metal5         2368072        742730           31.36%             9 /  1 / 12245
    Total          8803284       3288103           37.35%            19 / 12 / 30300
    [INFO GRT-0018] Total wirelength: 28585771 um

The overflow fell from 354,257 to 30,300. The global router counts every macro as blocked on all four layers. Of
the 28,404 listed in the congestion report, 77% lies inside the macros of the middle and east banks on gcells of
no capacity, 7% along the macro edges and 17% in the rows. The wires that cross the banks find no room in the
placement east of them. On the global routes the setup WNS is
-3.50 ns (TNS -764 ns) and the hold WNS -1.88 ns. The decap and fill cells took 344,124 instances.

Detailed routing
----------------

The first pass of the detailed router took 2 h 57 min on 12 threads (32 h 44 min of CPU) and left 459,778
violations. From ``route.log``::

    [INFO DRT-0199]   Number of violations = 459778.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     19      0     10      0      0      0   1344      0
    Metal Spacing        1      0  45784      0   2741      0  12829      0   5152
    Min Area             0      0      5      0      0      0      0      0      0
    NS Metal             0      0      5      0      0      0      0      0      0
    Off Grid             0      0      6      0      0      0      0      0      0
    Recheck            270      0  24170      0  18682      0  10111      0   4560
    Short                0    266 158861   1250 100275    786  41988    941  29722
    Total wire length = 24419203 um.

Progress was even up to 20% (12.5 minutes each tenth) and slowed to 20 to 26 minutes a tenth in the band that
holds the middle and east banks, where the count rose in steps of 100,000. Against the first full pass the shorts
moved down from Metal4 and Metal5 to Metal2 and Metal3, with the global routes, but the total is still far from a
route that repair passes can clean. The run was stopped at the start of its first repair pass, because that pass
would have taken hours more on this count and left no time for a GDS and a sign-off run. So this pass
also has no routed database, no GDS and no whole sign-off run; the final stage, the GDS, ``make own-checks`` and
the sign-off command were not run.

What follows
------------

- The floorplan must give the wires that cross the deskew banks room outside the macros before another detailed
  route is worth its three hours. Experiments are judged at global routing on the placement alone.
- Hold repair needs a look before the next tree: 18,731 buffers for 6,124 endpoints, mostly on scan paths, add
  to the crowding they sit in.
- The clock trees' first buffers on small gated nets break the fanout limit of 8.
