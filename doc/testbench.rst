Testbench
=========

The testbench ``rxfp_tb`` drives rxfp from a line source model and checks every port on every cycle. It is
written from the interface note and the plan, and it never looks inside the design.

The line source (``oc192_source``) builds real OC-192 frames of 64 STS-3c paths: A1/A2 and J0, the frame-synchronous
scrambler, B1, 192 B2 bytes over all but the regenerator section overhead (rows 0 to 2, words 0 to 47), H1/H2 with
NDF, justification, invalid pointers, AIS and concatenation indications,
and per path a VC-4 with B3, C2 and H4 (MFI1, MFI2 and SQ). Every C-4 byte is a hash of its group, its SQ and its
absolute position ``2340 * MFI + i``, so the east checker computes the expected stream without storing it. Member
delays are set by each path's pointer and MFI phase. The line word is shifted by the run's bit offset before it
reaches ``rx_data``.

A run can also flip single line bits at any row, word, lane and bit position (after the parity sums, as a fault
on the fibre would), set H1 and H2 of any one STS-1 to all ones while its payload runs on, and restart the line
at row 0 word 0 so that an A1/A2 boundary follows at once.

Checks in every run
-------------------

- Loopback: once ``lb_frame`` first marks row 0 word 0, every ``lb_data`` word equals the descrambled line word
  whose first bit ``rx_data`` carried six cycles earlier, and ``lb_frame`` is high exactly on row 0 word 0.
  ``lb_data`` and ``lb_frame`` are 0 while ``rx_rst_n`` is low.
- East: each group locks on its first word, and then every byte of every word must be the next byte of the group's
  stream (row by row, members in SQ order). A restart is accepted only in windows where a loss of alignment is
  expected, and only at a later position, so a stale or repeated byte always fails. ``gfp_data`` and ``gfp_group``
  hold while ``gfp_valid`` is high and ``gfp_ready`` low, and ``gfp_valid`` is 0 in sys reset.
- Fresh start: after a ``sys_rst_n`` or a ring overrun the group must restart from a new start word, so its first
  byte must lie beyond every byte that the line had carried for the group when the loss was caused.
- Every APB access completes within 1,000 pclk cycles, and ``pslverr`` appears only where a run allows it.
- A watchdog ends the run after 40 frames (5 ms).

A run ends at its first error, with the same last lines. ``+max_errors=N`` lets it run on to the Nth error and ``+max_errors=0`` to its end, where errors found on every clock cycle (east words, loopback words, handshake) print the first 20 and are all counted.
The last lines give the number of loopback words checked, the east words with a wrong byte, and the errors.

Clocks are rx_clk at ``+period_ns``, sys_clk within 0.5% of it (equal in ``workload``) with a random phase, and
pclk at 20 ns. ``+seed`` sets the clock offset, pointers, SQ order, bit offset and reset times.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - drives
     - checks
   * - ``+test=workload``
     - one group of 64 members, SQ order shuffled, pointers 100 to 160, ``gfp_ready`` high
     - bytes over two whole frames, printed as ``FIGURE members`` and ``FIGURE payload_bytes_per_kcycle``
       (11,556 at 64 members), FRAMER offset, PATH_STATUS of every member, no loss of alignment
   * - ``+test=mbist``
     - ``mbist_en`` high after reset, then low during the A side and high again, with ``rx_rst_n`` during the
       B side of that run
     - ``mbist_done`` within 50,000 sys_clk cycles and never within 20,000 of the start or of the reset,
       ``mbist_fail`` low, both low before and within 5 cycles of ``mbist_en`` falling, ``gfp_valid`` low
   * - ``+test=framing``
     - offset 0, three errored framing patterns, then offsets 40 and 95 with LOF_FRAMES 24 and 1, then all 96
       offsets in random order, each hunted afresh after ``rx_rst_n`` with the line restarted at row 0 word 0
     - no OOF after three errored patterns, OOF without LOF at 24, OOF and LOF at 1, LOF cleared, ALARM W1C,
       ``irq`` from IRQ_ENABLE, PATH_STATUS of all 64 paths valid with their pointers before each of the two
       offset moves and in LOP in the frame after it, loopback at each offset, FRAMER offset at every offset as
       soon as it is found, and the last offset in frame with its loopback
   * - ``+test=pointers``
     - a group of paths 4 to 19 and 48 to 63; after reset an NDF on path 21 to a new pointer in the first window
       (frame 1, fresh) and on path 42 to its own pointer in the second; an increment and a decrement on a
       member of each lane group (48, 5, 62, 19 and 4, 9, 54, 63) and on paths 33, 34, NDF on 35, AIS on the
       whole of path 37, on the pointer of head 24 alone, on the first concatenation STS-1 of path 45 and on the
       second of paths 2 and 43, invalid pointers on 36 (an offset above 782 that inverts at most two I and two
       D bits), concatenation errors on 38, then recovery, where path 36 sends an NDF to a new pointer and then
       that pointer with a normal NDF
     - after reset, paths 21 and 42 in LOP with pointer 0 in frame 3 while path 20 is valid, path 21 valid in
       frame 4 and path 42 in frame 5, NDF_COUNT 0 throughout; INC, DEC and NDF counts exact, PATH_STATUS of all
       64 paths while AIS is due and after recovery (AIS after 3 frames, the others valid with their pointers),
       LOP after 8, valid again after 3, path 36 in LOP after its NDF (not counted) and after two equal new
       pointers and valid on the third, group 0 without loss and byte-exact through the justifications
   * - ``+test=errors``
     - single B3 errors, one path at a time in pointer order and at least 12 steps apart, then a clean frame,
       then B1, B2 and B3 bytes corrupted by known masks, one MFI1 error and one line bit, then eight single
       line bits, one in each bit position of a byte and each in another lane, in row 0 words 0 and 40, row 1
       word 0, row 2 words 47 and 700, row 4 word 30, row 7 word 333 and row 8 word 1439
     - the B3 alarm of each single error, read and cleared before the next, and one count each, then no count
       moves and no alarm in the clean frame, then B1 +12, B2 +16 (row 2 word 700 counts, row 2 word 47 does
       not), B3 +6 and MFI +1 exactly, ALARM bits and ``irq``, W1C
   * - ``+test=dr1 +pointer=557``, ``+pointer=331``
     - 64 members, all pointers 557 with path 56 at 606, or all 331; at 331 the group is then emptied, paths 0 to
       61 are dealt in turn to groups 1 to 3 of 18, 14 and 30 members with new SQs, and the far end restarts its
       multiframes at MFI1 = 13 so that the new SQs arrive within two VC-4s
     - byte-exact payload, throughput, no loss of alignment; at 331 also two frames of throughput of the three
       in-phase groups and no loss
   * - ``+test=dr2 +groups=aug``, ``+groups=split``
     - eight VC-4-8v in AUG order, or paths 0, 9, ..., 63 (member 63 included) beside a 56-member group;
       ``sys_rst_n`` at a random time and again soon after the restarts, while no ring has been written a lap past
       its start. ``split`` then removes member 63, moves path 0 to pointer 299 and path 54 to 181 steps behind it,
       and drops ``gfp_ready`` for ``STALL_CYCLES`` 12 times, ``STALL_GAP_CYCLES`` apart. It then empties both
       groups and forms one group per B port: groups 0 to 6 take the seven members of ports 0 to 6 and group 7
       the 15 members of ports 7 and 8 with member 63, paths 1 to 7 move to pointer 299 and paths 55 to 60 and 62
       to 181 steps behind, new SQs arrive as in ``dr1``, and ``gfp_ready`` falls for ``STALL_CYCLES`` 6 times,
       ``PORT_GROUP_GAP_CYCLES`` apart
     - each reset costs every group exactly one loss and a fresh restart, then throughput of every group and no
       further loss; ``split`` then one restart with seven members and no loss through the stalls, then a start
       of all eight groups (a fresh one for groups 0 and 1) and no loss through the stalls
   * - ``+test=dr3``
     - 64 tied members, increment on member 62, NDF on member 10, member 63 removed by APB, ``rx_rst_n`` alone
     - no loss after the increment, loss counted and a later restart after the NDF and the removal, byte-exact
       restart after ``rx_rst_n``
   * - ``+test=dr6``
     - group 6 with path 37 at the maximum delay behind front member 6 (slot 0 of write port 6) at pointer 700,
       the other members 24 to 80 steps behind the front; stalls of 66, 94 and 194 cycles, a stall of 400
       cycles, then increment on 37 and decrement on 6, a new pointer on 37 to 552 bytes, and back to the
       maximum
     - no loss through the first three stalls, a loss and a fresh restart with no stale word after the fourth, loss
       reported 6 bytes beyond the maximum, never aligned at 552 bytes for a frame, restart and throughput at
       the maximum again
   * - ``+test=resets``
     - three groups (12, 20, 8 members) under random ``gfp_ready`` (70%), register accesses of every type,
       each reset alone for 80 ns, then ``presetn`` alone for 100 ns after a single B1 error and after a single
       B2 error, each delivered to ALARM and cleared, for about 400 ns while a single B1 and then a single B2
       error reach the line-side bank, and for about 100 ns up to the cycle in which a single B1 and then a
       single B2 error leave the source, so that the event reaches the bank while the pclk side settles, all
       three resets together from a random state, a reset in each cycle of a transfer to each bank
     - register access rules, every group loses alignment exactly once and restarts fresh after ``sys_rst_n``,
       traffic untouched by ``presetn``, ALARM 0 and ``irq`` low after ``presetn`` when the event was cleared
       before it, the B1 or B2 alarm set after the release when the error came during it or while the pclk side
       settled, and in the second case not set again once cleared and counted once, first-cycle accesses,
       ``pslverr`` only with read data 0, no hang

For measurements ``dr6`` also takes ``+group``, ``+stall``, ``+ahead`` and ``+overrun``, which set its group and
the lengths of its second, third and fourth stall (0 leaves a stall out).

Source timing
-------------

The source starts 40 words before frame 0, so the first A1/A2 follows reset release. Every member's VC-4 with
MFI1 = 14 lies in pointer frame 4 (``SQ_FRAME``), one frame after pointers can first be valid, so SQ and MFI2
arrive without a 16-frame wait. When ``rx_rst_n`` is pulsed in traffic, the source moves every MFI forward by the
same step so that MFI1 = 14 again follows pointer acquisition by one frame. The offset sweep of ``framing`` restarts
the line 96 times within one frame, so parity and multiframe are not kept across it. That run has no members and
does not check parity.

Delay and stall constants
-------------------------

The constants below are localparams in ``tb/bench_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - source
   * - ``MAX_DELAY_NS``
     - 29,000, taken as 543 VC-4 bytes (181 pointer steps)
     - accepted maximum differential delay
   * - ``STALL_CYCLES``
     - 66
     - stall allowance at the maximum delay
   * - ``STALL_GAP_CYCLES``
     - 1,800
     - ``gfp_ready`` high between the one-port stalls of ``dr2 +groups=split``, the time that the interface gives
       for paths 0, 9, ..., 54 beside the other members
   * - ``PORT_GROUP_GAP_CYCLES``
     - 3,000
     - ``gfp_ready`` high between the stalls of the phase of ``dr2 +groups=split`` with one group per B port,
       the time that the interface gives for that grouping
   * - ``RING_STALL_CYCLES``
     - 94
     - ring margin at 544 bytes, 3,107 less 3,013 cycles (design specification, Ring margin)
   * - ``READ_AHEAD_STALL_CYCLES``
     - 194
     - absorbed in ``dr6`` only because the two blocks that each member fetches ahead during a stall count as
       read; there 200 cycles pass and 201 overrun
   * - ``OVERRUN_CYCLES``
     - 400
     - 18 ring words, more than the 8 words a ring holds beyond the maximum delay

The 552-byte case of ``dr6`` lies beyond the 551 bytes from which every sweep that knows the spread reads it
above 136 words, so the group is refused however the byte phases fall. Between 541 and 551 bytes the result
depends on the phases, and the bench does not test that band for acquisition.

What the bench cannot reach
---------------------------

Mutants of the sign-off draw that no port-level run can catch, with the reason:

- A drain of the BIST sequencer cut short (the last reads not compared). Every macro model passes March C-, and
  the bench may not reach into the design, so no read can miscompare. A fault needs a macro model with a fault
  input that the bench drives through a package. The pointer engine compares macro ``k`` in pass ``k``, so such a
  fault must sit in pointer macro 3, for example a coupling fault that sets a bit of word 63 when word 0 is
  written from 1 to 0, which only the last read of March C- finds.
- ``BIST_EN`` of the pointer macros dropped in the first drain cycle of an aborted march instead of the fourth.
  The pointer group counts every cycle with ``ptr_bist_en`` high as lost, so the lost cycles end three cycles
  sooner. That changes a result only with the line in frame and the last lost cycle within three cycles of row 3
  word 15, where it decides whether the window is complete. BIST is run with no line traffic, and the latency of
  an abort through the synchronisers is not specified to the cycle.
- Bit 86 of the keystream left out of the keystream parity behind B1. The exclusive OR of any keystream bit
  over the 12,912 scrambled words of a frame is fixed by the frame structure, and for bit 86 it is 0. B1 is
  reported only for a frame that was in frame from its first word to its last, so B1 is unchanged in every
  frame. Leaving out the frame's first word or a bit of the count shows (``errors``).
- The reset of the reader's member 63 grant flag left out. No B port grants during reset, so the flag is 0
  after the first ``sys_clk`` edge, and ``sync_reset`` holds the reader for two more edges after the pin rises.
  Only a reset with no clock edge in it could leave the flag set, and resets are held for 80 ns with the clocks
  running.
- A read count of the reader that lags by one word while blocks are fetched ahead, in a group other than 6. It
  tightens the overwrite bound by one word, which only a stall within a word of the overrun shows, and ``dr6``
  makes that stall in group 6 alone.
- The due flag of member 23 taken as 1 where the reader decides whether a member has a second byte in the word.
  That decision applies only to groups of 6 to 11 members, and there every member's next byte lies within the
  current word (its distance starts at its SQ and stays below the group size), so the flag is always 1.
- The spread of the visited group taken as known in every sweep. It changes a decision only when no sweep of a
  visit knows the spread. The bound starts at the lowest member of the pass and rises three words a sweep, so it
  knows the spread after a few sweeps unless the group's lowest member jumps far ahead after the pass. A jump
  comes with the first byte after a path outage, a few cycles after ``spe_path_ok`` rises, so the pass would have
  to sample that member in those few cycles, which no run can place.
- The jump flag of member 54 cleared by its next byte in sequence. In legal traffic every jump follows a reset
  or a path outage of thousands of cycles, which the sweeps report as a loss in any case. The flag then decides
  only whether a member that resumes between its clear and its pass sample is accepted in that visit or in the
  next, 256 cycles later. Both give a fresh start word beyond every word the member wrote early, and the visit
  phase is not visible at the ports.
