Run fifth-full-pass
===================

The whole flow on the macro rows, from synthesis on, at 8 threads (detailed routing and the later stages at
11). Three earlier starts of the same pass were stopped in the tree or global-route stage, and what they showed
went into the flow before the run that counts. This record gives the starts in order.

Starts that were stopped
------------------------

``ea075ff``, synthesis that keeps every RTL register: the derived outline grew by one column to 4,539.84 um,
a die of 10,567,000 um2 against the specification's 10,560,000 um2. Stopped at the tree. From 7df2f3a the core
keeps the frozen outline of 4,533.12 x 2,271.78 um (54.1% on the new netlist).

``7df2f3a``, outline fixed: placement met setup (rx_clk +0.078 ns, sys_clk +0.010 ns), and the tree stage, with
the clock gates moved to their sinks, the tree estimated on Metal4 and Metal5, levels balanced and 11 small gated
trees split to the fanout limit, gave:

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - fourth-full-pass
     - fifth-full-pass, start at 7df2f3a
   * - rx_clk insertion, mean / max
     - 5.501 / 6.777 ns
     - 4.431 / 5.061 ns
   * - rx_clk skew
     - 1.847 ns
     - 1.106 ns
   * - sys_clk insertion, mean / max
     - 4.176 / 4.584 ns
     - 3.289 / 3.559 ns
   * - sys_clk skew
     - 1.099 ns
     - 0.631 ns
   * - hold buffers
     - 16,800
     - 9,149
   * - after repair, setup rx_clk / sys_clk
     - -0.468 / -0.576 ns
     - +0.080 / +0.051 ns
   * - after repair, hold slow / fast
     - -1.180 / -
     - +0.033 / +0.006 ns
   * - clock buffers over the fanout limit
     - 8 (16 loads)
     - none

Global routing then put a double-width, double-spacing rule on the 3,943 nets between clock buffers or onto
clock gates, and spent three rounds of 30 extra iterations taking it off again net by net in the dense framer
(``GRT-0273``). With the rule on the 243 nets between buffers that span over 400 um, it disabled the rule on one
net after the first 30 iterations and began 30 more:

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 30/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_dsk_read.u_output.select_clock
    [INFO GRT-0102] Start extra iteration 1/30

Each round took about 30 minutes, because the extra iterations run on one thread whatever the thread count.
From f75907e clock nets get no rule. That start routed with 328 gcells of overflow (276 on Metal5), and a global
route of the same database with clocks on Metal2 to Metal5 gave 170:

::

    Metal2          697343        414034           59.37%             0 /  0 /  0
    Metal3         1240526        866664           69.86%             1 /  0 / 43
    Metal4         1731471        725448           41.90%             1 /  1 /  9
    Metal5         2073549       1140194           54.99%             3 /  0 / 276
    Total          5742889       3146340           54.79%             5 /  1 / 328

On those routes setup was -3.51 ns (TNS -197 ns, 264 endpoints, worst at
``u_dsk_read.u_output.gfp_data[57]_reg/D``) and hold -1.55 ns. repair_timing spent 20 minutes in its first
iteration without a change and was stopped. From 3201cc0 global routes are repaired only within 1 ns of
closure, and the ECO stage repairs on extracted parasitics.

``3201cc0`` also carried the power grid of ec3f0aa (6 um TopMetal1 and TopMetal2 straps, supply pins on the
5 nm grid), so it ran again from the floorplan. Its global routes overflowed by 235, and 3 nets crossed pointer
macro 2 on Metal2 to Metal4, which stopped the stage at its guard after 25 minutes. From a8e710b the stage
stops only when more than 20 nets cross a macro, and lists them.

The run at a8e710b
------------------

Synthesis of ea075ff (118,890 cells, 29,338 flops), the macro rows, the wide grid, and the tree and
global-route stages as above, at 8 threads; detailed routing and the later stages at 11.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - fourth-full-pass
     - fifth-full-pass
   * - placement
     - setup rx_clk / sys_clk, hold rx_clk
     - -0.005 / -0.602, -0.708 ns
     - +0.043 / -0.325 (one endpoint), -0.715 ns
   * - placement
     - utilization
     - 54.0% synthesized
     - 54.1% synthesized, 57.5% placed
   * - tree
     - rx_clk insertion mean / max, skew
     - 5.501 / 6.777, 1.847 ns
     - 4.083 / 4.806, 1.135 ns
   * - tree
     - sys_clk insertion mean / max, skew
     - 4.176 / 4.584, 1.099 ns
     - 3.238 / 3.646, 0.772 ns
   * - tree, after repair
     - setup rx_clk / sys_clk, hold slow / fast
     - -0.468 / -0.576, -1.180 / - ns
     - +0.072 / +0.052, +0.033 / -0.005 ns
   * - tree
     - hold buffers, spare clusters
     - 16,800, 364
     - 9,015, 378
   * - global routes
     - overflow, wirelength
     - 1,262, 31.13 m
     - 235 (189 on Metal5), 28.69 m
   * - global routes
     - setup, TNS, hold
     - -14.82, -5,742, -5.18 ns
     - -1.29, -38.8, -0.80 ns
   * - global routes
     - nets across a macro on Metal2 to Metal4
     - 118
     - 3 (pointer macro 2: ``_104998_``, ``clock_split_11_0_out``, ``net9054``)

::

    Metal2          699137        427440           61.14%             0 /  0 /  0
    Metal3         1240526        898745           72.45%             1 /  0 / 12
    Metal4         1736047        751914           43.31%             1 /  2 / 34
    Metal5         2085810       1172890           56.23%             2 /  0 / 189
    Total          5761520       3250989           56.43%             4 /  2 / 235
    worst setup slack on global routes -1.289051568639707 ns

The overflow lies in one column of Metal5 near x = 3,600 um across the band and at pointer macro 2
(``doc/layout.png``). The 20 worst paths on global routes all end in the reader on sys_clk, and each runs
through one long net behind a small gate. Their half-perimeter in the placement against the length of their
global routes (the sum of their guides):

.. list-table::
   :header-rows: 1

   * - net
     - fanout, load
     - half-perimeter
     - global route
   * - ``_034623_`` (``nand2_2``, fetch port 1 into the transposition columns)
     - 8, 0.662 pF
     - 1,153 um
     - 6,242 um
   * - ``_033575_`` (``a21oi_2``, into ``u_fetch.complete[9]``)
     - 1, 0.509 pF
     - 1,056 um
     - 3,845 um
   * - ``tree_12920_net``
     - 8, 0.280 pF
     - 1,648 um
     - 2,441 um
   * - ``tree_1537_net``
     - 6, 0.283 pF
     - 1,753 um
     - 2,434 um
   * - ``_033192_``
     - 3, 0.226 pF
     - 821 um
     - 1,944 um
   * - ``_029017_``
     - 2, 0.203 pF
     - 1,425 um
     - 1,908 um
   * - ``tree_2364_net``
     - 7, 0.168 pF
     - 501 um
     - 972 um

The two worst nets run west to east (``_034623_`` spans 1,153 um in x and 34 um in y) and are routed at four
to five times their length. No macro lies in their way: in the band the data flows west to east, so the
horizontal layers carry the load (Metal3 at 72%, Metal5 at 56% after their adjustments of 0.5 and 0.15,
against Metal2 at 61% and Metal4 at 43%), and the router buys horizontal room with vertical detours. The
placement's repair buffered these nets for their half-perimeter, so at their routed length the small gates
drive 0.5 to 0.66 pF. Repair on global routes is skipped at -1.29 ns (its limit is 1 ns); the ECO stage
repairs them on extracted parasitics. For the next pass the Metal3 adjustment is the first lever, since the
vertical layers have room to spare.

Detailed routing
----------------

The router started from ``route_global.odb`` at 11 threads and reached no violation in its fifth pass, after
50 min 45 s:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 75,902 (36,405 of them rechecks), wire 23.72 m
     - 15 min
   * - 1
     - 13,911
     - 15 min
   * - 2
     - 12,183
     - 13 min
   * - 3
     - 130
     - 7 min
   * - 4
     - 0, wire 23.66 m
     - 22 s

The fourth pass ran only its first pass: 336,973 violations in 41 minutes at 14 threads, wire 26.58 m.

::

    [INFO DRT-0199]   Number of violations = 13911.
    Viol/Layer        Via1 Metal2 Metal3 Metal4   Via4 Metal5
    Metal Spacing        0   5206     70    407      0    173
    Short                0   2593    565   1132      1   3719
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:42:38, elapsed time = 00:50:45, memory = 13277.69 (MB), peak = 14047.08 (MB)
    [INFO ANT-0002] Found 1088 net violations.
    [INFO ANT-0001] Found 1194 pin violations.
    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.

The clean route then had 1,088 nets over the antenna ratio (1,824 on the fourth pass). The jumper repair ran,
with three iterations where the router asks for one on detailed routes, and detailed routing ran again with no
violation, but 1,088 nets still broke the ratio: jumpers alone did not mend them, and the decap placed before
routing leaves no site for a diode. The route stage took 73 minutes in all (17.4 GB).

ECO stage
---------

The ECO stage extracted the route and read it into both corners:

::

    routed         slow  setup worst -3.917 ns, total -521.004 ns, hold worst -1.126 ns
    routed         fast  setup worst 1.938 ns, total 0.000 ns, hold worst -1.017 ns

against -18.93 ns setup and -2.96 ns hold (slow) on the fourth pass's extraction. On those parasitics
repair_design mended 1,600 slew and 539 capacitance violations (918 buffers, 454 resized), and repair_timing
brought setup from -3.917 to -0.555 ns (TNS -74.4 ns, 23 endpoints, worst at
``u_dsk_read.u_fetch.complete[9]_reg/D``). Hold repair then found 3,380 endpoints, the worst a scan input
(``u_frm_b2.snapshot[9][6]_reg/SCD``), inserted 8,491 buffers and stopped at its buffer limit of 5%:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 3380 endpoints with hold violations.
        final |       0 |    8491 |            0 |    +1.0% |  -0.913 | -145.520 | u_frm_b2.snapshot[9][6]_reg/SCD
    [INFO RSZ-0032] Inserted 8491 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The stage failed there, so the incremental route, the final views, GDS and fill did not run. Two faults of the
stage script show: hold repair stops the stage instead of ending at its limit, and the nets that repair changed
had no parasitics (EST-0027), because the stage reads the SPEF but does not estimate the changed nets from their
incremental global routes. Hold at -1.1 ns on the route against +0.033 ns after the tree, with its worst on scan
hops, is the next thing to read: the clock nets now route on Metal4 and Metal5 only.

The stage of ef433c3 on the same route database, run by hand outside make into a folder of its own, ended hold
repair at a 20% limit with 13,899 buffers and +0.020 ns (on wire load models for the new nets), and destroyed
the wires of the 29,034 nets on new, resized or moved cells. Its decap step then stopped on a gap of 143 sites
that decap cells alone cannot fill (DPL-0002); from a847c00 the step takes one- and two-site fill cells for the
remainder, as the global-route stage does. Run again, it stopped at check_placement, because a second pass of
plain fill cells after the decap pass overlapped the new decap (DPL-0033); from cbba3f7 the stage has one filler
pass.

The third hand run of the stage on the route repaired, legalized and placed decap, and its incremental
detailed routing reported non-orthogonal Metal2 wires on nets across the die, went on, and then stopped with
that error:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(141.12, 83.16) end=(142.08, 187.2), layer Metal2 on net net6250

Which step left that wire, and whether net6250 is among the nets the stage routes again, has not been read.
The wires are short diagonal steps on Metal2 at cell pins (for example (4463.86, 404.14) to (4464, 404.88) on
``tree_17894_net``), so the ECO stage has not yet given a routed repair on this pass.

The cause, read on ``route.odb`` of this pass with odb's wire decoder: the wire of ``tie_2262_net`` holds a
Metal2 path from (115.2, 2226.0) to an extended point at (115.2, 2226.42), the pin edge of a north deskew macro,
and a second path from (115.2, 2226.0) to (115.68, 2226.0). The router reported the joint of the extended point
and the next path's second point as the diagonal (115.2, 2226.42) to (115.68, 2226.0). Every error lies at a
macro pin edge (y = 404.14 south, 2226.42 north) or a port on the die edge. Of the route's 168,197 wired nets,
3,033 hold an extended point: 2,617 reach a macro pin and 416 a port. The route stage's own second routing, in
the same session, took these wires back without an error; a new session does not.

The stage of aa4a908 destroyed the wires of those nets too (2,370 beyond the 30,139 nets on changed cells) and
put diodes on the route's antenna violations while the fill sites were free (1,752 diodes on 1,088 nets, all
legalized). Its detailed routing then ran without DRT-1010, but its first pass over the kept wires ended with
3.8 million violations where the route stage had ended with none, and was stopped:

::

    [INFO DRT-0199]   Number of violations = 3805770.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  71275      0  10069      0  59282      0  13538
    Min Area             0      0 472096      0 139354      0 114710      0   7263
    Short                5     21 107270     421008402     71 593899    2551191648
    Total wire length = 23994087 um.

The wire length (23.99 m against the route's 23.66 m) shows that the kept wires stayed and the changed nets
were added; the violations sit on the kept wires, so the router does not read its own wires back faithfully in
a new session. From 6560f37 the ECO stage destroys every signal wire after repair and routes the whole block
again from its guides, which global routing renews for the changed nets.

Hold on the route. The extracted hold misses (-1.126 ns slow) are scan and loopback hops whose capture clock
runs through a routed clock net far longer than its placement estimate:

.. list-table::
   :header-rows: 1

   * - clock net
     - half-perimeter
     - routed
     - delay of the stage it feeds (slow)
   * - ``loopback_east_clock_2_0_out``
     - 1,833 um
     - 3,052 um
     - 1.140 ns
   * - ``clknet_1_1_4_u_frm_b2.snapshot_clock``
     - 684 um
     - 1,300 um
     - 0.408 ns
   * - ``loopback_east_clock_1_0_out``
     - 2,587 um
     - 3,456 um
     - 0.776 ns
   * - ``clknet_5_19_0_u_frm_b2.snapshot_clock``
     - 1,477 um
     - 2,834 um
     - 0.869 ns

After the tree those stages were timed on their half-perimeter at Metal4 and Metal5 resistance, and hold was
repaired to +0.033 ns on that estimate. Clock nets route on Metal4 and Metal5 only, and with Metal5 at 56% and
its overflow in the reader, the long ones detour. The hold buffers of the ECO stage (13,892) make up the
difference on the data side; the tree itself is F-4's open item.

Not run on this pass: a routed ECO, the final views, GDS, fill, the whole sign-off and the own checks. The pass
is not continued: the sixth pass starts from the same RTL with the Metal3 adjustment lowered.
