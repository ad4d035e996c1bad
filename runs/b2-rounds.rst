Run b2-rounds
=============

Further rounds of the post-route stage on run b2-postroute's post-route database (RTL of 42ae95a), then finish,
GDS and fill, and part of sign-off. The questions were whether the fill of 9b38266 passes the density deck,
whether a second repair on the post-route route's own extraction closes what the first left (setup -0.449 ns,
shift recovery -0.252 ns, rx_clk port skew 0.528 ns, 46 electrical and 10 antenna misses), and what keeps the
rounds from closing.

The database of run b2-postroute is this run's first round (``postroute_1``, the stage of 7af54a9). The later
rounds were run one command at a time (``POSTROUTE_INPUT`` and ``POSTROUTE_OUTPUT`` set by hand, 10 threads on
CPUs 0 to 9 for the second round, 14 on CPUs 0 to 13 for the third), not by ``make``, so that the first round
was not run again; finish, GDS and fill then ran through ``make -o build/backend/postroute.done``.

Fill and density
----------------

Sign-off's drc check alone, on run b2-postroute's final database with the fill of 9b38266 (4 jobs, 4,275 s):
every rule item passes, Metal2 density included (34.95% before). Only the pending row then failed, and it is
removed.

Second round (stage of acfd250 before its antenna step was split off)
---------------------------------------------------------------------

New in the round: scan_en freed for repair, and a repeater (sg13g2_buf_16) halfway to each loopback trunk load
over 1,200 µm from its driver (the east and middle trunks' far branches, 1,885 and 1,987 µm).

- On the first round's extraction: setup -0.449 ns, hold +0.095 / +0.027 ns (slow / fast).
- repair_design: 140 slew, 64 fanout and 12 capacitance misses, 73 cells resized, 114 buffers.
- Setup on the estimate: -1.543, -0.174, -0.137 ns (the repeaters and the freed scan enable tree opened new
  paths before repair; the last endpoint is ``gfp_data[54]``).
- Hold: 144 endpoints, 215 buffers (the worst was ``u_lb_transport.middle_data[34]/SCD`` at -0.255 ns, from the
  repeaters).
- The second repair_design found 92 slew and 11 capacitance misses and changed none of them.
- Global route of 2,435 nets (overflow 11 on Metal5 in one place), detailed route 12,777, 1,260, 986, 8 and 0
  violations, 44 antenna nets.
- The antenna round in the same session stopped while the detailed router read its guides (DRT-0352, input
  route guides are congested) after 140 diodes on 44 nets. The same round from the written routed database in a
  new session (the stage's commands, run by hand; no guide was marked congested there) routed to 0 violations
  with 4 antenna nets left, in 2,329 s. The stage now runs that step in a session of its own
  (``flow/postroute_antenna.tcl``).

Extraction of the result: setup -1.092 ns (TNS -8.06 ns), hold +0.093 / -0.005 ns. The rx_clk loopback output
registers then arrived at 2.83 to 3.24 ns against a mean of 3.17 ns (2.90 to 3.70 before the repeaters).

The worst path, ``u_frm_rotate.line_data[57]`` to ``u_ptr.g_lane[4].u_lane.compared_settled``, runs through
a nand4_1 driving 0.210 pF at a 3.72 ns slew and an o21ai_1 driving 0.176 pF. The o21ai_1's net spans 105 µm
between its pins and was laid in 828 µm (725 µm on Metal3); a nand2b_2's net of 769 µm was laid in 2,864 µm.
281 signal nets of the round's routed database ran over twice their pins' half-perimeter (times half the
square root of the pin count when that is over 1) plus 100 µm. Repair leaves such nets: it times an unchanged
net on its extraction, but once it changes a cell of the net it times it on a placement estimate, which has
no detour, and finds nothing to mend.

Third round (stage of acfd250)
------------------------------

New in the round: drivers over a limit on the extraction take the next stronger cell of their family, and the
detoured nets are routed again.

- Four drivers were given a stronger cell (sg13g2_buf_4 to sg13g2_buf_8, fanout trees); the nand4_1 and the
  o21ai_1 above have no stronger cell in the kit and stayed.
- 259 detoured nets routed again, 2,022 nets in all; global route without overflow.
- Setup on the estimate: -1.728, -0.230, -0.197 ns; hold 25 endpoints, 22 buffers.
- Detailed route 12,796, 1,342, 977, 23 and 0 violations, 73 antenna nets; the antenna step (143 diodes) routed
  to 0 violations with 3 antenna nets left. 2,284 s and 2,130 s at 14 threads.

Extraction of the result::

    after repair   slow  setup worst -1.605 ns, total -4.602 ns, hold worst 0.095 ns
    after repair   fast  setup worst 3.070 ns, total 0.000 ns, hold worst -0.069 ns

Read again on that database (an OpenROAD session outside the flow): the worst path is the same pointer lane 4
compare, the nand4_1 now at 0.225 pF and 3.98 ns, the o21ai_1 at 0.174 pF; next the B2 slot gate enables from
``line_row`` (-0.253 ns) and ``gfp_data[17]`` (-0.393 ns). Electrical: 13 slew misses at the slow corner, all on
those pointer lane compares, and 2 capacitance misses (0.32 against 0.30 pF). Hold: ``u_frm_sync.line_lof`` into
``u_apb_regs.u_bank_rx.alarm_level[1]`` at -0.069 ns fast, through two buffers that repair added for slew.

The rounds do not converge: TNS falls (-13.5, -8.1, -4.6 ns) while the worst path grows, since each round routes
the same congested nets again and the route lays some of them longer than before.

Sign-off on the third round
---------------------------

Sign-off's lock, design, drc, antenna, lvs, slack, clocks and electrical checks (8 jobs on CPUs 0 to 7, beside
the fourth round) on the third round's final database and filled GDS gave SIGNOFF PARTIAL: lock, design, drc
and lvs pass; slack, clocks, electrical and antenna are open.

- drc: 3 of 3 items pass (5,178 s), Metal2 density included.
- lvs: 11 of 11 items pass (3,192 s).
- slack: setup -1.605 ns in func and bist at the slow corner (13 of 61,952 endpoints, 3.654 ns in all), the
  pointer lane 4 compare; hold -0.069 ns at the fast corner (2 endpoints, ``u_frm_sync.line_lof`` to
  ``u_apb_regs.u_bank_rx.alarm_level[1]``) in every mode; shift recovery -0.313 ns from ``rx_rst_n`` to
  ``u_apb_regs.u_bank_rx.alive_reg/RESET_B`` (9 endpoints); 54 of 60 items.
- electrical: 13 slew misses at the slow corner in each mode, all on pointer lane compares (worst 3.983 ns
  against 2.507 ns), and 2 capacitance misses (324.8 fF against 300 fF); 22 of 28 items.
- antenna: 3 nets on Metal3, the worst at a ratio of 388.67 against 200.
- clocks: rx_clk port skew 0.5025 ns against 0.5 at ``u_frm_b2.g_slot[0].sum[6]_reg/CLK`` (1 of 215 port
  registers; the loopback output registers are within the limit); clock slew passes; 31 of 33 items.

Own checks on that database (``make own-checks own-checks-bad``): the floorplan check fails on utilization
(63.9% against 60%); scan chains, spares, decap, scan shift, four-state and loopback pass, and each bad input
fails.

Fourth round (stage of 446a60d)
-------------------------------

New in the round: a driver over a limit with no stronger cell in its family gets an sg13g2_buf_8 beside it for
its loads. Run by hand on the third round's database, 6 threads on CPUs 8 to 13.

- Five drivers buffered (the nand4_1, nand3_1 and o21ai_1 of the pointer lane compares, two nand4_1 and a
  nor2_2), one resized; 165 detoured nets routed again, 1,922 nets in all.
- Setup on the estimate: -0.681 to +0.052 ns in one repair round.
- Detailed route 7,387, 656, 458, 7 and 0 violations, 27 antenna nets; the antenna step routed to 0
  violations and 0 antenna nets by the router's count (2,934 s at 6 threads).

Extraction of the result::

    after repair   slow  setup worst -0.559 ns, total -6.282 ns, hold worst 0.096 ns
    after repair   fast  setup worst 3.073 ns, total 0.000 ns, hold worst 0.002 ns

Its paths were not read.

Not run
-------

Finish, GDS, fill and sign-off on the fourth round; bench, coverage and mutants, whose inputs have not changed
since the function run of 57478eb.
