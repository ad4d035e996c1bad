Run rebuild-hold-spef
=====================

A build of the RTL of 42ae95a from the committed files on a new machine, with an empty build folder, to the
post-route stage; the flow as at 1a3bb74 with one change to the global route stage (see below). Every stage ran by `make` at
12 threads pinned to twelve CPUs (3 to 14 to the tree stage, 0 to 11 after it). The questions were whether
the global route overflow of run rebuild-grt-limits comes back, and why that run's hold repair on global
routes did not end.

Synthesis and placement
-----------------------

Synthesis gives 119,573 cells in 216 s, as in runs b2-readout and rebuild-grt-limits. Global placement took
203 s and placement with its repair 453 s, at 58% utilization, with 6,097 shared tie cells and 17,998 fanout
tree buffers. After placement repair::

    clock     setup WNS    setup TNS  violating   hold WNS
    rx_clk       -0.161         -0.3          2     -0.712
    sys_clk      -0.410         -0.7          7     -0.360

This is the third placement result of the same files on three machines (-0.831 / -0.446 ns in run
b2-readout, -0.459 / -0.420 ns in run rebuild-grt-limits); the cause is still not known. `make
place-congestion` on it: no overflow after the extra iterations (44.4% usage, 24.13 m, 293 s at 3 threads).

Scan and tree stage
-------------------

29,294 scan flops in 16 chains (54 s). The tree stage (415 s) inserts 5,145 hold buffers; after its repair
setup is +0.056 ns (rx_clk) and +0.054 ns (sys_clk), hold +0.032 ns (slow) and +0.020 ns (fast). rx_clk: 22,022
sinks, mean insertion 3.199 ns, skew 1.154 ns at the slow corner; sys_clk: 7,519 sinks, 2.826 ns, 0.723 ns.

Global route stage
------------------

The first global route has no overflow (49.4% usage, 26.95 m, 5 minutes), and the tree database read the
same outside the stage (3 threads, 4 min 22 s). So the overflow over pointer macro 2 of run rebuild-grt-limits
came with that machine's placement and not with the committed files; a placement that crowds the north
pointer channel's east mouth can bring it back.

- On the first global route: setup -1.11 ns (TNS -44.7 ns), hold -0.32 ns.
- 45 drivers over a limit given a stronger cell or a buffer; global route again (no overflow): setup -1.03 ns.
- Setup repair: 214 endpoints, 9 buffers removed, 103 cells sized up, 94 buffers, +0.053 ns on its estimate.
- Hold: 518 endpoints at -0.327 ns. The first try of the stage repaired them on the global-route estimates,
  and after 25 minutes it had not ended its first pass. A stack sample of the running tool showed why: each
  hold buffer (RepairHold::makeHoldDelay) updates the parasitics, and on global-route estimates that is an
  incremental global route (GlobalRouter::updateDirtyRoutes into FastRouteCore::run, with a check of every
  grid edge), so each buffer costs a pass over the whole grid. The stage was stopped.
- The stage of the commit that adds this record writes the global routes' parasitics of both corners to SPEF
  (`estimate_parasitics -global_routing -spef_file`), reads them back over placement estimates, and repairs
  hold on them, so that a net that repair changes is timed on its placement estimate; the new global route
  after it times the result. Read back, the written parasitics give setup -0.991 ns where the estimates gave
  -1.113 ns, and hold -0.044 ns where they gave -0.038 ns, on one global route of the tree database outside the flow, where
  hold repair then took 20 s for 325 buffers.
- In the stage: 566 endpoints, 877 hold buffers; the last global route has no overflow (3 min 27 s), with
  setup -0.50 ns (TNS -2.73 ns) and hold +0.01 ns; no net crosses a macro on Metal2 to Metal4. The stage took
  1,350 s.

Detailed routing
----------------

The route stage ran in 3,673 s (14.4 GB) to no violation after nine passes (78,720, 16,811, 14,429, 402, 58,
4, 2, 2, 0), 22.53 m of wire, leaving 221 antenna nets to the ECO. The ECO's extraction of it::

    routed         slow  setup worst -0.942 ns, total -21.457 ns, hold worst -0.015 ns
    routed         fast  setup worst 3.128 ns, total 0.000 ns, hold worst -0.098 ns

against -2.525 ns, -339.054 ns and -0.571 ns (slow) in run b2-readout, whose global route stage had not
repaired.

ECO
---

The ECO of 1a3bb74 ran on that route in 7,449 s (20.8 GB):

- 15 clock sinks over 400 µm from their driver, each given a buffer.
- Setup in two rounds on the estimate, -0.809 to +0.002 ns and then +0.102 ns (26 and 3 buffers, 68 and 9
  cells sized up); hold 1,348 endpoints and 626 buffers; 6,642 nets on changed cells.
- All 168,368 signal wires destroyed and routed again. The new global route has no overflow (27.14 m), with
  517, 39 and 2 diodes in its antenna rounds. The detailed route ended with no violation after six passes
  (78,493, 16,765, 15,107, 330, 5, 0) and 210 antenna nets; its antenna round routed to no violation (10,220,
  1,125, 893, 20, 0), with 13 antenna nets left and no guide marked congested.
- Its extraction::

    after the eco  slow  setup worst -0.852 ns, total -8.515 ns, hold worst 0.079 ns
    after the eco  fast  setup worst 3.104 ns, total 0.000 ns, hold worst -0.061 ns

  against -1.538 ns (TNS -85.3 ns) on run b2-readout's ECO. The post-route stage's first round started on it.

Global routing over kept wires
------------------------------

The post-route rounds route only the nets whose wires they destroyed, and earlier records asked whether the
global router in such a session sees the wires that the other nets keep (runs b2-rounds' detoured nets). A
session outside the flow on this run's route database (3 threads) destroyed the wires of every twentieth
signal net (8,418 nets) and ran `global_route` with no extra iteration. It routed those 8,418 nets only, and
it counts the kept wires: the resources it starts from are lower than in the global route stage (Metal2
1,108,401 against 2,150,674, Metal3 1,177,987 against 2,592,650), and the layer adjustments are taken from
what is left. Overflow came out at 526 gcells (at most 3 horizontal and 5 vertical in a gcell) with the stage's
adjustments, 502 with 0.15 on every layer and 436 with none, so the adjustments are not what crowds those
nets: they have pins in gcells that the kept wires fill. The flow was not changed for this.

Not run
-------

The end of the post-route rounds, finish, GDS, fill, sign-off and the hand-off views. None of this
run's databases is finished, so the README's last finished layout stays that of run b2-rounds.
