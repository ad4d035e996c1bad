Run corner-rc-eco
=================

The ECO stage of a02b757 on the detailed route of run sixth-full-pass, then finish, GDS, fill and the
sign-off without its function group. The stages before the ECO were taken over from that pass (flow d98648c)
with their input hashes brought up to date by hand, as in run sixth-pass-eco; the commits since then change
the wire models of those stages, which the taken-over databases therefore do not reflect. The ECO ran at 11
threads.

Cause
-----

On the final database of run sixth-pass-eco the flow read -0.645 ns and sign-off -1.402 ns. Timing the worst
path in one OpenROAD session on both SPEF files showed the same path with every net about 11% heavier in
sign-off's (``member_live[36]_reg/Q`` 0.230 against 0.206 pF, ``tree_12966`` 0.368 against 0.331 pF). The two
files hold the same numbers, but sign-off writes each corner's SPEF with ``*C_UNIT 1.12 PF`` at the slow
corner and ``0.88 PF`` at the fast one (its maximum and minimum RC, about 11% from nominal on this kit), and the
flow read its nominal extraction into both corners. The platform's wire models, which placement, the tree and
global routing use, are nominal too.

::

    flow SPEF      u_dsk_read.member_live[36]_reg/Q  0.206 pF  slack -0.541 ns
    sign-off SPEF  u_dsk_read.member_live[36]_reg/Q  0.230 pF  slack -1.402 ns

Fix
---

- Every extraction that the flow reads goes into each corner with that corner's capacitance unit, and every
  wire model (signal, clock and per layer) is scaled the same way (``read_corner_spef``, ``read_wire_models``
  and ``read_clock_wire_models`` in the flow's settings). The hand-off SPEF of each corner carries the same unit.
- On the same route database the ECO then reads what sign-off read there: hold -0.492 ns (slow) and -0.119 ns
  (fast), equal to sign-off's figures for that database, where the nominal extraction had read -0.366 and
  -0.152 ns.
- The ECO may resize scan flops to their stronger twins (sg13g2_sdfrbp_2, sg13g2_sdfrbpq_2), which stay out of
  synthesis and placement.
- repair_design runs again after hold repair, and hold repair once more after it.
- The second antenna round uses a ratio margin of 30 (10 before).

ECO
---

::

    routed         slow  setup worst -2.997 ns, total -1683.605 ns, hold worst -0.492 ns
    routed         fast  setup worst 2.994 ns, total 0.000 ns, hold worst -0.119 ns
    after the eco  slow  setup worst -1.152 ns, total -123.415 ns, hold worst -0.000 ns
    after the eco  fast  setup worst 2.956 ns, total 0.000 ns, hold worst -0.019 ns

- 2,446 diodes on the route's 1,227 antenna nets.
- repair_design: 1,504 slew, 241 fanout and 135 capacitance violations, 1,017 buffers and 849 resized cells.
- Setup repair: 3,535 endpoints from -3.867 ns to -0.655 ns on its estimate (142 cells sized up, 56 buffers),
  stopping with 315 endpoints, the worst ``u_dsk_read.u_output.gfp_data[81]_reg/D``.
- Hold repair: 1,495 endpoints with 594 buffers to +0.020 ns (661 in run sixth-pass-eco).
- The second repair_design found 124 slew and 40 capacitance violations but resized one cell and inserted no
  buffer, so pointer macro 2's data inputs still take up to 1.83 ns against 0.60 ns. That cause is the
  floorplan's (run pointer-channels).
- The whole block was routed again from its guides in 51 minutes without a violation; 385 antenna nets got 920
  diodes and 44 jumpers, and after the router's second run 34 remain (20 in run sixth-pass-eco, at a margin of
  10).

The finish stage's extraction, with test_mode held again and each corner on its own scale:

::

    slow  setup worst -1.152 ns, total -58.163 ns, hold worst -0.000 ns
    fast  setup worst 2.956 ns, total 0.000 ns, hold worst -0.019 ns

Stage times: ECO 5,733 s at 11 threads (19.7 GB), finish 256 s, GDS 20 s.

Sign-off
--------

The sign-off command ran at 6 jobs on the filled GDS and final database, with every group but the function
group (bench, coverage and mutants, whose inputs have not changed since run sixth-pass-eco) and with gatesim,
which reads the new netlist. Its extraction reads the same timing as the flow's now:

::

    flow, finish stage   slow  setup worst -1.152 ns   hold worst -0.000 ns   fast hold worst -0.019 ns
    sign-off, func       slow  setup worst -1.1521 ns  hold worst -0.0004 ns  fast hold worst -0.0187 ns

.. list-table::
   :header-rows: 1

   * - check
     - sixth-pass-eco
     - corner-rc-eco
   * - func setup, slow
     - -1.402 ns, 275 endpoints, TNS -109.1 ns
     - -1.152 ns, 210 endpoints, TNS -60.0 ns
   * - func hold, slow / fast
     - -0.026 ns (2) / -0.044 ns (29)
     - -0.0004 ns (1) / -0.019 ns (4)
   * - shift recovery from rx_rst_n
     - -1.371 ns, 258 endpoints
     - -0.927 ns, 120 endpoints
   * - slack items
     - 50 of 60
     - 51 of 60
   * - slew / capacitance misses, slow
     - 194 / 51 pins
     - 127 / 24 pins
   * - antenna nets
     - 20
     - 34
   * - rx_clk port skew, clock slew (typical)
     - 0.604 ns, 893.5 ps
     - 0.645 ns, 792.3 ps
   * - IR drop, power
     - 0.83%, 186.1 mW
     - 0.83%, 186.3 mW
   * - lvs, drc, routing, rtl, equiv, gatesim, crossings, grid, placement, macros, power, parasitics, corners,
       sdc, constrained, exceptions
     - pass
     - pass

The worst setup ends are the deskew aligner's group start gates (``u_dsk_align.step_q[1]`` to
``g_group[2].u_start_gate``, -1.152 ns), whose path carries slews of 1.0 to 1.6 ns on nets of 0.16 to 0.26 pF,
then the reader's fetch (96 endpoints) and output (49) paths. The ECO's setup repair had stopped at -0.655 ns on
its estimate, and the new route of the whole block cost another 0.5 ns.

The verdict is SIGNOFF FAIL with 20 checks passing. Besides the open slack, clocks, electrical, antenna and
record checks, goals stopped with an error because its two bench figures come from the function group, which
was left out; it says nothing of the layout. The floorplan own check fails on utilization (62.8% against 60%);
spares, decap (93.5%), scan shift (16 chains, 0 wrong bits), four-state and loopback pass, and every own check
fails on its bad input.

The sign-off command took 8,690 s at 6 jobs to its last check (the routing check's tiles). With the pointer-
channels route stopped beside it from 21:04 to 21:22, the machine's available memory still fell to under
1 GB with 8 GB of swap in use, so leaving out the function group does not make room for more jobs.

Not run
-------

The function group (bench, coverage, mutants) did not run; its inputs are those of run sixth-pass-eco, where
it passed. The stages before the ECO were not run again with the corner-scaled wire models, so the placement,
tree and global routes of this database were made on nominal wires.

