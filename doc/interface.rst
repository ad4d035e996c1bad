rxfp interface
==============

rxfp sits between the SFI-4 gearbox (west) and the GFP decapsulator (east) of the line chip. It takes the
recovered OC-192 line as 96-bit words on rx_clk, gives the aligned and descrambled line back to the transmit
framer for line loopback, and sends the payload of up to eight virtually concatenated groups east on sys_clk.
An APB3 port on pclk holds the configuration, alarms and counters.

This note gives what is seen at the ports and in the registers. The function behind it is in the design
specification (doc/plan.rst).

Ports
-----

Every input is expected from a driver no weaker than ``sg13g2_buf_4`` and every output drives at most 10 fF.
Budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``rx_clk``
     - in
     - 1
     -
     - Recovered line clock, 9.645 ns (103.68 MHz). West edge.
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Line-side reset, active low. West edge.
   * - ``rx_data``
     - in
     - 96
     - rx_clk
     - Line word, bit 95 first on the line, arbitrary bit alignment. Input delay up to 3.9 ns.
   * - ``lb_data``
     - out
     - 96
     - rx_clk
     - Aligned, descrambled line word for line loopback. Output budget 4.3 ns. East edge.
   * - ``lb_frame``
     - out
     - 1
     - rx_clk
     - High with the loopback word that holds row 1, word 0 of a frame (the first A1 word), while in frame.
   * - ``sys_clk``
     - in
     - 1
     -
     - System clock from the local reference, 9.645 ns, asynchronous to rx_clk. East edge.
   * - ``sys_rst_n``
     - in
     - 1
     - async
     - System-side reset, active low. East edge.
   * - ``gfp_data``
     - out
     - 96
     - sys_clk
     - Payload word of one group, byte lane 0 (bits 95:88) first. Output budget 4.3 ns.
   * - ``gfp_group``
     - out
     - 3
     - sys_clk
     - Group of the word on ``gfp_data``.
   * - ``gfp_valid``
     - out
     - 1
     - sys_clk
     - ``gfp_data`` and ``gfp_group`` hold a word.
   * - ``gfp_ready``
     - in
     - 1
     - sys_clk
     - The decapsulator takes the word. Input budget 4.3 ns.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 20 ns, asynchronous to both others. North edge.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address. Budgets 10 ns for every APB port.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control.
   * - ``pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``prdata``
     - out
     - 32
     - pclk
     - Read data.
   * - ``pready``
     - out
     - 1
     - pclk
     - Ends the access. Accesses to the line-side and system-side banks take wait states.
   * - ``pslverr``
     - out
     - 1
     - pclk
     - The access reached a bank whose clock domain is in reset.
   * - ``irq``
     - out
     - 1
     - pclk
     - Level interrupt, high while any enabled alarm is set.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test. Bypasses the reset synchronisers and enables every clock gate. South edge.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 16
     - per chain
     - Scan chain inputs, one clock domain per chain.
   * - ``scan_out``
     - out
     - 16
     - per chain
     - Scan chain outputs (low until the chains are stitched in the flow).
   * - ``mbist_en``
     - in
     - 1
     - async
     - Starts memory BIST while high. Low in functional operation.
   * - ``mbist_done``
     - out
     - 1
     - sys_clk
     - BIST has finished. Stays high until ``mbist_en`` falls.
   * - ``mbist_fail``
     - out
     - 1
     - sys_clk
     - A read miscompared. Valid while ``mbist_done`` is high.

East transfers
--------------

A word moves east in every sys_clk cycle in which ``gfp_valid`` and ``gfp_ready`` are both high. While
``gfp_valid`` is high and ``gfp_ready`` low, ``gfp_data`` and ``gfp_group`` hold their value. Every word is full:
it holds 12 bytes of one group. Within a group, bytes leave in row order across the members in sequence (SQ) order,
so byte ``n`` of member SQ 0 is followed by byte ``n`` of SQ 1 and so on to the last member, then byte ``n + 1`` of
SQ 0. Words of different groups may interleave in any order, and the group of each word is given on ``gfp_group``.
Groups are configured in MEMBER. The slot need ``N`` of a grouping is the sum of ``s / 6`` over its groups of
``s >= 6`` members plus one for each smaller group. Every grouping with ``N`` at most 11.08 keeps full rate, each
member's 2,340 C-4 bytes a frame, with its members in phase or spread up to the maximum below. A grouping beyond
11.08 (62 members beside 2 need 11.33) cannot keep up: its groups fall behind their members, and a group that falls
a ring behind loses alignment by overwrite and restarts, again for as long as the grouping stands. Each loss is
counted.

The spread of a group is the delay between its latest and its earliest member in C-4 bytes. Members in the same
multiframe whose AU-4 pointers differ by ``P`` are ``3P`` VC-4 bytes apart, which is about ``3P x 260 / 261`` C-4
bytes. A group whose spread is at most 541 bytes (181 pointer units, 28.9 µs) is always aligned and stays aligned.
A group whose spread is 551 bytes (185 pointer units) or more is never aligned, and an aligned group whose spread
grows to that loses alignment. From 542 to 550 bytes the result depends on the members' byte phases, which change
every few cycles: such a group may be refused, aligned and dropped within a few sweeps, or kept.

A group's first word goes east at most 5,500 sys_clk cycles (53 µs) after the last of its members is enabled in
MEMBER and reads path valid, MFI valid and SQ valid in PATH_STATUS. Of that, up to 2,300 cycles pass before its
acquisition visit ends when all eight groups acquire, up to 3,100 before its latest member has written the start
word at the largest spread, and about 60 in the pipeline. We measured 3,250 to 5,070 cycles with eight groups at
181 pointer units.

The decapsulator may hold ``gfp_ready`` low for up to 66 sys_clk cycles at a time without loss, for every group
whose spread is at most 541 bytes. A longer stall can overrun the deskew ring of a group at that spread, which then
loses alignment and restarts, and may lose alignment again while the stall lasts. Each loss is counted.

Between two such stalls ``gfp_ready`` must stay high until every group has worked off the first one, and the time
depends on the grouping. No grouping needs less than ``66 N / (11.08 - N)`` cycles, and over a long time
``gfp_ready`` may be low for at most ``(11.08 - N) / 11.08`` of the cycles; these bounds are necessary, and they do
not suffice. A group with seven members on one or two B ports can need longer, because it refills each block
through one port, and how long it needs follows the phase of the stall period against its block fetches. With
every group spread over 181 pointer units and sys_clk at the rate of rx_clk, ``gfp_ready`` must stay high between
two stalls of 66 cycles for the time below or longer, and it is then low for at most the share given. Each time
held in every phase of the stall period that was tried and at every longer spacing that was tried (see the
specification, Ring margin):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - grouping
     - high between stalls
     - share low
   * - one group of 64, eight groups of eight, or paths 0, 9, ..., 54 beside the other 57 members (``N`` = 10.67)
     - 1,800 cycles
     - 3.5 %
   * - seven groups of paths k, k + 9, ..., k + 54 (k = 0 to 6) beside the other 15 members (``N`` = 10.67)
     - 3,000 cycles
     - 2.1 %
   * - 18, 14 and 30 members dealt to the paths in turn (``N`` = 10.33)
     - 1,200 cycles
     - 5.2 %
   * - 60 and 4 members (``N`` = 11.0)
     - 9,500 cycles
     - 0.7 %
   * - paths 0, 9, ..., 54 alone (``N`` = 1.17)
     - 300 cycles
     - 18 %

The times are measured, not derived. The one for the seven one-port groups stands well above the longest high
time at which an arrangement of that grouping lost alignment (2,380 cycles, in some phases of the stall period),
since the arrangements and phases that were tried did not show where that grouping's losses end. No spacing is given for a grouping that the table does not list.

Loopback
--------

``lb_data`` carries the line word that ``rx_data`` carried, aligned to the frame and descrambled. Its latency is
fixed. The loopback word whose earliest bit was on ``rx_data`` in cycle t is on ``lb_data`` in cycle t + 6, at every
bit offset. Row 1 words 0 to 47 are not scrambled on the line and come out
as received. ``lb_data`` and ``lb_frame`` are meaningful while the framer is in frame (FRAMER bit 0).

Registers
---------

Addresses are byte addresses on ``paddr``, and ``paddr[1:0]`` is ignored. Unlisted addresses read 0 and ignore
writes without an error. Bits outside the listed fields read 0 and ignore writes.
The FRAMER, counter, group, member and path registers sit in the line-side bank (rx_clk) and the group reader
bit in the system-side bank (sys_clk); the others are local to pclk.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x52584650.
   * - 0x004
     - FRAMER
     - RO
     - [0] in frame, [1] out of frame (OOF), [2] loss of frame (LOF), [14:8] locked bit offset 0 to 95.
   * - 0x008
     - ALARM
     - W1C
     - Sticky: [0] OOF, [1] LOF, [2] LOP on any path, [3] AIS on any path, [4] loss of alignment of any group,
       [5] B1 error, [6] B2 error, [7] B3 error, [8] MFI mismatch. A bit is set while its cause persists.
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - Same bits as ALARM. Reset 0.
   * - 0x010
     - LOF_FRAMES
     - RW
     - [7:0] frames of continuous OOF before LOF is declared, and of continuous alignment before it clears.
       Reset 24 (3 ms).
   * - 0x020
     - B1_COUNT
     - RO
     - B1 bit errors, 32-bit, wrapping.
   * - 0x024
     - B2_COUNT
     - RO
     - B2 bit errors over all 192 STS-1s.
   * - 0x028
     - B3_COUNT
     - RO
     - B3 bit errors over all paths.
   * - 0x02C
     - INC_COUNT
     - RO
     - Pointer increments accepted, all paths.
   * - 0x030
     - DEC_COUNT
     - RO
     - Pointer decrements accepted.
   * - 0x034
     - NDF_COUNT
     - RO
     - New data flags accepted.
   * - 0x038
     - MFI_COUNT
     - RO
     - H4 multiframe mismatches.
   * - 0x040 + 4g
     - GROUP_STATUS g
     - RO
     - g = 0 to 7. [0] aligned, [1] reader active, [15:8] loss-of-alignment count, wrapping.
   * - 0x100 + 4m
     - MEMBER m
     - RW
     - m = 0 to 63. [0] enable, [6:4] group. Reset 0. Member m is the STS-3c path m.
   * - 0x200 + 4p
     - PATH_STATUS p
     - RO
     - p = 0 to 63. [0] path valid, [1] AIS, [2] LOP, [3] MFI valid, [4] SQ valid, [15:8] SQ, [25:16] pointer
       (0 after rx reset until the head first reaches NORM, then the last active pointer).

Counters count from reset and wrap. Software takes differences between reads. A counter is never cleared by a read.

Where requests meet
-------------------

- A member change by APB and a loss of alignment of the same group in the same rx_clk cycle both drop the group;
  the order is free, and the group restarts once the reader has reported idle.
- A write of ALARM in the pclk cycle in which a cause sets the same bit leaves the bit set, because the cause wins.
- Two B ports never compete: each deskew macro's B port belongs to the reader alone, and its A port to the writer
  alone. On an A port, the oldest pending word is written first (see the specification).
- A group whose reader and writer both see a loss in the same cycle restarts once. The loss is counted once.

Resets
------

Each reset pin is asserted asynchronously and released through a two-stage synchroniser on its own clock. Each
must be held low for at least 80 ns (four pclk periods) with all clocks running, so that every other domain sees it.
Resets may come alone or together, at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what the ports do while it is asserted, and after
   * - ``rx_rst_n``
     - ``lb_data`` and ``lb_frame`` are 0. The framer hunts afresh after release: a boundary is found when its last A1
       word begins in the ``rx_data`` word of the first rx_clk cycle after the release (the first rising edge that
       sees ``rx_rst_n`` high) or of a later cycle. The boundary one word earlier, whose last A1 word is in the
       ``rx_data`` word sampled at the last rising edge that sees ``rx_rst_n`` low, may also be found, and none before
       it. The out-of-frame run that LOF_FRAMES counts starts at the release.
       Every aligned group loses alignment;
       the reader stops sending its words and flushes. MEMBER, LOF_FRAMES and the counters return to their reset
       values. APB accesses to the line-side bank end with ``pslverr``.
   * - ``sys_rst_n``
     - ``gfp_valid``, ``mbist_done`` and ``mbist_fail`` are 0 and ``gfp_ready`` is ignored. Every aligned group
       loses alignment; the writer waits for the reader to report idle and then restarts the group with a fresh
       start word. APB accesses to the system-side bank end with ``pslverr``.
   * - ``presetn``
     - ``prdata``, ``pslverr`` and ``irq`` are 0, and ALARM and IRQ_ENABLE are cleared. Configuration held in the
       line-side bank is kept. A bank write in progress when ``presetn`` falls may or may not take effect. An alarm
       event that reaches the line-side bank from 30 ns after ``presetn`` falls is reported in ALARM after release,
       and none from before ``presetn`` is reported again. An access that starts in the first cycle after release
       waits until the APB logic is out of reset, then completes.
