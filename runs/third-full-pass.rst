Third full pass
===============

The third pass takes the frozen RTL (commit ef39c49) from the routability-mode placement of run
placement-routability through every back-end stage to a GDS, and runs the whole sign-off and the project's own
checks on it. The flow is that of commit 6769f32: the router runs only its first pass (``detail_route_iterations``
0), since the route still overflows. ``make scan cts`` ran on 12 threads (CPUs 0 to 11), ``make route finish gds``
on 14 (CPUs 0 to 13). The scan and clock-tree stages started at commit 367d6ce, whose flow differs from 6769f32
only in the router's pass count, a value that only the routing stage reads.

The route is dirty by design of this pass: it exists so that every class of violation is known. It is not a
candidate for release.

Scan
----

16 chains, one clock each, stitched by location: 11 rx_clk chains of 1,969 or 1,970 flops, 4 sys_clk chains of
1,809 or 1,810 and one pclk chain of 104 (29,004 flops). No chain ends on a synchroniser's first stage. The stage
took 101 s.

Clock trees and spares
----------------------

391 spare clusters at a pitch of 144 µm (1.05% of the cell area). From ``cts_tree.txt``::

    rx_clk   slow  sinks  21917  latency min 4.810 mean 5.665 max 6.535 ns  skew 1.725 ns
    sys_clk  slow  sinks   7373  latency min 3.763 mean 4.197 max 4.593 ns  skew 0.830 ns
    pclk     slow  sinks    105  latency min 0.451 mean 0.465 max 0.485 ns  skew 0.033 ns

From ``cts_timing.txt``::

    == after repair
    slow  rx_clk   setup    -0.73  hold   -1.391
    slow  sys_clk  setup   -0.445  hold    -0.11
    slow  total negative slack -27.721 ns, worst -0.730 ns, worst hold -1.391 ns
    fast  rx_clk   setup    2.826  hold   -0.803
    fast  sys_clk  setup    2.125  hold   -0.355

Setup repair left 394 endpoints it could not fix (RSZ-0062). Hold repair inserted 15,135 buffers at 6,850
endpoints and stopped short (RSZ-0064). The tree on rx_clk is 0.22 ns wider than on the second pass's placement.
The stage took 2,279 s.

Global routing
--------------

From ``route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1998606        858635           42.96%             1 /  4 / 1984
    Metal3         2431860       1459022           60.00%             6 /  1 / 2627
    Metal4         2004746        377806           18.85%             1 / 10 / 4415
    Metal5         2368072        796526           33.64%            10 /  2 / 9316
    Total          8803284       3491989           39.67%            18 / 17 / 18342
    [INFO GRT-0018] Total wirelength: 30060165 um

The overflow is 18,342, against 30,300 on the second pass. Of it, 70% lies inside the macros on gcells of no
capacity, 7% along their edges and 23% in the rows. On the global routes setup is -5.88 ns (TNS -354 ns) and hold
-1.67 ns. 346,710 decap and fill cells went in ahead of detailed routing.

Detailed routing
----------------

The router's first pass took 1 h 50 min on 14 threads (24 h 05 min of CPU), against 2 h 57 min on 12 threads on
the second pass. From ``route.log``::

    [INFO DRT-0199]   Number of violations = 362834.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     25      0      1      0      5      0    679      0
    Metal Spacing        0      0  37943      0   2206      0   6779      0   2879
    Min Area             0      0      3      0      0      0      0      0      0
    NS Metal             0      0      5      0      0      0      0      0      0
    Off Grid             0      0      7      0      0      0      0      0      0
    Recheck            253      0  24474      0  18251      0   8044      0   4646
    Short                0    223 128656    919  85771    437  17828    457  22343
    Total wire length = 25864692 um.

The stage's summary file read 32,761: it counted the router's report, which lists at most 10,000 violations of
each type. The flow now takes the router's own count. check_antennas found 1,571 nets (1,861 pins) over the
antenna ratio; the jumper repair was not run, since the route has more than 1,000 rule violations. The whole
routing stage took 8,260 s.

Final views and GDS
-------------------

Metal fill, the final database, DEF, netlists and the extracted SPEF took 494 s; the GDS 51 s (367 MB). From
``finish_timing.txt`` (extracted parasitics, func mode)::

    slow  setup worst -0.687 ns, total -88.744 ns, hold worst -1.213 ns
    fast  setup worst 3.665 ns, total 0.000 ns, hold worst -0.578 ns

With extracted parasitics the only electrical violations left in the flow's own report are the fanout of seven
first buffers of small gated trees (16 loads against 8): pclk and the H1 clocks of six pointer lanes.

Sign-off run
------------

``signoff run signoff/rxfp.toml -j 12 --out build/signoff/full`` (CPUs 0 to 11) started at 03:02 on the final
database and GDS, with the configuration of commit 66f32c6. The kernel's out-of-memory killer ended it at 04:40,
when the sign-off process itself held 18 GB of the machine's 47 GB beside its rule-deck and LVS jobs. By then
it had reported these checks (from its log)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    OPEN  size         1 of 2 items passed, 52 s
            fail cells: 1.1923e+05 cells (at most 93000), buffers and ties aside; 62000 planned
    OPEN  structure    5 of 6 items passed, 232 s
            fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": paddr[0],
            paddr[1], penable, pwdata[10], pwdata[11] and 21 more
    PASS  bench        17 of 17 items passed, 365 s
    FAIL  placement    3 of 4 items passed, 473 s
            fail pending/*: nothing fails under the pending row rxfp:placement: remove the row
    FAIL  equiv        6 of 7 items passed, 599 s
            fail pending/*: nothing fails under the pending row rxfp:equiv: remove the row
            note: compared only with scan_en = 0, test_mode = 0
    PASS  coverage     3 of 3 items passed, 677 s
    OPEN  antenna      0 of 1 items passed, 3149 s
            fail nets: 1571 nets break an antenna rule: _000213_ on Metal4 at tree_21/A (ratio 426.43, at most
            200.00), ...
    FAIL  gatesim      24 of 25 items passed, 3336 s
            fail pending/*: nothing fails under the pending row rxfp:gatesim: remove the row
    FAIL  power        5 of 6 items passed, 4921 s
            fail pending/*: nothing fails under the pending row rxfp:power: remove the row

So placement, equivalence, gate-level simulation (every bench run on the synthesized and the final netlist from
three random starts and from all ones, the memory BIST among them) and power pass; their rows have left the
pending list. The 26 unread inputs are the APB inputs that the design does not read (penable, paddr[1:0] and
pwdata[31:9]); they are now listed under ``[[allow]]`` with their reason, and ``signoff run --only structure``
then passed 7 of the check's 8 items, the eighth being the stale pending row, so that row has left the list too.

Its rule-deck jobs (the density deck and three extra decks, each over 100 minutes) ran on without it until
they were stopped at 06:17, and none of their results was read; the LVS extraction had finished at 05:15, but no
comparison ran. Mutants, crossings, macros, grid, routing, IR
drop, DRC, LVS, corners, parasitics, slack, clocks, electrical and the remaining checks never reported; their
pending rows say so. There is no verdict line, so this was not a whole sign-off run. The next one needs fewer
parallel jobs to fit in memory.

A second run, ``signoff run signoff/rxfp.toml --only rtl,crossings,macros,grid,routing,corners,parasitics,slack,
clocks,electrical -j 6 --out build/signoff/layout_partial``, started at 06:17 on the same database. By 06:55 it had
reported two checks, and the macros check (every item but the stale pending row) by 07:18::

    OPEN  crossings    14 of 15 items passed, 1532 s
            fail qualified/u_dsk_align.g_group*.first_ring*: u_dsk_read.member_group_copy[0]_reg takes
            u_dsk_align.g_table[*].group_entry[*]_reg with no select, enable or clock gate that follows from a
            listed synchroniser out of rx_clk (data that is only flagged valid is of the scheme other), ... and
            253 more
    FAIL  grid         7 of 8 items passed, 2043 s
            fail pending/*: nothing fails under the pending row rxfp:grid: remove the row
    FAIL  macros       11 of 12 items passed, 3433 s
            fail pending/*: nothing fails under the pending row rxfp:macros: remove the row

The power grid and the macro checks pass, and their rows have left the pending list. The run was still timing
the modes at 07:18 and ended with the work there; routing, corners, parasitics, slack, clocks, electrical and
the RTL check did not report. The crossing failure is new on the final netlist:
the reader's copy of the member-to-group table is loaded from the alignment unit's table without an enable that
the check can trace to a synchronised flag. It stays open with its figure; whether the copy's load enable needs a
synchronised qualifier or the crossing needs another scheme is not yet decided.

Second whole sign-off run
-------------------------

``signoff run signoff/rxfp.toml -j 4 --record --out build/signoff/full`` started at 08:39 on the same final
database and GDS, with the configuration of commit c2fd73e and the pending list without its record row. A
watcher logged the memory every 20 seconds and raised the out-of-memory score of the run's tool jobs, so that the
kernel would end one of them rather than the sign-off process. At 12:30, with four rule decks and the LVS
extraction running, the machine's 47 GB were full: the kernel ended two placement experiments that ran beside the
run, and a 16 GB swap file was added; by 13:40 the run used 3.6 GB of it. The sign-off process held up to 23 GB.

It was stopped at 13:43, in its rule decks (below). By then it had reported these checks (from its log)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 7 s
    OPEN  size         1 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 564 s
    PASS  coverage     3 of 3 items passed, 1384 s
    PASS  placement    3 of 3 items passed, 1531 s
    PASS  bench        17 of 17 items passed, 1582 s
    PASS  grid         7 of 7 items passed, 4460 s
    OPEN  crossings    14 of 15 items passed, 4990 s
    OPEN  antenna      0 of 1 items passed, 6060 s
    PASS  gatesim      24 of 24 items passed, 10332 s
    PASS  power        5 of 5 items passed, 10787 s
    PASS  macros       11 of 11 items passed, 10826 s
    OPEN  lvs          9 of 11 items passed, 15230 s
            fail macro/RM_IHPSG13_2P_1024x32_c2_bm_bist: 106 faults at the macro's edge: a wire touches its
            inner Metal2 at (2758.98, 1159.20), ... and 101 more
            fail shorts: 4085 shorts: VDD [spare_372_inv_a/VDD (2414.64, 2012.85)] with VSS
            [spare_372_inv_a/VSS (2414.64, 2012.85)] with _000150_ [tree_0/A (1082.16, 1411.83)], ... and
            4080 more

Structure passes with the unread APB inputs listed. Crossings and antenna give the figures of the first run. LVS
finds opens, ports and devices right, and fails on shorts (4,085 shorted groups of nets, VDD with VSS among them,
out of the router's 256,634 short markers) and on 106 wires that touch the inner Metal2 at the edge of the 2P
deskew macros, where the router's first pass left its shorts.

Its rule decks started at about 12:10. At 13:43 the density deck and the extra decks 0, 2 and 4 had each run for
47 to 91 minutes at one CPU each, and the extra decks 1, 3 and 5 and the main deck had no log of their own yet;
mutants, routing, IR drop, DRC, corners, parasitics, slack, clocks, electrical and the RTL check had not
reported. At that pace the run could not end before the working session did, and the machine was needed for the
continuous integration run after it, so the run and its deck jobs were stopped at 13:43 (by process group, then
each deck job). It gives no verdict: no whole sign-off run has completed on this GDS.
The rule decks of a route with over 360,000 violations take most of the time; the next whole run is for a route
that global routing leaves without overflow.

The crossing failure reads: "... takes u_dsk_align.g_table[*].group_entry[*]_reg with no select, enable or clock
gate that follows from a listed synchroniser out of rx_clk (data that is only flagged valid is of the scheme
other)". The reader's copy is sampled every cycle and qualified afterwards by ``member_live``, which is the scheme
other in the check's terms. But ``member_live`` also compares the copy with the raw table, so while an entry
changes that compare can pass through an intermediate group number for a moment and be sampled; the design
specification's argument does not cover that path. Listing the crossing as other would therefore not be right
yet. The change that would make it right is to compare the copy with a second registered copy instead of the
raw table, so that the table's only paths end at the copy registers; it costs 192 registers and the cycle that
the specification keeps spare, and needs the bench again. It is not made: it is an RTL change after freeze, for
the next pass.

Own checks on the final views
-----------------------------

``make -k own-checks own-checks-bad`` on the final database and netlist (3 CPUs, beside the sign-off run):

- floorplan: fails on utilization alone, 63.9% of the 10.273 mm² core against 53.5 to 60.0%. The synthesized
  netlist gave 54.0%; scan, the trees, 15,135 hold buffers, repair and the spares add the rest. Macro count,
  keep-outs, channels (151.1 µm at the narrowest pin edge), orientation, arrangement, pin sides, layers and the
  16 scan chains pass.
- spares: fail on distance. 391 clusters hold 0.92% of the cell area (0.8 to 1.5% allowed), but 1,174 of 178,173
  cells lie more than 250 µm from a cluster, the farthest 532.1 µm away at (2632, 777) µm: in the 42 µm gap
  between the lower two deskew banks, where the placer left cells and no cluster fits.
- decap: passes, 92.7% of the empty sites under decap.
- scan shift: passes, all 16 chains (29,004 flops) shift a pattern through with 0 wrong bits, in 2,066 cycles.
- four-state simulation: passes, no unknown on any control output for 4,000 ns after reset.
- loopback latency: passes, 5 and 6 registers to each lb_data bit and 6 to lb_frame.

Each also fails on its bad input: spares and decap on the placed database before spares and decap, the shift with
one flop left out of a chain's list, the four-state simulation without a reset, the loopback check on the
seven-register case in ``tests/cases``.

Layout
------

``doc/layout.png`` draws the final database with the global router's overflowing gcells in red. The overflow
covers the east bank column and the middle column's lower two banks, and runs north and south through the
channels between the columns. A thin row of cells fills the 42 µm gap between the lower two banks.

What follows
------------

- The route is far from clean because the wires that cross the banks find no room beside them. The picture shows
  where: the east column and the middle column's lower banks, and the channels between the columns. The next
  floorplan should widen those channels, keep cells out of the 42 µm gap between the lower two banks (a
  placement blockage), and give the global router the Metal5 tracks over the macros, where the macro grid's strap
  pairs every 15 µm take about half of them. Each change is judged at global routing on the placement alone.
- Run floorplan-channels took up the first item: with the gap's rows cut, a taller middle channel and fewer
  repeaters, global routing of the repaired placement leaves no overflow with 30 extra iterations. The Metal5
  tracks over the macros were not changed.
- The clock tree on rx_clk spans 1.73 ns, and hold repair added 15,135 buffers without closing hold (-1.39 ns);
  both add to the crowding, and the tree's first buffers on small gated nets still drive 16 loads.
- Utilization after the back end is 63.9% against at most 60%, and 1,174 cells lie beyond 250 µm of a spare.
- A whole sign-off run on this GDS takes more than three hours, most of it in the rule decks and the LVS
  extraction of the dirty route, and at 12 jobs it ran out of memory: run it with fewer jobs.
