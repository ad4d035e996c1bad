Specification history
=====================

The design specification (rxfp design specification) gives the design as it stands. The figures and earlier
versions that it carried before are kept here, each with the commit that wrote it into the specification and,
where there is one, the run that made it. Cell counts come from the project's synthesis script (Yosys 0.69,
slow corner library, ABC buffers dissolved) unless a row says otherwise.

Size
----

Before the RTL was written, the size was estimated by unit at ``MEMBERS`` = 64: 42,800 cells and 18,700 flops,
against the requirement of about 31,000 cells, with up to 3,900 hold delay cells on top. The locked limits then
carried 62,000 cells, twice 31,000. The first synthesis (run first-synthesis, commit 17e1d1a) gave 167,750
cells. Commit 95e3263 corrected the planned size to 120,000 cells and set the limits to 240,000.

.. list-table:: Block totals
   :header-rows: 1

   * - source
     - cells
     - flops
     - core (um)
   * - estimate before the RTL
     - 42,800
     - 18,700
     - about 3,950 x 1,975, with 1.6 to 1.8 mm2 of cells
   * - run first-synthesis, 17e1d1a (delay-oriented ABC script)
     - 167,750
     - 28,174
     - 4,628.64 x 2,320.92 (10.74 mm2), die 4,664.16 x 2,358.72
   * - specification at a768f4f ("the current RTL")
     - 108,828
     - 26,241
     - 4,419.36 x 2,215.08 (9.79 mm2), die 4,454.88 x 2,252.88
   * - run placement-area-mapping (RTL of 1950a0f, flow of 2dfec50)
     - 108,843
     - 26,241
     - 4,419.36 x 2,215.08
   * - run fourth-full-pass, ad87616 (now in the specification)
     - 119,632
     - 29,196
     - 4,533.12 x 2,271.78 (10.30 mm2), die 4,568.64 x 2,309.58

The specification at a768f4f gave 2,706,267 um2 of standard cells for its 108,828 cells. It also gave the unit
table below. Unit areas counted plain flops (52.6 um2), and the swap to scan flops (68.9 um2) added 0.43 mm2 over
the block, which the outline included. The area of ``ptr_state`` included its four pointer macros.

.. list-table:: Units in the specification at a768f4f
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - dsk_read
     - 37,625
     - 5,400
     - 630,924
   * - dsk_write
     - 18,464
     - 5,222
     - 416,994
   * - dsk_align
     - 11,001
     - 2,421
     - 220,088
   * - spe_extract (4)
     - 14,168
     - 4,456
     - 345,642
   * - ptr_state with ptr_lane
     - 8,874
     - 3,013
     - 419,605
   * - frm_b2
     - 8,377
     - 3,243
     - 225,408
   * - frm_hunt, frm_rotate, frm_sync, frm_input, frm_descramble, frm_b1
     - 4,332
     - 764
     - 83,617
   * - apb_regs
     - 3,838
     - 755
     - 73,452
   * - mbist_ctrl
     - 2,066
     - 799
     - 55,641
   * - lb_transport, sync_reset (3)
     - 209
     - 200
     - 10,640

Pointer group
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - commit
     - flops
     - cells
     - change
   * - fb7a3cb
     - 3,013
     - 9,130
     - one-cycle decision (control and events about 80 flops, no comparison or record registers)
   * - 934a05b
     - 3,769
     - 9,227
     - two-cycle decision: comparison registers (564), record registers (120), control about 140
   * - 4238428
     - 3,769
     - 9,235
     - count taken on the final RTL of the pointer lanes
   * - run fourth-full-pass, ad87616
     - 3,769
     - 9,164
     - per-unit report of the synthesis script

Deskew write side
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - commit
     - ``dsk_write`` flops
     - ``dsk_write`` cells
     - ``dsk_align`` flops
     - ``dsk_align`` cells
   * - fb7a3cb
     - 5,222
     - 20,225
     - 2,316
     - 11,422
   * - e4f90d1 (136-word rule while aligned)
     - 5,222
     - 20,225
     - 2,421
     - 12,566
   * - a768f4f (grant register)
     - 5,392
     - 22,108
     - 2,437
     - 12,695
   * - d8d9952 (registered A-port address, sequence check in each member)
     - 5,662
     - 19,581
     - 2,437
     - 10,979
   * - run fourth-full-pass, ad87616
     - 5,662
     - 19,581
     - 2,438
     - 11,007

Deskew read
~~~~~~~~~~~

The reader went through four versions in the specification. The last two rows were counted on the unit by
itself, flattened, and are comparable with each other only.

.. list-table::
   :header-rows: 1

   * - version
     - commit
     - cells
     - flops
     - clock gates
     - area (um2)
   * - lane table and 128-entry lane multiplexers
     - fb7a3cb
     - 65,123
     - 6,118
     - 128
     - 852,296
   * - member placement and two 6-lane networks
     - fb7a3cb
     - 49,485
     - 5,400
     - 281
     - 684,632
   * - network stage, synthesised alone and flattened
     - 7ef5752
     - 40,426
     - 6,371
     - 281
     - 684,318
   * - table copy and shallow paths, synthesised alone and flattened
     - 7ef5752
     - 46,070
     - 6,880
     - 289
     - 770,825
   * - run fourth-full-pass, within the block
     - ad87616
     - 46,719
     - 7,072
     - -
     - -

At 7ef5752 the table copy and ``member_live`` were given as 320 flops, and ad87616 raised that to 512 with the
second sample. The ring words with their quotient and remainder by 9 were given as 192 flops more. Counted with the hierarchy kept, the nine B ports grew by 2,385
cells (the three candidate addresses), the output by 2,973 (ring words, parallel distance sums and the lane
choice), and the fetch shrank by 592. The specification concluded that the 9,000 cells budgeted for the reader
were out of reach for member-indexed buffers with this mapping.

At 7ef5752 the reader alone, at the slow corner with fanout buffers but no wires, had its longest
register-to-register path at 4.4 ns (the limit compare into the allowance flags) and the longest of the rest at
3.4 ns. ``gfp_ready`` reached its last register 1.3 ns after it arrived.

Deskew write timing
-------------------

Commit a768f4f registered each A port's decision in a grant register, and member 63's macro was registered from
the byte together with the expected word. Before it, member 63 raised its request only after its expected word
had held still for one cycle, the wait bound read "within eight cycles of its request (member 63 within nine of
its completion)", and oldest-first granted member 63 by ``a + 10``, which left it no spare cycle. The ring margin
changed with it:

.. list-table::
   :header-rows: 1

   * - figure
     - before a768f4f
     - from a768f4f
   * - A-port wait in the loop
     - member 63 including its settle cycle
     - eight cycles to the decision and the grant register
   * - earliest write of the front member after its last byte
     - -3
     - -4
   * - total loop (cycles)
     - 72
     - 71
   * - bound on ``D + S`` (cycles)
     - 3,106
     - 3,107
   * - ``S`` at 544, 548, 549 and 550 bytes
     - 93, 71, 65, 60
     - 94, 72, 66, 61
   * - reserve kept by the stated 66 cycles
     - 27 cycles
     - 28 cycles
   * - unit testbench, lag 543 bytes: longest stall kept, first stall lost
     - 160, 170
     - 166, 167
   * - unit testbench, eight members of port 0
     - seven words queued, longest wait 8 cycles
     - eight words queued, longest wait to the decision 8 cycles

Deskew reader crossing
----------------------

Until commit ad87616 ``member_live`` required the reader's copy of the member table to equal the table itself
at the next sample. The registers that read the copy first (``member_live`` and the member 63 port) took it one
edge before the group ran, so one cycle was spare. The crossings report of run third-full-pass found the copy
unqualified on the final netlist. Since ad87616 the reader registers the copy once more
(``member_group_again``), ``member_live`` compares the copy with that second sample, and the spare cycle takes
the second sample.

Unit testbench results
----------------------

These unit testbenches ran during design work and are not in the repository. The tables are as the
specification gave them.

Deskew write side (written at fb7a3cb, updated up to d8d9952). The
testbench generated the payload lanes from the line structure (slots, pointer periods, POH column, H3 and stuff
bytes, MFI per VC-4), wrote the nine kit macro models and modelled a reader on a separate clock that checked every
word it fetched, at the start and at the end of the fetch, against the line model. It recovered the full start word
from its residues mod 4,096 and mod 144, taking the value nearest to a member's last byte. Synthetic bytes (burst
and paced members) used a free lane of the member and never a feed that another lane of the group used in that
cycle.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - result
   * - ``dr1_557``
     - all pointers 557, path 56 at 606, groups {2, 11, 20, 29, 38, 47, 56} and the other 57
     - aligned, no loss, 3,620 words checked
   * - ``dr1_331``
     - all pointers 331, one group of 64 members
     - aligned, no loss, 1,834 words checked
   * - ``aug8``
     - eight groups of eight in the AUG interleave, pointers spread over 120
     - all aligned, no loss, 6,851 words checked
   * - ``burst8``
     - port 0's eight members at the fastest legal pace, completing together
     - longest wait to the decision 8 cycles, eight words queued, no overrun
   * - ``delay_max``
     - lag 543 bytes behind, reader stalled 66 cycles
     - no loss
   * - ``delay_over``
     - lag 543 bytes behind, reader stalled 400 cycles
     - one overwrite loss, realigned, no stale word read
   * - ``delay_beyond``
     - lag 549 bytes behind, reader stalled 66 cycles
     - never aligned (the run still expected alignment, so it reported two errors)
   * - ``delay_ring``
     - lag 600 bytes behind
     - never aligned
   * - ``mfi_alias``
     - one member of a 16-member group seven multiframes behind (one word ahead mod 4,096)
     - never aligned
   * - ``sq_gap``
     - eight members with SQs 0 to 6 and 8
     - never aligned
   * - ``losses``
     - NDF with a slow flush, justification on the lag and front members, path outage, member
       leaving, reader reset, long stall, rx reset
     - each loss reported once with its cause, realigned after ``rd_idle``
   * - ``overrun``
     - seven members of port 0 sending a byte every cycle
     - assertion fires

The testbench reader finished a word in 4 cycles instead of 36, so its loop was about 32 cycles shorter than
the budget, and the testbench had no pointer wander. A lag of 549 bytes was refused by the spread check, so a run
one word beyond the maximum needed no stall to show the loss.

Deskew read (fb7a3cb). The testbench preloaded the nine macros through the A port of the kit's model (with
``FUNCTIONAL``) at the full member rate, drove the crossing signals with a Gray limit, and checked every byte east
against a pattern keyed on member and absolute row. It also checked the hold rule under stalls and that
``rd_count`` moves one step at a time. It drove ``gfp_ready`` on the falling edge of ``sys_clk``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - one 64-member group
     - 11,556 bytes per kcycle, no error
   * - eight VC-4-8v in AUG order (group 0 on paths 0, 4, 16, 20, 32, 36, 48, 52)
     - each 1,444 bytes per kcycle, no error
   * - VC-4-7v on paths 0, 9, ..., 54 beside 57 members
     - 1,264 and 10,293 bytes per kcycle, no error
   * - groups of 1, 2, 3, 5, 6, 11 and 20
     - full rate for every group, no error
   * - prefilled ring, one 64-member group, eight VC-4-8v, VC-4-7v beside 57
     - 12,000 bytes per kcycle while catching up
   * - prefilled ring, groups of 1 to 20
     - 8,268 bytes per kcycle while catching up (the slot budget limits the small groups)
   * - 300 and 330 cycle stall, random stalls (25 % for 2,000 cycles, 2 % for 20,000)
     - no loss, data held, lag at most 37 of 144 words
   * - loss and restart of one group, ``rst_n`` for 80 ns in traffic
     - ``rd_idle`` seen, fresh start, no stale byte
   * - 62 members beside 2 members
     - falls behind as the slot budget predicts
   * - one corrupted ring byte
     - one mismatch reported
   * - port register loaded while held, second byte test of medium groups removed
     - hold failures reported, mismatches reported

Not covered by that testbench: static timing with wires, gate-level simulation, scan, and groups that break the
slot budget other than the one above. Gate-level simulation and scan shift have since run on the final netlist
(run fourth-full-pass).

Memory BIST (fb7a3cb). The unit testbench used the kit's SRAM models with ``-DFUNCTIONAL`` and checked the first
mode rule on every edge of every port.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - good macros
     - done after 20,400 cycles, fail 0, 10,240 A, 10,240 B and 2,560 pointer operations
   * - stuck bit on B port data of macro 5, A port data of macro 8, pointer macros 3 and 0
     - fail 1
   * - one flipped bit on the last read of the B march only
     - fail 1
   * - ``mbist_en`` dropped during the A side and during the B side, then raised
     - done and fail stay low, rerun passes
   * - ``sys_rst_n`` and ``rx_rst_n`` of 80 ns during either side
     - rerun passes, done 20,400 cycles after the release

Protocol models
---------------

The first version of the pipeline model (fb7a3cb) had words of 2 bytes, and each member was fetched on its own.
It passed more than 21 million states with edges alternating and had found no error when it was stopped after
5 minutes, so the run was incomplete. It was then cut one step at a time, keeping the parts that make requests
collide. Every run below used 4 threads unless noted.

.. list-table::
   :header-rows: 1

   * - step
     - states
     - time
     - result
   * - no line jumps in the rules, a sample picks only bits that changed, one fetch for
       both members of a word (the reader can still stall), dead registers set to fixed
       values
     - about 8.5 million
     - 197 s to explore
     - no error, liveness not proved in 300 s
   * - and words of one byte, reader without stalls
     - more than 4.5 million
     - 342 s, one thread
     - no error before it was stopped
   * - and a decision good for one edge only
     - more than 3.3 million
     - 69 s
     - no error before it was stopped
   * - and one-bit steps of ``rd_count`` and ``dsk_limit`` always sampled new
     - 1,396,093
     - 142 s on a quiet machine, 173 s under load
     - no error, liveness proved
   * - ring of 2 words (one thread, before the decision cut)
     - 316,856
     - 26 s
     - start word overwritten by a word granted before the commit
   * - ring of 2 words, counts modulo 4 (one thread, before the decision cut)
     - 419,547
     - 19 s
     - a two-word distance between the members read as one behind

In the ring-of-2 counterexample the decision waited five ``rx_clk`` edges before its commit. In the first
version of the model a decision held over four words could therefore have wrapped the 4-word ring as well. No
run reached such a state.

Flow
----

Synthesis mapping
~~~~~~~~~~~~~~~~~

The first synthesis used ABC's delay script (``dch; map -B 0.9`` with sizing, at 9,645 ps). Commit 2dfec50 moved
to the area-flow script after this comparison on the same RTL and placement flow, with high-fanout trees above
128 loads and no slew margin (run placement-area-mapping, written into the specification at a768f4f):

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - cell area (mm2)
     - WNS after repair_design (ns)
     - violating endpoints
     - WNS after about 500 repair iterations (ns)
   * - delay script
     - 167,750
     - 3.22
     - -15.5
     - 8,209
     - -5.2
   * - area flow
     - 138,631
     - 3.13
     - -12.3
     - 6,526
     - -3.6

On the RTL of that time a delay target (``abc -D 9645``) left the area-flow mapping unchanged at 108,047 cells.
``muxcover -mux4`` with a map to sg13g2_mux4_1 gave 107,564 cells against 108,164 (0.6% fewer) and the same area
within 0.05%, and ABC already mapped 1,135 mux4 cells on its own.

Power grid
~~~~~~~~~~

The Metal5 core straps first failed in pdngen with PDN-0179 ("Unable to repair all channels"), after PDN-0178
warnings for every band of rails next to a strap and for the rows between the macros of a bank (commit 2dfec50,
run placement-area-mapping). Two causes were found and fixed. A strap over a rail, or 2 um wide and 0.67 um from
one, left that rail without its via stack, and pdngen tried to repair it on Metal5. The 40 um row pieces between
bank macros were not crossed by a TopMetal1 strap of each net. With 1 um straps midway between rails and the
short row pieces removed, pdngen inserted the grid without channel repair and check_power_grid found every shape
connected.

Until commit 325cc27 the grid stage wrote the feed points to a report as the sources of the static drop analysis
(``power_sources.toml``), and the specification described them as written for the sign-off configuration.
Since then each supply has ten block pins on the TopMetal2 ring.

Floorplan
~~~~~~~~~

The channel heights were shared 30% south, 40% middle and 30% north until commit 082f0f2, which set 25% and 55%
(run floorplan-channels). The rows in the gap between banks 1 and 2 are cut since commit 3b7455d.

Placement
~~~~~~~~~

- Before the fanout trees of commit 2dfec50, repair_design stalled on nets of thousands of pins (scan_en and the
  tie-low net with 26,000 pins each, the synchronised resets with up to 10,000) and split smaller nets into chains
  of sg13g2_buf_1 up to six deep, which alone cost 6 ns on the deskew select lines.
- The slew margin was 60% (1.0 ns) until commit 082f0f2, which set 40% (1.5 ns). At 60% repair_design put
  13,911 repeaters on long wires, 40% of the cell area in the middle channel's east end, and at 40% it put 7,861
  (run floorplan-channels).
- repair_timing over every violating endpoint brought the worst setup slack to -5.06 ns in about 600 iterations
  and held it there (at gfp_data[78] of dsk_read_output) for 300 more, with 3,011 endpoints still violating, and
  had not ended after 20 minutes (run placement-area-mapping). The stage then worked on the worst endpoint only,
  and since commit c6d4170 it works on every violating endpoint again.

The specification at a768f4f gave this placed timing, from run placement-area-mapping (func mode,
slow_1p08V_125C, placement parasitics, ideal clocks, 5% OCV and 289 ps of setup uncertainty, after
repair_design):

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ns)
     - setup TNS (ns)
     - violating endpoints
     - hold WNS (ns)
   * - rx_clk
     - -6.32
     - -1,843
     - 1,161
     - -0.71
   * - sys_clk
     - -10.85
     - -15,011
     - 2,938
     - 0.07
   * - pclk
     - 6.09
     - 0
     - 0
     - 0.29

It put the miss of the -0.48 ns target down to the RTL of that time:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - module
     - cause
   * - u_dsk_read.u_output.select_group[0]
     - u_dsk_read.u_output.gfp_data[30]
     - dsk_read_output
     - group select, SQ-to-member lookup and the byte-lane mux in one cycle, 27 cells across the east zone
   * - u_dsk_align.g_table[*].group_entry
     - u_dsk_read.u_output.gfp_data[*]
     - dsk_align, dsk_read_output
     - the crossing into the same mux, -7.5 ns against its 9.645 ns bound
   * - u_dsk_write.pending_q[45]
     - u_dsk_write.g_port[0].guard_q
     - dsk_write
     - oldest-pending grant over the port's members, about 25 cells with long wires
   * - u_dsk_write.watch_member_q[1]
     - u_dsk_write.reference_q[*]
     - dsk_write
     - member select into the reference register, -5.4 ns
   * - u_dsk_write.jumped_q[*]
     - (worst rx_clk endpoint during repair)
     - dsk_write
     - OR of jumped flags over the members of a slot

Hold at the slow corner was -0.71 ns on rx_clk, at the SRAM data inputs written by dsk_write. The pipelining of
a768f4f and the register fixes that followed took these paths off the critical list (runs placement-pipelined
and placement-register-fixes).

Stage times at a768f4f, on the RTL of that time with 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synth
     - 429
     - 108,828 cells, 26,241 scan flops
   * - floorplan
     - 15
     - 9.79 mm2 core, 648 short row pieces removed
   * - pdn
     - 43
     - grid with Metal5 core straps, every shape connected
   * - gpl
     - 152
     - all checks pass
   * - place
     - about 840 to the end of repair_design
     - 5,349 shared tie cells, 17,002 tree buffers, 11,001 repair buffers

Synthesis, floorplan, power grid and global placement then took about 11 minutes together.

Routing
~~~~~~~

The specification (fb7a3cb and e4f90d1) gave global-route layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5, five extra global-routing iterations with any remaining overflow left to detailed
routing, timing repair on global-route parasitics and ``sg13g2_antennanp`` diodes before decap. The settings
changed after it:

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 3657b72
     - timing repair on global routes skipped for the first full pass
   * - 2fb7f7e
     - diode repair on global routes made a setting, off
   * - 809fade
     - 0.05 on every layer, which cut the overflow of the frozen placement from 39,831 to 21,079
   * - 6769f32
     - detailed routing runs only the router's first pass
   * - 90234db
     - 30 extra global-routing iterations, which left no overflow on the placement of run floorplan-channels

With the first set, the first full pass overflowed by 354,257 after the clock tree (run first-full-pass).

Scan
~~~~

The specification (fb7a3cb) expected chains near 1,200 flops each at full size, as planned before the RTL. At run fourth-full-pass the 29,196 flops make 11 rx_clk chains of 1,969 or 1,970, 4 sys_clk
chains of 1,857 or 1,858 and one pclk chain of 104.

Back-end figures on the development placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Written into the specification at e4f90d1, measured on the development placement (13,126 scan flops, about
62,000 cells before the back end) and not on the full design, at 4 threads:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - scan
     - 195 s, 0.62 GB, 16 chains of 861 to 874 flops (one pclk chain of 87, the minimum share)
   * - spares
     - 165 clusters at a 171 um pitch, 1.08% of the cell area
   * - cts, with repair
     - 671 s, 1.1 GB
   * - loopback trunk
     - mid-die 4.356 ns and east 4.359 ns against a mean rx_clk latency of about 4.50 ns
   * - skew at slow corner (registers)
     - rx_clk 1.160 ns, sys_clk 0.734 ns, pclk 0.124 ns
   * - macro B ports
     - clock 0.13 to 0.45 ns ahead of the registers at their data pins
   * - hold after repair
     - +0.029 ns slow, -0.018 ns fast
   * - global routing
     - total overflow 22,239 after five extra iterations (Metal4 11,494)

Detailed routing, antenna counts after it and density on a routed GDS were not reached then. On an unrouted
GDS without decap or fill cells the kit's density deck read Activ 24.5%, GatPoly 10.5% and Metal1 28.0%, all
below their minimums, and Metal2 to TopMetal2 above theirs.

Framer
------

From fb7a3cb the framer section closed with a table of numbers for verification. Its timing rows repeated the
text, and it gave the framer 4,201 flops, the framer units with the 194 loopback flops, of which ``frm_b2`` held
3,243.

Deskew protocol models
----------------------

Results
~~~~~~~

These runs were in the specification's results table from fb7a3cb. The flush of 8 cycles is the case behind the
rule that the writer stays in FLUSH for 15. The seeded faults were made in copies of the models, and none is kept.

.. list-table::
   :header-rows: 1

   * - run
     - clocks
     - states
     - time
     - result
   * - handshake, writer flush 8 cycles
     - up to 2 edges in a row
     - 73,006
     - 1 s
     - ``rd_idle`` fell while the writer acquired
   * - handshake, seeded fault (flush 1 cycle, no wait for ``rd_idle``)
     - edges alternate
     - 3,227
     - 0 s
     - start word replaced while the reader ran, 22 steps
   * - pipeline, seeded fault (sweep keeps the member furthest ahead)
     - edges alternate
     - 116,995
     - 2 s
     - reader finished a word one member never wrote, 54 steps
   * - pipeline, seeded fault (fixed priority for slot 0 instead of oldest-first)
     - edges alternate
     - 1,276,643
     - 162 s
     - no error

In the sweep fault's counterexample member 0 had written words 0 and 1 and member 1 words 0 to 2. The limit
reached 3, and the reader finished word 2 from member 0's cell, which was never written. The model reported
"reader finished a word that is stale, partial, overwritten or out of order".

No counterexample was found against the rules as the RTL states them. The directed testbench cases came from the
runs with shortened margins.

Floorplan and flow
------------------

Planned size
~~~~~~~~~~~~

The specification at b562a7a set the planned size and compared the per-unit counts of run fourth-full-pass with
the estimate made before the RTL (Size, above). The writer and the aligner shared one estimate, and the memory
test shared its own with the loopback registers, the reset synchronisers and the macro wrappers.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (cells)
     - cells
     - flops
   * - framer
     - 8,300
     - 12,710
     - 4,007
   * - pointer processor
     - 7,000
     - 9,164
     - 3,769
   * - path extractors
     - 5,500
     - 14,223
     - 4,456
   * - deskew writer and aligner
     - 7,500
     - 30,588
     - 8,100
   * - reader
     - 9,000
     - 46,719
     - 7,072
   * - APB
     - 4,000
     - 3,944
     - 825
   * - memory test and others
     - 1,500
     - 2,284
     - 999
   * - total
     - 42,800
     - 119,632
     - 29,228

The deskew units held 77,307 cells against the 16,500 estimated, which was 60,807 of the 76,832 cells by which
the block exceeded the estimate. The specification gave these causes:

- Framer. B2 alone took 8,377 cells and 3,243 flops against 2,800 cells. Its sums are kept twice (3,072 flops
  with the snapshot bank) and its differing bits are counted in three register stages. The other framer units
  took 4,333 cells against 5,500.
- Pointer processor. 3,769 flops against 2,800. The two-cycle decision for the 9.645 ns clock accounted for
  about 750 of them, in the comparison registers (564), the record registers (120) and their control.
- Path extractors. The ring of 45 bits per path and the gated status bank of 10 bits per path made 3,520 flops
  in the four instances. Each of the twelve lanes selects its path's pointer, justification and validity from 16
  and has its own J1 compare, counters, BIP-8 and MFI check. The stop and resume at a new pointer in force came
  after the estimate (design review, OWN-3).
- Deskew writer and aligner. 8,100 flops against 5,000, from the per-member word and byte banks, sequence
  comparators, sixteen feeds, twelve lane position adders and nine A-port multiplexers in the writer, and the
  member table, sweep register, acquisition pass and the state of eight groups in the aligner.
- Reader. The transposition indexed by member (2,048 flops, design review, DR-2), the two networks and the
  member placement made about half of the unit. The pipelining for the 9.645 ns clock added the placement
  registers (768 flops), the table copy with its second sample (512), the ring words (192) and three candidate
  addresses per B port, for 7,072 flops against the 3,300 budgeted.
- APB. Within the estimate.
- Memory test. Each BIST clock shares its functional clock net (design review, DR-5), which gave three engines
  on two clocks with a handshake and 640 bits of capture registers.
- Others. The loopback registers (194 flops), the reset synchronisers and the nine deskew macro wrappers.

At run fourth-full-pass the sign-off size check counted 119,480 cells without buffers and tie cells.

Outline
~~~~~~~

Until the outline was frozen (specification at cda9d73), the floorplan script derived the core from each linked
netlist. The core of run fourth-full-pass has been a setting since.

Placed timing
~~~~~~~~~~~~~

From a768f4f the specification also allowed falling-edge launch in the RTL in place of hold repair at the SRAM
inputs written by ``dsk_write``.
