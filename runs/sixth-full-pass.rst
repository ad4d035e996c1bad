Run sixth-full-pass
===================

The flow of d98648c from the floorplan on: the RTL and synthesis of run fifth-full-pass (the synthesis stage's
input hash was equal, so its netlist was taken over), and one change read from that pass's global routes, the
Metal3 layer adjustment from 0.5 to 0.3. The flow stages and the stages up to global routing ran at 4 threads,
detailed routing at 11.

Why the change
--------------

At global routing the fifth pass overflowed by 235, with Metal3 (horizontal) 72% used after its adjustment
against 43% on Metal4 (vertical), and its worst nets ran west to east at two to five times their
half-perimeter. Long clock nets detoured too (up to 1.9 times), which put 0.4 to 1.1 ns into single clock
stages after routing and made the hold misses of that pass. Horizontal tracks were the scarce ones, so Metal3
keeps 70% of its tracks for global routing instead of 50%. The placer reads the same adjustments.

Figures
-------

Slow corner, func mode; placement and tree figures on placement parasitics, global-route figures on
global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth-full-pass
     - sixth-full-pass
   * - placement setup, rx_clk / sys_clk
     - +0.043 / -0.325 ns
     - +0.049 / -0.009 ns
   * - utilization after placement
     - 57.5%
     - 57.7%
   * - rx_clk insertion mean, skew
     - 4.083, 1.135 ns
     - 3.874, 1.254 ns
   * - sys_clk insertion mean, skew
     - 3.238, 0.772 ns
     - 3.263, 0.696 ns
   * - hold buffers in the tree stage
     - 9,015
     - 7,455
   * - after the tree stage's repair, setup rx_clk / sys_clk, hold slow / fast
     - +0.072 / +0.052, +0.033 / -0.005 ns
     - +0.080 / +0.032, +0.032 / +0.020 ns
   * - global-route overflow
     - 235 (189 on Metal5)
     - 0
   * - global-route wirelength
     - 28.69 m
     - 26.42 m
   * - layer use Metal2 / Metal3 / Metal4 / Metal5
     - 61 / 72 / 43 / 56%
     - 61 / 65 / 33 / 44%
   * - global-route setup, TNS, hold before repair
     - -1.289 ns, -38.8 ns, -0.80 ns
     - -0.640 ns, -3.64 ns, -0.42 ns
   * - after repair on global routes
     - not run (beyond its 1 ns limit)
     - -0.06 ns, TNS -0.06 ns, hold -0.02 ns
   * - nets across a macro on Metal2 to Metal4
     - 3
     - 0
   * - global routing's own runtime
     - 24 min 33 s
     - 5 min 42 s

Repair on global routes inserted 8 buffers and resized 2 cells for setup (12 endpoints, the worst
``u_apb_regs.u_bank_rx.b2_count[31]_reg/D``), then 281 hold buffers (619 endpoints, the worst a deskew macro's
data input ``g_dsk[6].u_sram_dsk.u_macro/A_DIN[14]`` at -0.417 ns).

This meets the condition for detailed routing: no overflow, and global-route setup within 0.3 ns.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - threads
   * - synthesis
     - taken over from fifth-full-pass
     -
     -
   * - floorplan, power grid
     - 6 s, 21 s
     - 0.4, 1.0 GB
     - 4
   * - global placement
     - 181 s
     - 1.8 GB
     - 4
   * - placement with repair
     - 326 s
     - 1.6 GB
     - 4
   * - scan
     - 53 s
     - 1.3 GB
     - 4
   * - tree
     - 639 s
     - 2.7 GB
     - 4
   * - global routing, repair, decap
     - 1,054 s
     - 6.5 GB
     - 4
   * - detailed routing, antenna jumpers, fill cells
     - 5,005 s
     - 16.4 GB
     - 11
   * - finish, GDS, fill (route database taken as the ECO's, see below)
     - 264 s, 20 s, 1,679 s
     - 3.6, 1.4, 1.2 GB
     - 8, 1, 1
   * - ECO, in a build folder of its own
     - 7,192 s
     - 16.4 GB
     - 7

Detailed routing
----------------

The router started from ``route_global.odb`` at 11 threads. Its passes went 75,687, 15,586, 13,582, 305, 30,
7, 7 and then stayed at one or two violations to its 64th pass (52 min in all); the fifth pass's route had
reached none in its fifth pass. Wire 22.11 m against 23.66 m. The two left are shorts of one net with VSS on
Metal5 at the north edge of pointer macro 2:

::

    violation type: Short
        srcs: net:VSS net:net5250
        bbox = (363.8800, 2074.9600) - (364.0800, 2076.9600) on Layer Metal5
    violation type: Short
        srcs: net:VSS net:net5250
        bbox = (320.5600, 2074.9600) - (320.7600, 2076.9600) on Layer Metal5

Pointer macro 2 ends at y = 2076.32 um, so these are wire ends of ``net5250`` against the macro grid's Metal5
VSS strap along that edge. The jumper repair then ran on 1,230 antenna nets (1,088 on the fifth pass), found no
place again, and the router's second run (18 min) kept the two shorts. The stage took 83 minutes; 40 of them
went to passes that changed nothing.

The flow's extraction of this route (finish stage, on the database before the ECO):

::

    slow  setup worst -1.710 ns, total -66.759 ns, hold worst -0.366 ns
    fast  setup worst 2.857 ns, total 0.000 ns, hold worst -0.152 ns

against -3.917 ns, -521.0 ns and -1.126 ns (slow) on the fifth pass's route.

ECO stage
---------

The ECO stage of 6560f37 ran on a copy of this pass's build folder at 7 threads (the stages before it were
up to date there, since that commit changed only the ECO script). On the route's extraction it:

- put 2,446 diodes on the route's 1,227 antenna nets while the fill sites were free;
- mended 910 slew, 224 fanout and 296 capacitance violations with 806 buffers and 282 resized cells;
- repaired setup from -1.710 ns to +0.025 ns (125 endpoints, 113 cells resized, 54 pin swaps);
- repaired hold on 1,662 endpoints with 2,656 buffers to +0.020 ns (13,892 on the fifth pass);
- destroyed every signal wire (166,016) and routed the block again from its guides: 81,148, 17,367, 15,346,
  238, 20, 15, 15 and then no violation in the eighth pass, with the Metal5 short at pointer macro 2 gone.

Antenna nets fell from 1,230 to 360, and the jumpers mended none of those. Its own extraction then read:

::

    after the eco  slow  setup worst -6.401 ns, total -283.272 ns, hold worst -0.004 ns
    after the eco  fast  setup worst 2.276 ns, total 0.000 ns, hold worst -0.056 ns

The worst path (``u_apb_regs.u_bank_rx.read_address[4]_reg`` to ``path_word[12]_reg``) runs through three
fanout buffers of the smallest size (``fanout17408``, ``fanout17170``, ``fanout17087``, sg13g2_buf_1) that
drive 0.49 to 0.66 pF, with slews of 2.5 to 4.2 ns. The stage had timed the nets that its repair added on
wire load models (EST-0027), that is with no wire: it added 297 fanout buffers, 272 of them buf_1. With
placement estimates read under the extraction, repair_design on the same route reported no EST-0027, added no
fanout buffer and sized 16 of the small ones up (504 buffers against 806); from 4f4f7fe the stage does so. The
ECO has not been run again with that change, so this pass has no routed database that meets timing.

Sign-off of the route database
------------------------------

To see the layout checks on a clean route while the ECO ran, the route database was copied by hand as the
ECO's output in this pass's folder, and finish, GDS and fill ran on it. The whole sign-off started on it at 8
jobs was ended by the kernel when memory ran out: the ECO (12 GB), a fill test and two rule-deck jobs of 12.7
and 7.6 GB ran together. Before that it reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size
     - pass, 118,739 of the 240,000 cells planned
   * - structure
     - fail: 23 unread-input allowances (pwdata[31:9]) match nothing, since the write-data register now keeps
       every bit; with them removed (80ea220) the check passes, 7 of 7
   * - bench, equiv, coverage, grid, placement
     - pass
   * - rtl
     - pass, 6 of 6: the final netlist of a routed database matches the RTL
   * - antenna
     - 1,230 nets (this database is before the ECO's diodes)

A second run of the remaining checks at 5 jobs (``--only``, its own folder) reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - pass on every item of the main deck and the density deck (the kit's extra rules left out, as the
       configuration sets); the only failure is the pending row, which must now go
   * - ir
     - pass: static drop 0.83% on VDD (8.98 mV) and 0.79% on VSS (8.57 mV) against 1.6%, fed over the 10
       TopMetal2 pin shapes of each net (1.747% and 1.689% on the fourth pass); the only failure is the pending
       row, which must now go
   * - lvs
     - 10 of 11: one short, VSS with ``net5250``, the router's Metal5 short at pointer macro 2 (3,590 short
       groups on the fourth pass)
   * - slack
     - 47 of 60. func: setup -2.547 ns at the slow corner (``u_dsk_read.u_fetch.g_port[0].u_port.grant_group[0]``
       to ``b_addr[2]``, 462 of 61,247 endpoints, TNS -266.2 ns), hold -0.492 ns slow, -0.193 ns typical and
       -0.119 ns fast, on scan inputs. shift: hold -1.450 ns from scan_en to SCE pins (10,440 endpoints),
       recovery -2.638 ns and setup -2.984 ns from rx_rst_n. bist as func.
   * - clocks
     - 28 of 33: rx_clk port skew 0.639 ns against 0.5 at ``u_lb_transport.lb_data[94]`` (8 of 215 port
       registers), clock slew 858.8 ps against 150 at the typical corner on ``u_lb_transport.middle_data[11]``
       (191 of 29,716 pins), on the loopback clock trunks
   * - electrical
     - 10 of 28: at the slow corner 210 pins over slew (worst the pointer macros' ``A_BIST_WEN``, 1.865 ns
       against the macro's 0.595 ns) and 169 over capacitance (``fanout8527`` 488 fF against 300, pointer macro
       2's ``A_DOUT`` outputs up to 222 fF against the macro's 64 fF)
   * - crossings
     - 15 of 16: the start word's low part matched no crossing; with it taken off the list (a41be79) the check
       passes, 16 of 16, on the same netlist
   * - power, parasitics, corners, macros, exceptions, constrained, sdc
     - pass

The routing check (the router's rule checker over the database in tiles) had not given its verdict when the
session's time ran out and it was stopped. The tiles it had finished listed 231 markers: 170 Metal2, 32 Metal3,
23 Metal4 and 2 Metal1 spacing, one Metal2 minimum width and 3 Metal5 shorts, where the router's own count at
the end of the route stage was 2. Some markers may repeat between a tile and its parts; they have not been
read one by one.

The project's own checks on the same database (from the first run's make, which went on after the kill):
floorplan fails on utilization (62.2% against 53.5 to 60.0%); spares, decap (93.8% of the empty sites), scan
shift (16 chains, no wrong bit), four-state and loopback pass; each fails on its bad input.

What the database lacks against the product: the ECO's repair, diodes and new route. DRC, IR, LVS and the
layout checks were not run on the ECO stage's database.

Fill. The fill stage took 1,679 s in one process. One process a layer, side by side, and a merge (ec97bbd)
took 413 s on the same GDS while the machine was loaded, with a layout equal to the single process's on every
fill layer.

What the next pass takes from this one
--------------------------------------

- The ECO with placement estimates under the extraction (4f4f7fe), run and judged on its extraction.
- The electrical misses at macro pins: the pointer macros' ``A_BIST_WEN`` nets and ``A_DOUT`` outputs need a
  buffer beside the macro; the flow's repair works to the Liberty limits with margins, and these limits are
  the macro's own (0.595 ns, 64 fF).
- The loopback clock trunks: their slew at the typical corner and the port skew at ``lb_data``.
- Shift mode: scan_en and rx_rst_n reach their pins late and unbalanced (F-9).
- Utilization after repair (62.2%) against the floorplan check's 60%.
- The router's tail: after its seventh pass it spent 40 minutes on one or two violations.
