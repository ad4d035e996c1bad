Design review
=============

The plan was reviewed before design work by readers who had no part in it and saw only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan
added three cases (R2-1 to R2-3). Faults that the project's own runs found are listed last (OWN-n). The table keeps each
failing case, its severity, what was done about it, and the testbench run or flow run that covers it. Run names are
the testbench's ``+test=`` names.

.. list-table::
   :header-rows: 1
   :widths: 7 32 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - A round-robin A-port arbiter starves a member: on macro 2 (members 2, 11, 20, 29, 38, 47, 56), with all
       pointers at 557 and path 56 at 606, seven words complete in slots 10 to 14 and member 56 is granted seventh,
       after its next byte has overwritten its word register.
     - serious
     - Each A port grants the oldest pending word among its members, and each member has one spill byte. The
       specification proves that every word is written within eight cycles over bursts of consecutive slots.
       An assertion in the writer fires if a pending word register is overwritten.
     - ``dr1 +pointer=557`` and ``dr1 +pointer=331`` (payload east compared byte for byte)
   * - DR-2
     - A reader that serves one group at a time falls to 8 bytes a cycle with eight VC-4-8v groups in AUG order,
       and a VC-4-7v on paths 0, 9, ..., 54 sits wholly in macro 0.
     - serious
     - Each B port serves the oldest pending half-word of any group among its members, so a port is at most 72%
       busy for any grouping. The transposition block is indexed by member.
     - ``dr2 +groups=aug`` (eight VC-4-8v in AUG order) and ``dr2 +groups=split`` (VC-4-7v on paths 0, 9, ..., 54
       beside a 57-member group); throughput of every group checked
   * - DR-3
     - A read limit taken from one reference member reads a lagging member's word before it is written, and a
       limit counted in rows or allowed to jump corrupts the Gray crossing.
     - serious
     - The safe limit is the minimum written-word position over the group, taken by a sweep, so it can lag but
       never lead. A counter that steps at most one word per rx_clk cycle and never back crosses Gray-coded.
       Backward steps, member changes and rx_rst_n raise loss of alignment.
     - ``dr3`` (justification on the lag member, NDF on one member, member removed, rx_rst_n mid-traffic)
   * - DR-4
     - At lock offset 40 the earliest bits of a loopback word pass seven registers against the six allowed.
     - serious
     - The descrambler XOR is folded into the second rotator stage, which gives six registers for the earliest bit
       at every offset.
     - every run checks the loopback latency on every word; ``framing`` runs offsets 0, 40 and 95
   * - DR-5
     - With every BIST clock on sys_clk, the 1P and A-port read paths are untimed in bist mode and 544 macro outputs
       reach sys_clk flops unsynchronised.
     - serious
     - Each port's BIST_CLK shares the net of its CLK. An rx_clk BIST engine serves the 1P macros and the A ports
       and a sys_clk engine the B ports, with a synchronised handshake between them.
     - ``mbist`` run (20,526 sys_clk cycles); sign-off slack and crossings in the bist mode are open until the
       first full pass
   * - DR-6
     - With the ring used to 30 µs, a 45-cycle ``gfp_ready`` stall lets the lead member overwrite unread rows.
     - serious
     - The specification derives the accepted maximum differential delay (always kept up to 541 C-4 bytes, 28.9
       µs; never from 551 bytes) and the ``gfp_ready`` stall allowance (66 sys_clk cycles) from the ring's
       overheads. The maximum is enforced at acquisition and while aligned. The ring stays at 144 words for every member count (see R2-2).
     - ``dr6`` (136 words with a 66-cycle stall, no loss; six bytes beyond, loss counted and recovered)
   * - DR-7
     - The reader as planned needs 3,236 flops and about 4,000 mux4 cells in a 250 µm zone.
     - serious
     - Budget 3,300 flops and 9,000 cells for the reader and about 500 µm for the east zone.
     - cell count per unit at the first synthesis; placed density of the east zone
   * - DR-8
     - Halving ``MEMBERS`` saves at most 7,000 cells, so the nearest-31,000 rule always picks 32 and the throughput
       figure halves.
     - serious
     - The throughput goal is locked per member. ``MEMBERS`` stays at 64 because of R2-2 and R2-3.
     - sign-off goals ``bench_members`` and ``payload_bytes_per_kcycle_per_member`` on ``workload``
   * - DR-9
     - 17,800 scan flops take 1.13 mm² and leave too little of a 7.0 mm² outline for the logic; hold pins were
       undercounted.
     - minor
     - The outline comes from the first synthesis at 54% utilization. Hold repair on the 3,900 macro input pins is
       budgeted.
     - floorplan run record; hold repair count at the first routed run
   * - DR-10
     - A 350 µm spare-cell grid leaves points 350 µm from any cluster.
     - minor
     - Spare clusters on a grid of at most 240 µm, in the channels, placed by query.
     - the spare-distance script on the placed and final design (first full pass)
   * - R2-1
     - After ``sys_rst_n`` alone the reader restarts at read position 0 while the limit stands at 100, and sends
       stale words east. After an NDF that keeps MFI and SQ, alignment can return within one rx_clk cycle, before
       the reader has seen the loss.
     - serious
     - The reader's idle flag rising while a group is aligned is a cause of loss. Each loss is held until the reader
       reports idle (blocks and tail flushed); only then does the writer pass a fresh start word and raise
       alignment again.
     - ``resets +seed=3`` (sys_rst_n alone with three groups aligned); ``dr3`` (NDF on one member); the Murphi
       handshake model (``make model``)
   * - R2-2
     - With fewer than 64 members and 9,216/``MEMBERS`` words a ring, the ring position from MFI1 breaks (288 words at
       32 members, 230 at 40).
     - serious
     - The ring stays at 144 words (576 bytes, the 16-frame MFI1 cycle) for every member count.
     - reference model test of ring continuity; ``workload``
   * - R2-3
     - With fewer than 64 member entries bound to paths 0 to MEMBERS - 1, a group on the higher paths is never
       received.
     - serious
     - ``MEMBERS`` stays at 64, so every path has its member entry. The size target is met by the planned-size
       correction in the run records instead.
     - ``dr2`` (groups on every path)
   * - OWN-1
     - B2 needs the sums of two frames at once: the next frame's sums restart in row 1 (G.707 numbering), after the
       regenerator section overhead, before the previous frame's B2 bytes arrive in row 5. The plan counted one
       bank of 1,536 bits.
     - minor
     - A clock-gated snapshot bank holds the finished sums from row 1 to row 5. The size estimate is corrected.
     - ``errors`` (exact B2 counts); first synthesis record
   * - OWN-2
     - The plan's size estimate (42,800 cells) is far below the synthesized block (167,750 at the first count), and
       only the deskew rows scale with ``MEMBERS``.
     - serious
     - The deskew units were restructured for area. The remaining miss is listed as open against the locked size.
     - run records; sign-off size check
   * - OWN-3
     - An NDF on one member of an aligned group: the SPE noticed the move only at the next J1, so for the rest of the
       frame it sent the path's bytes under stale counters and about 730 wrong words left east.
     - serious
     - The pointer group flags a change of the pointer in force (``ptr_just`` = 11), and the SPE stops the path at
       that frame's H3 and drops ``spe_path_ok``. The path keeps its MFI and SQ and is back after one matching H4.
     - ``dr3``; ``pointers``
   * - OWN-4
     - ``rx_rst_n`` alone cleared the member table and group size that the reader reads across, so in the first cycle
       after the reset the reader dropped every member and sent an all-zero word east.
     - serious
     - Those registers are not reset; the reader's view holds until it has seen the loss.
     - ``dr3``; ``resets +seed=3``
   * - OWN-5
     - A register behind a clock gate that is closed in reset never took its reset value when the reset was low
       from power-up and never fell (LOF_FRAMES read 0, so LOF was raised at once).
     - serious
     - Gated register banks open their gate while in reset.
     - ``framing``; ``resets +seed=3``
   * - OWN-6
     - With one member more than 136 words behind, a group was accepted up to 140 words and an aligned group whose
       spread grew was never dropped, so one word beyond the maximum could pass unnoticed.
     - serious
     - The 136-word rule holds at acquisition and while aligned (the sweep finds the maximum as well as the minimum).
     - ``dr6``
   * - OWN-7
     - A group lost during the acquisition visit to that same group (a ``sys_rst_n`` in mid-visit) was committed
       again at step 252 with the start word of the pass taken before the loss. Words completed while writes were
       blocked in FLUSH lay beyond it, so the reader sent two bytes of the previous lap.
     - serious
     - The commit also needs the group to have been in ACQUIRE since its visit began.
     - ``dr2 +groups=aug`` (second ``sys_rst_n`` soon after the restarts); ``resets +seed=3``
   * - OWN-8
     - A clean line whose B2 bytes follow G.707 (every byte outside the regenerator section overhead) raised B2
       errors in every frame: the sums covered rows 3 to 8 only, and the line source and the reference model summed
       the same window.
     - serious
     - The sums cover rows 0 to 2 from word 48 as well, in the RTL, the line source and the reference model.
     - ``errors`` (exact B2 count; no B2 error in clean frames)
   * - OWN-9
     - A head in LOP went to NORM and counted the NDF on a single NDF_enable with a valid pointer, where G.707
       Annex C leaves LOP only on three equal new pointers or three AIS indications.
     - serious
     - A head in LOP refuses an NDF.
     - ``pointers`` (path 36: LOP after the NDF and after two equal pointers, valid on the third; paths 21 and 42:
       an NDF in the first and in the second window after reset)
   * - OWN-10
     - ``presetn`` alone, after an event word had been delivered and cleared, set that event's ALARM bit again,
       because the line-side bank kept its event toggle through ``presetn``.
     - moderate
     - The pclk side acknowledges without setting ALARM during its settling window, and the bank sends nothing
       until it sees the pclk side ready, so events during ``presetn`` are reported after release.
     - ``resets`` (a cleared B1 and a cleared B2 alarm across ``presetn``; B1 and B2 errors during it and while
       the pclk side settles after it)
   * - OWN-11
     - Groups whose members meet at one B port (a VC-4-7v on paths 0, 9, ..., 54), and a 30-member group beside
       in-phase groups of 18 and 14, drained near their arrival rate, because each member held at most two blocks
       and the last block of a port's burst arrived about four cycles after its grant. Repeated 66-cycle stalls, or
       no stall at all for the 30-member group, ended in overwrite losses.
     - serious
     - A block counts at its grant, and a member that holds no block reads its next ring word whole into both
       buffers. Registers set in front of the macro pins keep the read path short (run read-captures).
     - ``dr2 +groups=split`` (stalls on a one-port group), ``dr1 +pointer=331`` (groups of 18, 14 and 30)
   * - OWN-12
     - Seven groups each on one B port beside a group of the other 15 members took one 66-cycle stall but lost
       alignment at a second, however long ``gfp_ready`` stayed high between them: round robin gave every group
       an equal share of the slots, less than the 15-member group needs to work off a stall.
     - serious
     - The group furthest behind its limit takes the next slot when eligible, and round robin shares the rest.
     - ``dr2 +groups=split`` (a phase with one group per B port and stalls 3,000 cycles apart)

Floorplan review
----------------

The macro rows of commit c35b8df, which replaced the plan's 3 x 3 deskew array, were reviewed once before
their full run by a reader who had no part in them and saw only the requirements, the plan and a description
of the change. The reader worked the SRAM read paths, macro input hold, the loopback path, both clock trees,
the crossings, the APB fanout, scan and memory-test hookup, the passages, IR drop and spare-cell reach through
the new floorplan, and reported the faults below. The read path, hold, loopback, tree, crossing, APB, scan and
gap cases showed no fault. IR drop was not judged, for want of a power map of the new placement.

.. list-table::
   :header-rows: 1
   :widths: 7 32 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - FP-1
     - Pointer macros 0 and 1 face a 150 um channel that macros 2 and 3 close. With a deskew macro 40 um east of
       each pair, about 340 nets of a pointer macro (203 functional and 139 BIST pins) must leave through two
       passages of 40 um, about 200 tracks, and a pin in the channel's middle is 1,046 um from the band by wire
       against 224 um in a straight line.
     - serious
     - The passage east of each pair is as wide as the row allows, up to the 150 um channel: 150 um in the north
       row and 77 um in the south row, which holds five deskew macros. The global route of run macro-rows, with
       the 40 um passages, overflowed by 99 over pointer macro 2 and nowhere else of note.
     - run macro-rows (before), run fifth-full-pass (after)
   * - FP-2
     - A cell in a pointer pair's inner channel is at least 214 um from the band, so with clusters only in the
       band it can lie 334 um from the nearest spare cluster against the 250 um allowed.
     - minor
     - No change needed. The cluster grid covers the core outside the macros and their halos at a pitch of
       146.3 um. On the tree database of run fifth-full-pass the project's spare check finds the farthest of
       166,216 cells 167.9 um from a cluster, at (762, 221) um beside the south pointer pair.
     - ``scripts/check_spares.py`` on the tree database of run fifth-full-pass
   * - FP-3
     - The pin windows that keep pins off the macro rows are computed in the floorplan script but are not among
       the settings, so the CI floorplan check does not hold them.
     - minor
     - The floorplan check has an item of its own, pin windows: every signal pin shape lies beside the macros
       that stand against its edge (within the macro spacing of the core edge), read from the database and not
       from the floorplan script. Its bad case puts pready on the north edge in front of deskew macro 0.
     - make flow-check-bad; run sixth-full-pass (419 pin shapes pass on its placement)
   * - FP-4
     - The coordinates given with the change disagree with the gaps it states by up to 1.4 um.
     - minor
     - The figures now come from the floorplan report of the run (reports/floorplan.txt).
     - run fifth-full-pass

Closure review of run fourth-full-pass
--------------------------------------

The repository, the run records and the layout picture of run fourth-full-pass were read for the causes of its
sign-off failures. Each item gives the failing case, the fix made at its cause and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 7 32 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F-1
     - The rtl check failed: 8,206 of 28,940 registers and 26 macro inputs differed between the RTL and the
       final netlist, 381 RTL registers had no partner.
     - serious
     - Synthesis merged equal flops after mapping, widened register arrays before mapping them back to flops and
       recoded state machines, so flops lost their RTL names and bits. Arrays are mapped after ``proc``, every flop
       gets ``keep`` and FSM recoding is off. The rtl check then proves all 29,386 registers and every macro input,
       and on the final netlist of a routed database it passes 6 of 6 items.
     - runs register-names and sixth-full-pass
   * - F-2
     - Routed setup was -18.93 ns against -0.60 ns at placement, with 3,580 nets over 1 mm and detours of three
       times the half-perimeter; nothing was repaired after placement.
     - serious
     - The global router removed its overflow by detours round the 3 x 3 deskew array, which only Metal5 crosses.
       The macro rows (F-3) took the global-route estimate of the placement from -14.82 ns to -0.64 ns and the
       global-route wirelength from 31.1 to 24.4 m. Global routes are repaired within 1 ns of closure, the 20
       worst paths on global routes are reported, and an ECO stage repairs on extracted parasitics. With Metal3
       keeping 70% of its tracks (run sixth-full-pass) global routing has no overflow and -0.06 ns after repair,
       and the route extracts to -1.71 ns (flow) and -2.55 ns (sign-off), against -3.92 ns on the fifth pass.
       The ECO's incremental route failed because the router does not take back its own wires in a new session
       (DRT-1010 at extended points, then 3.8 million violations over kept wires), so it now routes the whole
       block again from its guides; that route ended clean. Its extraction read -6.40 ns, from fanout buffers
       of the smallest size that it had sized on nets with no wire (EST-0027). With placement estimates read
       under the extraction (run sixth-pass-eco) the stage repaired the route from -2.26 ns to -0.43 ns on its
       estimate, routed clean again, and the finish stage's extraction reads -0.645 ns (TNS -9.19 ns), where
       sign-off read -1.402 ns. The gap was the interconnect corner: sign-off scales the extracted capacitance
       by 1.12 at the slow corner and 0.88 at the fast one, and the flow had read its nominal extraction and
       nominal wire models into both. Every estimate and extraction read now takes the corner's scale, and on
       the sixth pass's route the ECO then reads sign-off's hold figures exactly (-0.492 and -0.119 ns). With
       it the ECO ends at -1.152 ns (TNS -58.2 ns) in the flow's extraction (run corner-rc-eco), and at
       -0.892 ns (TNS -27.8 ns) on the facing pointer pairs (run pointer-channels-eco), equal to sign-off's.
       Global routing had read 0.00 ns after its repair there: on the 20 worst routed paths the global-route
       estimate was a median 0.69 of each net's extracted capacitance, and a fit of the design's own extraction
       gives Metal5 0.203 fF/um where the kit's wire model has 0.086. The wire models now take the design's
       layer capacitances, and global routes are repaired within 2 ns: the same placement then reads -1.40 ns
       before repair and -0.12 ns after, where the kit's figures read -0.93 and 0.00 ns (run layer-capacitance;
       its route has not run). The deskew reader's output and fetch paths still miss (open).
     - runs macro-rows, fifth-full-pass, sixth-full-pass, sixth-pass-eco, corner-rc-eco,
       pointer-channels-eco and layer-capacitance
   * - F-3
     - The deskew array spanned 2,075 um of the core width, and nets between the north strip and the channels
       went round it.
     - serious
     - Every macro against the north or south core edge, pins facing a central band free of macros; reviewed
       once (FP-1 to FP-4 above). The pointer pairs now face each other across their channel, reviewed once
       (PP-1 to PP-5 below): the shared write word leaves the detour, but the inner macros' other nets took
       it until placement set the cells that serve a pin edge in front of it; no pointer macro pin's net then
       reaches behind its macro (run pointer-cells, to global routes; its route is open).
     - runs macro-rows, pointer-channels and pointer-cells
   * - F-4
     - rx_clk insertion 5.50 ns mean and 1.85 ns skew, sys_clk 4.18 and 1.10 ns; 16,800 hold buffers; eight
       first buffers of small gated trees drove 16 loads.
     - serious
     - Clock gates move to their sinks before the tree, the tree is estimated and routed on Metal4 and Metal5,
       levels are balanced across gated branches, and small trees are split to the fanout limit. rx_clk came to
       4.08 ns and 1.14 ns, sys_clk to 3.24 and 0.77 ns, with 9,015 hold buffers and no fanout violation. A double
       rule on clock nets stalled global routing (GRT-0273) and was dropped. The loopback registers' own trees
       grouped them by eight in row order, which mixed registers up to 3 mm apart; they are now split by position
       into leaf groups of at most 150 um, and on the sixth pass's placement the rx_clk spread fell from 1.254 to
       0.976 ns (earliest register 3.404 to 3.683 ns). A tree of sg13g2_buf_8 in place of sg13g2_buf_16 saved
       0.85 points of utilization but added 0.35 ns of insertion and 1,950 hold buffers, and was not taken. On
       the facing pointer pairs, routed and repaired, every port skew passes at sign-off (rx_clk 0.126 ns, against
       0.645 ns before the position groups were routed) and clock slew is 305 ps at 46 pins against 792 ps at
       194. The 3 ns and 0.3 ns aimed at are not reached (tree stage: rx_clk 4.27 and 0.77 ns, sys_clk 3.50 and
       0.91 ns). The cause of the depth: the builder balances each clock to its latest gated subtree, and
       gates whose registers spread over the die (the B2 snapshot gate, 1,536 registers over 4,360 µm; the deskew
       B capture gate, 288 over 4,575 µm) got subtrees as wide as the die, so 13 to 20 of the 30 to 37 cells in
       front of most sinks were delay buffers; buffers every 200 µm along the trunks added single-load stages. In
       run pointer-cells that capture gate was no longer split in two by placement repair, and every sys_clk sink
       came out 0.9 ns later. Gates are now split by place (at most 64 registers within 600 µm a copy) and clock
       buffers stand 600 µm apart: on the placement of run layer-capacitance the tree stage gives rx_clk 3.23 ns
       and 1.25 ns, sys_clk 2.85 and 0.81 ns (4.93/1.20 and 4.84/0.90 before), with 4,716 hold buffers against
       13,404, and global routes repair to 0.00 ns setup (hold -0.26 ns). Skew is still over 0.3 ns (late APB rx
       bank registers in the north-east), and the tree has not been routed in detail (open).
     - runs fifth-full-pass (tree stage), sixth-pass-eco (tree stage on the sixth pass's placement),
       pointer-channels-eco, pointer-cells and clock-gate-copies (tree stage and global routes)
   * - F-5
     - Detailed routing ran only its first pass and left 336,973 violations; 1,824 antenna nets.
     - serious
     - Detailed routing is a stage of its own from the saved global-route database and runs its repair passes
       (up to 64); the antenna jumpers follow once the route has at most 1,000 violations. On the macro rows the
       router reached no violation in its fifth pass (51 minutes at 11 threads), with 1,088 antenna nets before
       the jumpers. On the sixth pass it left two Metal5 shorts at pointer macro 2 after 64 passes, and the
       jumpers mended none of 1,230 antenna nets; the ECO puts diodes on them while the fill sites are free,
       and its new route had no violation and 360 antenna nets. Sign-off's routing check, stopped before its
       verdict on the route database, listed 231 markers in its first tiles, mostly Metal2 spacing, where the
       router counted 2. The ECO now puts diodes, not jumpers, on what its new route leaves, and writes its
       database before the last extraction drops the router's patches; sign-off then counts 20 antenna nets
       (run sixth-pass-eco), and 34 with a ratio margin of 30 in its second round (run corner-rc-eco). On
       the facing pointer pairs the route stage reached no violation in four passes (run pointer-channels), and
       35 nets are left after the ECO (run pointer-channels-eco). Diodes now also go in on global routes at a
       margin of 30, where the first full pass's repeaters over the macros had stopped them: 1,302 violations
       there and none left (run pointer-cells, whose route has not ended; open).
     - runs fifth-full-pass, sixth-full-pass, sixth-pass-eco, corner-rc-eco, pointer-channels,
       pointer-channels-eco and pointer-cells
   * - F-6
     - LVS: a VDD-to-VSS short and 3,590 short groups; 49 wires against the macros' inner metal.
     - serious
     - Routing shorts, not a grid fault: 118 nets had global routes across the south pointer macros on Metal2 to
       Metal4, and 44 of the 62 nets that touch both supplies lie over them. The macro rows' passages remove the
       closed channel, the global-route stage stops when a guide crosses a macro, and the detailed router's repair
       passes clear the rest. The LEF already obstructs every touched shape, so no blockage was added. On the
       sixth pass's route LVS passes 10 of 11 items: the one short is the router's Metal5 short of net5250 with
       VSS at pointer macro 2. On the ECO's new route LVS passes every item.
     - runs fifth-full-pass, sixth-full-pass and sixth-pass-eco
   * - F-7
     - 64 TopMetal2 supply pin shapes off the 5 nm grid; density under 35% on Metal2, Metal4 and Metal5 and 32
       windows under 25%.
     - serious
     - Pin centres are snapped to the manufacturing grid. A fill stage after the GDS fills Metal2 to Metal5 in
       tiles. On the fourth pass's GDS it cleared every window and Metal3 to Metal5, and left Metal2 at 34.25% for
       want of free area. The three M1.b markers lie at Via1 pads inside logic cells, not at decap cells, and decap
       takes 93% of the filler sites. Sign-off's DRC (main deck and density) passes every item on the filled
       GDS of the sixth pass's route database, with decap in 93.8% of the empty sites, and again after its ECO.
     - runs sixth-full-pass (route database) and sixth-pass-eco
   * - F-8
     - IR drop 1.747% on VDD and 1.689% on VSS against 1.6%.
     - serious
     - The drop sat in the 2.2 um TopMetal1 straps over the west framer. 6 um TopMetal1 and TopMetal2 straps, with
       the rail via stacks capped at the narrow strap's cuts, give 0.951% and 0.857% in analyze_power_grid on the
       fourth pass's placement with sign-off's powers and feed points. Sign-off's ir check on the sixth pass's
       route database reads 0.83% on VDD and 0.79% on VSS, within the 1.4% aimed at, and the same after its ECO
       (186 mW).
     - runs sixth-full-pass (route database) and sixth-pass-eco
   * - F-9
     - Shift-mode hold -6.03 ns from scan_en, recovery -8.20 ns from rx_rst_n, output setup -5.07 ns at
       lb_data[58], 2,890 slew and 989 capacitance violations.
     - serious
     - Measured again on the sixth pass's route database: shift hold -1.45 ns from scan_en to SCE pins,
       recovery -2.64 ns and setup -2.98 ns from rx_rst_n, func setup -2.55 ns; 210 slew and 169 capacitance
       misses at the slow corner, the worst at the pointer macros' own pin limits (A_BIST_WEN 1.865 ns against
       0.595 ns, A_DOUT 222 fF against 64 fF). The scan_en misses (10,440 endpoints) were timed from pclk's and
       sys_clk's mean arrival at rx_clk flops, which the pin's own rx_clk delay rules out, so hold of scan_en is
       no longer timed between clocks in shift; sign-off then shows no scan_en miss. The reset misses come from
       the path past the synchroniser, which the functional constraints hide, so the flow never buffered it;
       the ECO frees test_mode so that repair sees it (run sixth-pass-eco). The macro pin slews come from
       chains of sg13g2_buf_1 hold buffers whose routed nets detour round pointer macro 2: a hold buffer south
       of the macro drives its A_DIN pin and a buffer in the channel north of it over 0.21 pF. repair_design
       after hold repair does not see it, because a new net is estimated straight across the macro. With the
       pointer pairs facing each other (run pointer-channels-eco) shift recovery is -0.138 ns from sys_rst_n
       (8 endpoints) and no scan_en or func output miss is left; the macro pins' misses moved to the inner
       macros' read data and address (126 capacitance and 17 slew pins), which the placement of PP-1 takes
       into the channels. After its route and ECO (run layer-capacitance-eco) 23 slew and 2 capacitance misses
       are left, none at a pointer macro, and shift recovery reads -0.255 ns from rx_rst_n (20 endpoints; open).
     - runs sixth-full-pass (route database), sixth-pass-eco, corner-rc-eco, pointer-channels,
       pointer-channels-eco, pointer-cells and layer-capacitance-eco
   * - F-10
     - ``make signoff`` must end within 6 hours on this machine.
     - minor
     - Stage times are in the run records. With no overflow, global routing took 6 minutes (25 on the fifth
       pass). Fill runs one process a layer (7 minutes against 28). The route stage took 83 minutes, the ECO
       with its new route 120 at 7 threads. A whole sign-off at 8 jobs beside the ECO ran out of memory; the
       checks run again at 5 jobs took 66 minutes to their last timing result. From the ECO on, ``make signoff``
       took 103 minutes for the ECO at 11 threads, 12 for finish, GDS and fill and 2 h 19 min for the sign-off
       command at 8 jobs, which reached 47.8 GB with 7.6 GB of swap. With the earlier stages a whole run comes
       to about 6 h 40 min, and 8 jobs do not fit without swap. In run corner-rc-eco the ECO took 96 minutes
       and the sign-off command without its function group 2 h 25 min at 6 jobs, and available memory still
       fell under 1 GB. The route stage no longer runs a jumper round, whose wires the ECO threw away; in run
       layer-capacitance-eco the route took 72 minutes and the ECO 142 at 11 threads (three setup rounds and two
       router runs over every wire), about 5 h 30 min from synthesis to the filled GDS, so a whole run with the
       sign-off comes to about 8 hours (open).
     - runs fifth-full-pass, sixth-full-pass, sixth-pass-eco, corner-rc-eco and layer-capacitance-eco

Pointer pair review
-------------------

The facing pointer pairs of commit 75f194d were reviewed once on the databases of run pointer-channels (to
global routing) by a reader who had no part in the change and saw the requirements, the plan, the RTL of the
pointer state and a description of the change. The reader timed the pointer macros' pins on global-route
parasitics at both corners, against the sixth pass's global-route database, and worked the read path, hold at
the macro inputs, the address and enables shared across the pairs, the memory-test hookup, the channel and
passage capacity, pin access, the macro supply straps, spare reach, decap and the floorplan check. Hold, the
north pair's read path, the clock to the macros, the channel and passage capacity, spares, decap and the
straps showed no fault. Memory-test timing and IR drop on VDDARRAY! were not judged, and the route, ECO and
sign-off of this floorplan had not run.

.. list-table::
   :header-rows: 1
   :widths: 7 32 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - PP-1
     - The placer left the drivers and loads of the inner macros' address, enable, memory-test and read-data
       pins in the band behind the macro (99 pins of macro 2 and 105 of macro 3), so those nets now go round it:
       macro 2's A_ADDR reads 1.38 to 1.98 ns of slew behind sg13g2_buf_1 hold buffers, and 119 A_DOUT pins
       exceed their capacitance limit, against 48 misses before.
     - serious
     - Before global placement the flow sets the cell on the far side of each pointer macro pin's net (the
       driver of an input, the loads of an output) in the pair's channel in front of the pin, if it reaches no
       other macro, and holds it there while the rest is placed; where it does (the address, enable and write
       strobe that one register gives a north and a south macro, the memory-test nets of all four, the read
       multiplexers over all four), a buffer in front of the pins takes the net into the channel. 324 cells and
       330 buffers; on global routes no pointer macro pin misses slew or capacitance (35 and 119 before). After
       route and ECO, sign-off's electrical check finds no pointer macro pin over a limit (126 capacitance and 17
       slew misses in run pointer-channels-eco), and the floorplan check's pin fronts item passes.
     - runs pointer-cells (global routes) and layer-capacitance-eco (route, ECO, sign-off subset)
   * - PP-2
     - The run record said that the picture showed the write word crossing the channel; the picture holds cells
       only, and 23 of the 54 live write bits of the south pair still go round macro 3.
     - minor
     - The record is corrected. The placement of PP-1 covers the cause: no write bit's net reaches behind a
       macro on run pointer-cells.
     - runs pointer-channels and pointer-cells
   * - PP-3
     - The read_odd registers lie 1.1 to 1.9 mm from pointer macros 1 and 3, and the setup slack from A_DOUT to
       them fell from 0.68 and 0.90 ns to 0.48 and 0.57 ns on global routes.
     - minor
     - Open. The read multiplexers take all four macros, so no one channel suits them; with PP-1 each A_DOUT
       bit that reaches one is buffered in front of its pin, and the long wire is the buffer's. The read path's
       slack has not been read on run pointer-cells.
     - run pointer-channels (global routes)
   * - PP-4
     - The plan named VDD! (39 um) as the pointer macros' shortest supply band, but VDDARRAY! is 18.9 um and
       gets one strap.
     - minor
     - The plan and the grid script are corrected. The band is connected in both orientations by one VDD strap
       with 64 to 68 vias.
     - run pointer-channels (floorplan database)
   * - PP-5
     - The floorplan check sees neither the old detour nor the new one: its channel item passes at 150 um for
       each pin edge, and nothing counts pins whose nets reach behind the macro (278 of 1,368 on this run).
     - minor
     - The floorplan check's ``pin fronts`` item counts the macro signal pins whose net reaches a placed cell
       behind the macro, within its width (clock pins and tie nets aside), and fails on any: 350 of 2,704 at
       global placement and 197 on global routes of run pointer-channels, 0 at placement and on global routes
       of run pointer-cells. It fails on a placement with one channel cell moved behind macro 2.
     - run pointer-cells; ``make flow-check-bad``
