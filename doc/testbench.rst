Testbench
=========

The testbench ``rxfp_tb`` drives rxfp from a line source model and checks every port on every cycle. It is
written from the interface note and the plan, and it never looks inside the design.

The line source (``oc192_source``) builds real OC-192 frames of 64 STS-3c paths: A1/A2 and J0, the frame-synchronous
scrambler, B1, 192 B2 bytes, H1/H2 with NDF, justification, invalid pointers, AIS and concatenation indications,
and per path a VC-4 with B3, C2 and H4 (MFI1, MFI2 and SQ). Every C-4 byte is a hash of its group, its SQ and its
absolute position ``2340 * MFI + i``, so the east checker computes the expected stream without storing it. Member
delays are set by each path's pointer and MFI phase. The line word is shifted by the run's bit offset before it
reaches ``rx_data``.

Checks in every run
-------------------

- Loopback: once ``lb_frame`` first marks row 0 word 0, every ``lb_data`` word equals the descrambled line word
  whose first bit ``rx_data`` carried six cycles earlier, and ``lb_frame`` is high exactly on row 0 word 0.
  ``lb_data`` and ``lb_frame`` are 0 while ``rx_rst_n`` is low.
- East: each group locks on its first word, and then every byte of every word must be the next byte of the group's
  stream (row by row, members in SQ order). A restart is accepted only in windows where a loss of alignment is
  expected, and only at a later position, so a stale or repeated byte always fails. ``gfp_data`` and ``gfp_group``
  hold while ``gfp_valid`` is high and ``gfp_ready`` low, and ``gfp_valid`` is 0 in sys reset.
- Every APB access completes within 1,000 pclk cycles, and ``pslverr`` appears only where a run allows it.
- A watchdog ends the run after 40 frames (5 ms).

Errors found on every clock cycle (east words, loopback words, handshake) print the first 20 and are all counted.
The last lines give the number of loopback words checked, the east words with a wrong byte, and the errors.

Clocks are rx_clk at ``+period_ns``, sys_clk within 0.5% of it (equal in ``workload``) with a random phase, and
pclk at 20 ns. ``+seed`` sets the clock offset, pointers, SQ order and bit offset.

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
     - ``mbist_en`` high after reset
     - ``mbist_done`` within 50,000 sys_clk cycles, ``mbist_fail`` low, both low before
   * - ``+test=framing``
     - offset 0, three errored framing patterns, then offsets 40 and 95 with LOF_FRAMES 24 and 1
     - no OOF after three errored patterns, OOF without LOF at 24, OOF and LOF at 1, LOF cleared, ALARM W1C,
       ``irq`` from IRQ_ENABLE, loopback at each offset
   * - ``+test=pointers``
     - increment and decrement on members 1, 2 and on paths 33, 34, NDF on 35, AIS on 37, invalid pointers on 36
       (an offset above 782 that inverts at most two I and two D bits), concatenation errors on 38, then recovery
     - INC, DEC and NDF counts exact, pointers in PATH_STATUS, AIS after 3 frames, LOP after 8, valid again
       after 3, group 0 without loss and byte-exact through the justifications
   * - ``+test=errors``
     - B1, B2 and B3 bytes corrupted by known masks, one line bit error in the overhead, one MFI1 error
     - B1 +4, B2 +12, B3 +3, MFI +1 exactly, ALARM bits and ``irq``, W1C
   * - ``+test=dr1 +pointer=557``, ``+pointer=331``
     - 64 members, all pointers 557 with path 56 at 606, or all 331
     - byte-exact payload, throughput, no loss of alignment
   * - ``+test=dr2 +groups=aug``, ``+groups=split``
     - eight VC-4-8v in AUG order, or a VC-4-7v on paths 0, 9, ..., 54 beside a 57-member group
     - throughput of every group, no loss of alignment
   * - ``+test=dr3``
     - 64 tied members, increment on member 62, NDF on member 10, member 63 removed by APB, ``rx_rst_n`` alone
     - no loss after the increment, loss counted and a later restart after the NDF and the removal, byte-exact
       restart after ``rx_rst_n``
   * - ``+test=dr6``
     - path 37 at the maximum delay behind pointer 700 (one MFI and a pointer offset), a stall of the allowance,
       then increment on 37 and decrement on 0, then NDF back to the maximum
     - no loss through the stall, loss reported beyond the maximum, restart and throughput at the maximum again
   * - ``+test=resets``
     - three groups (12, 20, 8 members) under random ``gfp_ready`` (70%), register accesses of every type,
       each reset alone for 80 ns, all three together from a random state, a reset in each cycle of a transfer
       to each bank
     - register access rules, every group restarts after ``sys_rst_n`` with no repeated byte, traffic untouched
       by ``presetn``, first-cycle accesses, ``pslverr`` only with read data 0, no hang

Source timing
-------------

The source starts 40 words before frame 0, so the first A1/A2 follows reset release. Every member's VC-4 with
MFI1 = 14 lies in pointer frame 4 (``SQ_FRAME``), one frame after pointers can first be valid, so SQ and MFI2
arrive without a 16-frame wait. When ``rx_rst_n`` is pulsed in traffic, the source moves every MFI forward by the
same step so that MFI1 = 14 again follows pointer acquisition by one frame.

Placeholders
------------

The stall allowance (``STALL_ROWS`` = 64 rows, held as 354 sys_clk cycles) and the maximum differential delay
(``MAX_DELAY_NS`` = 29,000, taken as 543 VC-4 bytes) are each one localparam in ``tb/bench_pkg.sv`` and must be set
to the specified values. With 64 rows on top of 29 µs the ring of 576 rows is exceeded, so ``dr6`` cannot pass with
both placeholders as they stand.
