Run b2-postroute
================

The post-route stage of 7af54a9 on the ECO's database of run b2-readout (RTL of 42ae95a), then finish, GDS and
fill, at 14 threads pinned to CPUs 0 to 13. The question was whether a repair on the extraction of the ECO's
route, with only the changed nets routed again, can be routed in a session of its own, and how much of the
ECO's estimate gap (+0.101 ns estimated, -1.538 ns routed) it recovers.

Why the earlier try stopped
---------------------------

The try of 8a5f434 stopped in the detailed route with DRT-1010 (non-orthogonal wire) on 56 nets. Decoding the
ECO database's wires showed that each reported wire joins the last point of one path, an extended point at an
off-grid macro or port pin (``POINT_EXT`` with no extension), with the second point of the next path: for
``net13084`` the paths (129.84, 232.68) to (129.84, 233.39, ext 0) and (129.84, 232.68) to (130.08, 232.68) were
read as (129.84, 233.39) to (130.08, 232.68). A path that starts on an extended point was read right. 1,560 nets
of the ECO's database have a path that ends on one. The try had also extracted the block in its session before
the detailed route; the extractor drops the router's patches from the wires.

The stage of 7af54a9 therefore reads the ECO's own extraction and extracts only after writing its database, and
routes again, besides the nets of new, resized or moved cells, the 1,560 nets with a path that ends on an
extended point.

A first run of that stage (2,836 s at 10 threads) routed to 20 violations in its fourth pass and then stopped in
the router's connectivity check (DRT-0206): 24 nets had a pin that their kept wire does not reach, among them
``_047553_`` on the worst path. Repair had swapped pins of commutative gates and removed buffers on cells that
kept their place and master, so those nets were not among the changed cells' nets. The stage now also routes
again every net whose pins changed (123 nets in the run below).

Repair
------

On the ECO's extraction: setup -1.538 ns (TNS -85.3 ns) and hold -0.215 / -0.463 ns (slow / fast).

- repair_design: 439 slew and 38 capacitance misses, 237 cells resized, 385 buffers.
- Setup in three rounds on the estimate: -1.538 to -0.616, -0.236 and -0.231 ns.
- Hold: 672 endpoints, 593 buffers; none left on the estimate.
- Legalisation of 2,061 cells, largest move 234.7 µm.
- 5,815 nets routed again: those of changed cells, 123 more whose pins changed, and the 1,560 with a path
  ending on an extended point, some of which are also on changed cells (the global router laid 5,732). The global route of those nets had no overflow.
- Detailed route: 35,452, 4,365, 3,706, 46 and 0 violations. Antennas: 138 nets, 349 diodes, routed again to
  0 violations (13,014, 1,276, 815, 0); 10 antenna nets left.
- The stage took 3,967 s (20.7 GB).

Its extraction after the route::

    after repair   slow  setup worst -0.449 ns, total -13.526 ns, hold worst 0.095 ns
    after repair   fast  setup worst 3.139 ns, total 0.000 ns, hold worst 0.027 ns

The estimate (-0.231 ns) missed the route by 0.22 ns, against 1.64 ns for the ECO.

Finish
------

Finish (265 s), GDS and fill ran on the stage's database. The finish stage's extraction, after metal fill::

    slow  setup worst -0.449 ns, total -5.281 ns, hold worst 0.095 ns
    fast  setup worst 3.139 ns, total 0.000 ns, hold worst 0.027 ns

Read again on the final database with its SPEF in both corners (an OpenROAD session outside the flow):

- Setup, sys_clk: the deskew fetch's port grant, ``u_dsk_read.u_fetch.g_member[56].grant_count[0]`` to
  ``g_port[2].u_port.grant_group[0]`` (-0.449 ns) and ``grant_block`` (-0.404, -0.359 ns); the reader's output
  into ``gfp_data[54]`` (-0.331 ns), whose nand4_1 ``_152990_`` still drives its net at a 3.20 ns slew.
- Setup, rx_clk: ``u_frm_sync.line_row[2]`` into the B2 slot gate enables of ``u_frm_b2.g_slot[8]`` (-0.296,
  -0.247 ns) and the APB rx bank's ``dec_count[31]`` (-0.226 ns).
- Hold is met at both corners; the worst min paths read are the pclk reset removal checks (+0.488 ns).
- 44 pins over the slew limit and 2 over the capacitance limit at the slow corner (166 before the stage): the
  worst are scan enable pins (SCE) of deskew reader registers at 3.55 ns against 2.51 ns.

Sign-off
--------

The layout checks of sign-off (every check but bench, coverage and mutants, 8 jobs, --record) ran on the final
database and filled GDS in 2 h 58 min: SIGNOFF FAIL with 20 checks passing (lock, design, size, structure,
equiv, rtl, lvs, gatesim, grid, crossings, power, placement, parasitics, corners, macros, exceptions,
constrained, sdc, ir, routing).

- slack: setup -0.449 ns in func and bist at the slow corner (33 of 61,952 endpoints, 5.281 ns in all), the
  fetch's port grant as above; shift recovery -0.252 ns from ``rx_rst_n`` to
  ``u_mbist_ctrl.u_ptr.u_march.bist_men_reg/RESET_B`` (65 endpoints); hold met; 57 of 60 items.
- clocks: rx_clk port skew 0.528 ns against 0.5 at ``u_lb_transport.lb_data[4]_reg/CLK`` (34 of 215 port
  registers); clock slew passes; 31 of 33 items.
- electrical: 44 slew misses at the slow corner (scan enable pins at 3.547 ns against 2.507 ns), 2 capacitance
  misses in func and 5 in shift, 9 slew misses at the typical corner; 17 of 28 items.
- antenna: 10 nets, all on Metal3, the worst at a ratio of 299.14 against 200.
- drc: Metal2 global density 34.95% against 35% (M2.j); the other items pass. The fill of 9b38266 gives 35.26%
  on the same database by a KLayout count of Metal2 and its fill, with no filler under 0.42 µm from metal or
  filler; fill and DRC were not run again with it.
- goals: no bench figure in a run without the bench.

Not run
-------

A second round of the stage on its own result, any change ahead of the ECO, and fill and DRC with the fill of
9b38266.
