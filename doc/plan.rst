rxfp design specification
=========================

rxfp is the receive path of the Ethernet-over-SONET line chip, between the SFI-4 gearbox on the west edge and the
GFP decapsulator on the east edge. It finds the OC-192 frame in 96-bit line words, descrambles them, checks B1 and
B2, interprets the 192 STS-1 pointers, extracts 64 STS-3c paths with their B3 and H4 bytes, and deskews up to eight
virtually concatenated groups (VC-4-Xv) in a buffer of nine two-port SRAM macros. Each group's payload leaves east in
sequence order, 96 bits a cycle, under valid/ready. The aligned, descrambled line word and a frame pulse go east too,
to the transmit framer for line loopback, with a fixed latency.

The block is one flat level in IHP SG13G2 with 13 SRAM macros. rx_clk (recovered) and sys_clk (local) run at
103.68 MHz (9.645 ns) and are asynchronous to each other and to the 50 MHz pclk of the APB port. The ports and
registers are specified in the interface note (rxfp interface).

Line structure
--------------

A line word is 96 bits, 12 bytes. Bit 95 is first on the line, byte lane ``l`` (0 to 11) is bits ``[95-8l -: 8]``, and
lane 0 is the first byte. A frame is 9 rows of 1,440 words (12,960 words, 125 µs). Rows are numbered 0 to 8 (G.707 row
``r + 1``) and words 0 to 1,439 within a row. The slot of a word is its number modulo 16, and STS-1 ``j`` sits in lane
``j mod 12`` of every word whose slot is ``j div 12``.

- Words 0 to 47 of each row are transport overhead, three byte columns per STS-1.
- Row 0 carries A1 (0xF6) in words 0 to 15, A2 (0x28) in words 16 to 31 and J0/Z0 in words 32 to 47. B1 is row 1,
  word 0, lane 0. H1, H2 and H3 of STS-1 ``j`` are in row 3 at words ``j div 12``, ``16 + j div 12`` and
  ``32 + j div 12``, lane ``j mod 12``. B2 of STS-1 ``j`` is row 4, word ``j div 12``.
- The frame-synchronous scrambler (1 + x^6 + x^7) starts from all ones at the first bit of row 0 word 48 and runs
  to the end of the frame.
- The line carries 64 STS-3c paths. Path ``p`` is STS-1s ``p`` (its pointer head), ``p + 64`` and ``p + 128``
  (concatenation indications, H1H2 = 0x93FF). Its bytes sit in lanes ``p mod 12``, ``(p + 4) mod 12`` and
  ``(p + 8) mod 12``, so lane group ``g = p mod 4`` (lanes ``g``, ``g + 4``, ``g + 8``) holds 16 whole paths.
- The AU-4 pointer counts from the first path byte after the H3 bytes, in steps of three path bytes. A VC-4 is
  9 x 261 bytes with the POH in column 0 (J1, B3, C2, G1, F2, H4, F3, K3, N1). C-4 byte ``i`` (0 to 2,339) is row
  ``i div 260``, column ``1 + i mod 260``.
- H4 carries MFI1 in bits 3:0 (one step per VC-4). Bits 7:4 carry MFI2[7:4] at MFI1 = 0, MFI2[3:0] at MFI1 = 1,
  SQ[7:4] at MFI1 = 14 and SQ[3:0] at MFI1 = 15. The MFI is ``16 * MFI2 + MFI1``.

Member entry ``m`` is bound to path ``m``, and ``MEMBERS`` = 64. A group is a VC-4-Xv of up to 64 members, at most
eight groups, and its payload leaves east byte-interleaved in SQ order.

Units and pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``frm_input``, ``frm_hunt``, ``frm_sync``
     - rx
     - input and previous-word registers, A1/A2 search at 96 offsets, HUNT, PRESYNC, SYNC, OOF and LOF, row and word
       counters
   * - ``frm_rotate``, ``frm_descramble``
     - rx
     - two-stage rotator on the locked offset, keystream folded into the second stage
   * - ``frm_b1``, ``frm_b2``
     - rx
     - B1, and 192 B2 accumulators in 16 clock-gated slot banks
   * - ``lb_transport``
     - rx
     - mid-die and east loopback registers
   * - ``ptr_state`` with 12 ``ptr_lane``
     - rx
     - G.707 Annex C interpreters for 192 STS-1s, state in four single-port 64x64 macros
   * - ``spe_extract`` (4)
     - rx
     - justification, J1 and POH, B3, H4 multiframe and SQ, payload bytes with path, index and MFI
   * - ``dsk_write``, ``dsk_align``
     - rx
     - word assembly and A-port writes, acquisition, alignment, safe read limit, losses
   * - ``dsk_read``
     - sys
     - B-port scheduling, transposition, SQ order, tails, valid/ready
   * - ``apb_regs`` with ``apb_bank_rx``, ``apb_bank_sys``
     - pclk
     - configuration, alarms, counters, interrupt, bank handshakes
   * - ``mbist_ctrl``
     - rx and sys
     - March C- on all 13 macros through their BIST ports

Clocks, resets and modes
------------------------

rx_clk (9.645 ns) enters on the west edge and clocks the framer, pointers, SPE, the deskew A ports and the loopback
path across the die. sys_clk (9.645 ns) enters on the east edge and clocks the deskew B ports, the reader, the east
port and the B-side BIST. pclk (20 ns) enters on the north edge. The three are asynchronous. Every crossing is a
``sync_bit`` (two stages), a ``sync_gray`` count, or a word that is held stable while a synchronised flag qualifies
it. The constraints bound every crossing by ``set_max_delay -ignore_clock_latency`` of one 9.645 ns period.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - ``dsk_aligned``, ``rd_idle``
     - rx to sys, sys to rx
     - ``sync_bit`` per group
   * - ``dsk_limit``, ``rd_count``
     - rx to sys, sys to rx
     - ``sync_gray`` per group, 12-bit word counts
   * - ``dsk_start``, ``dsk_size``, member group, SQ rank and flag
     - rx to sys
     - held from before ``dsk_aligned`` rises until ``rd_idle`` is seen after it falls
   * - APB requests and held address and data
     - pclk to rx, sys
     - four-phase handshake, request through ``sync_bit``
   * - bank read data, acknowledges, alive flags, alarm levels and events
     - rx, sys to pclk
     - held word qualified by a synchronised acknowledge or toggle
   * - BIST start and result
     - sys to rx, rx to sys
     - four-phase handshake
   * - ``mbist_en``, reset pins
     - pin to every domain
     - ``sync_bit``, ``sync_reset``

Resets
~~~~~~

Each reset pin is asserted asynchronously and released through ``sync_reset`` (two stages) on its own clock. In
``test_mode`` the synchroniser is bypassed. A reset must be held for at least 80 ns (four pclk periods) with the
clocks running. That covers the slowest observers, which are the alive flags of the APB banks (APB registers,
Reset behaviour at the APB) and ``rd_idle`` after ``sys_rst_n`` (Deskew protocol models, Rules the RTL must follow).

- ``rx_rst_n`` alone clears the framer, pointers, SPE and deskew writer. Every aligned group loses alignment, the
  reader flushes and reports idle. MEMBER and LOF_FRAMES return to their reset values, so a group realigns once
  its members are configured again and valid.
- ``sys_rst_n`` alone clears the reader and the east port. Its ``rd_idle`` rises while groups are aligned, which is
  a loss for each of them. The writer holds each loss until it has seen ``rd_idle`` and then restarts the group
  with a fresh start word.
- ``presetn`` alone clears the pclk registers (ALARM, IRQ_ENABLE, the handshakes). The configuration registers sit
  in the line-side bank and keep their values.

Register banks behind a clock gate open their gate in reset, so they take their reset value on a clock edge even
when the reset was low from power-up and never fell.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - purpose
   * - func
     - rx_clk, sys_clk 9.645 ns, pclk 20 ns
     - test_mode 0, scan_en 0, mbist_en 0
     - normal operation and scan capture
   * - shift
     - all three at 40 ns
     - test_mode 1
     - 16 chains, one clock domain per chain
   * - bist
     - as func
     - mbist_en 1, test_mode 0
     - BIST_EN high on every macro port

Clock gates (``sg13g2_slgcp_1`` behind ``clk_gate``) serve the B2 slot banks, the per-member and per-path state, the
APB banks and the BIST capture registers. ``test_mode`` drives their test pin, so every gated flop shifts in scan.

Framer
------

The framer group takes the 96-bit line word from the west pins, finds the A1/A2
boundary at any of the 96 bit offsets, rotates every word onto the locked
offset, descrambles it and hands it to the pointer and SPE units as
``line_data`` with its row and column. It also checks B1 and B2 and carries the
aligned word to the east edge for line loopback. Everything runs on ``rx_clk``
and is reset by the synchronised rx reset.

Data path
~~~~~~~~~

The loopback path has exactly six registers for the earliest bit of an aligned
word, at every offset. The hunter only watches the two-word window, and the
rotator is steered by the locked offset register alone.

.. list-table::
   :header-rows: 1

   * - register
     - module
     - contents
   * - 1
     - ``frm_input``
     - ``rx_data`` as received
   * - 2
     - ``frm_input``
     - previous word, so the window is {previous, input} (192 bits)
   * - 3
     - ``frm_rotate``
     - window shifted by whole bytes (``frm_offset[6:3]``), 103 bits kept
   * - 4
     - ``frm_rotate``
     - shifted by ``frm_offset[2:0]`` and XORed with the keystream: ``line_data``
   * - 5
     - ``lb_transport``
     - mid-die register
   * - 6
     - ``lb_transport``
     - east register: ``lb_data``, ``lb_frame``

An offset ``k`` selects the aligned word ``{previous, input}[191-k -: 96]``.
A word whose earliest bit is in ``rx_data`` sampled at the end of cycle ``t``
is on ``line_data`` in cycle ``t+4`` and on ``lb_data`` in cycle ``t+6``.
``line_row`` and ``line_col`` always describe the word on ``line_data``.
``lb_frame`` is high with the word of row 0 word 0 while in frame, and
``lb_data`` and ``lb_frame`` are 0 while the rx reset is asserted.

Frame search
~~~~~~~~~~~~

``frm_hunt`` compares every byte position of the window with A1 (0xF6) and A2
(0x28) and ANDs twelve byte matches 8 bits apart for each offset. A window that
held an all-A1 word at offset ``k`` is registered and ANDed with an all-A2 word
at the same offset in the next window. The boundary vector is then encoded
into ``hunt_offset``. No shift of the A1/A2 pattern by 1 to 95 bits matches
itself, so at most one offset can be found in a window.

The find reaches ``frm_sync`` three cycles after the A2 word entered the
window, while ``line_data`` (still at the old offset) stands at row 0 word 16.
``frm_sync`` loads the offset and restarts the counters at row 0 word 17, and
the first word rotated on the new offset reaches ``line_data`` two cycles later.

Alignment states
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - ``line_inframe``
     - leaves when
   * - HUNT
     - 0
     - a boundary is found at any offset (to PRESYNC, offset and counters loaded)
   * - PRESYNC
     - 0
     - at row 0 word 16 of the next frame: pattern good (to SYNC) or not (to HUNT)
   * - SYNC
     - 1
     - the fourth consecutive errored pattern (to HUNT)

The framing pattern is checked on ``line_data`` at row 0 words 15 and 16 (all
twelve bytes A1, then all twelve A2), at the locked offset. A good pattern
clears the error count. The state changes at the end of the word 16 cycle, so
``line_inframe`` rises and falls with the word 17 on ``line_data``. After
reset the group hunts, and a clean stream is in frame from word 17 of the
frame after the first boundary seen.

Loss of frame uses the row and column counters, which run free in every state
and are only reloaded by a find in HUNT. The rx reset starts them at row 0 word 0
and the framer in HUNT, so the out-of-frame run counts from the release, and a
frame end of the free-running counters before the first find counts in it. A count is cleared in every cycle that
breaks the run (in frame while ``line_lof`` is low, out of frame while it is
high) and advances at each frame end (row 8 word 1439). When it reaches
``cfg_lof_frames`` (0 counts as 1) ``line_lof`` toggles and the count restarts.
With ``cfg_lof_frames`` = N the frame in which the run began counts as one, so
``line_lof`` rises at the N-th frame end after OOF and falls at the N-th frame
end after SYNC is regained. Because OOF and SYNC both begin at word 17, that is
N frames less 17 words, and ``line_lof`` changes with row 0 word 0 on ``line_data``.

Descrambler
~~~~~~~~~~~

``frm_descramble`` keeps the 7-bit state of the x^7 + x^6 + 1 generator for the
word two places after ``line_data``, advanced 96 bits a cycle and set to all
ones when ``line_data`` is at row 0 word 45, so that it is all ones at the first
bit of row 0 word 48. From it the 96-bit keystream is registered one cycle ahead
of stage 2 of the rotator. It is forced to zero for row 0 words 0 to 47. Bit 95
of a keystream word is the generator's output bit 6, and the first bytes after
a restart are FE 04 18 51.

B1 and B2
~~~~~~~~~

B1 is the BIP-8 of the whole scrambled frame. The parity of a scrambled word is
the 12-byte XOR of ``line_data`` and of its keystream (kept as an 8-bit parity
one cycle behind the keystream), so the scrambled word is not stored. At row 8
word 1439 the frame parity is held, and at row 1 word 0 of the next frame it is
compared with lane 0 of ``line_data``. ``b1_errors`` carries the number of
differing bits (0 to 8) for one cycle (the cycle after row 1 word 0 is on
``line_data``) and is 0 in every other cycle.

B2 is one BIP-8 per STS-1 over the descrambled frame less the regenerator
section overhead (rows 0 to 2, words 0 to 47), so its window is rows 0 to 2
from word 48 and the whole of rows 3 to 8. Sixteen slot banks of 96 bits (slot
``s`` = ``line_col[3:0]``, lane ``l`` is STS-1 ``12s + l``) are each clocked by
their own clock gate in their own slot of the window. The first visit, in row 0
words 48 to 63, loads the word, and later visits XOR it. At row 0 word 0 all
banks are copied into sixteen snapshot banks behind one gated clock. In row 4
words 0 to 15 of the next frame the snapshot shifts down by one bank a cycle
(bank ``s`` takes bank ``s + 1``), so at row 4 word ``w`` bank 0 holds the sum
of slot ``w``. Bank 0 is XORed with ``line_data`` and the differing bits are
counted in three register stages (12 lanes, 4 groups of three lanes, total), so
the count (0 to 96) for row 4 word ``w`` leaves on ``b2_errors`` four cycles
later. ``b2_errors`` is 0 in every other cycle.

The snapshot is needed because the sums of the next frame start in row 0 word
48, before the received B2 bytes arrive in row 4. B2 therefore holds 3,072 sum
flops, not 1,536.

The first-visit select, the snapshot's copy select and the compare's enable
(which also shifts the snapshot) are flops decoded from the word before (row 0
words 47 to 62, row 8 word 1439, and row 3 word 1439 with row 4 words 0 to 14).
No wide select is therefore decoded from ``line_col`` in the cycle that uses
it. This relies on the counters stepping one word a cycle. Their only jump, a
relock to row 0 word 17, happens out of frame, and a flag raised by the word
before it can only disturb the snapshot, which is copied again at row 0 word 0
before its next compare.

Neither count is reported unless the checked frame was in frame from its row 0
word 0 to its row 8 word 1439 and the frame carrying B1 or B2 is in frame at
that word. After reset the first report comes in the third frame after the
first boundary seen.

Pointer group
-------------

The pointer group runs the pointer interpretation of ITU-T G.707, Annex C, for all 192 STS-1s once a frame.
``ptr_state`` contains twelve ``ptr_lane`` instances, one per byte lane, and the four ``sram_ptr`` macros that
hold the per-STS-1 state. Lane ``l`` serves STS-1 ``12s + l`` in word slot ``s`` (0 to 15). STS-1s 0 to 63 are the
heads of the 64 STS-3c paths and run NORM, AIS and LOP. STS-1s 64 to 191 carry the concatenation indication and run
CONC, AIS-C and LOP-C. Lanes 0 to 3 hold six heads (slots 0 to 5) and lanes 4 to 11 hold five (slots 0 to 4).

Each lane keeps, per head, the active pointer, the candidate pointer and its count of equal new pointers, and the
justification of the current frame, in flops behind one clock gate per head. Everything else about an STS-1 is a
10-bit record in memory. H1 is decoded as it arrives in row 3 word ``s`` into a 4-bit field (NDF class with the
all-ones case, pointer bits 9 and 8) and delayed 16 gated shifts, so that it meets H2 in word ``16 + s``. The
decision for slot ``s`` takes two cycles. In word ``16 + s`` H2 on ``line_data`` and the delayed H1 field are
compared with the record and with a copy of the head registers taken one cycle earlier. The results (the events of
the table below, and whether the pointer equals the candidate and the active pointer) are registered with the
pointer, the record and the head copy. In word ``17 + s`` these registers update the state machine, the run count
and the head registers, and the new record goes into a record register that drives the write data.

Pointer events
~~~~~~~~~~~~~~

The SS bits are ignored. An NDF is enabled for 1001 or one bit away from it, disabled for 0110 or one bit away,
and neither otherwise. I bits are pointer bits 9, 7, 5, 3 and 1, D bits are 8, 6, 4, 2 and 0. A majority means 3 or
more of the 5 bits differ from the active pointer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - condition
   * - ``norm_point``
     - state NORM, NDF disabled, pointer equal to the active pointer
   * - ``NDF_enable``
     - NDF enabled, pointer 0 to 782
   * - ``AIS_ind``
     - H1 = FF and H2 = FF
   * - ``inc_ind``
     - state NORM, NDF disabled, majority of I bits inverted, no majority of D bits, hold-off zero
   * - ``dec_ind``
     - state NORM, NDF disabled, majority of D bits inverted, no majority of I bits, hold-off zero
   * - ``inv_point``
     - none of the five events above
   * - ``new_point``
     - an ``inv_point`` with NDF disabled and pointer 0 to 782
   * - ``conc_ind``
     - concatenation STS-1 only: NDF enabled, pointer bits all ones (H1H2 = 1001 SS11 FF)

A pointer that arrives while the hold-off runs with the I or D bits inverted is therefore an ``inv_point``, and a
``new_point`` if it is in range. The active pointer is undefined outside NORM, so in AIS and LOP every in-range
pointer with a disabled NDF is a ``new_point``.

State machines
~~~~~~~~~~~~~~

Every count below is of consecutive frames. Any other event of the STS-1 ends the run.

.. list-table:: Head STS-1 (0 to 63)
   :header-rows: 1
   :widths: 30 70

   * - event
     - action
   * - ``norm_point``
     - none
   * - ``inc_ind``, ``dec_ind``
     - active pointer plus or minus one (782 wraps to 0, 0 to 782), ``ptr_just`` 01 or 10, hold-off 3
   * - ``NDF_enable`` in NORM or AIS, first to seventh
     - NORM with the received pointer, hold-off 3, ``ptr_just`` 11 unless the head was in NORM on the same
       pointer
   * - ``NDF_enable`` in LOP
     - none, the head stays in LOP and the pointer is not loaded (the hold-off is set to 3 but has run out
       before a third equal ``new_point``)
   * - ``NDF_enable``, eighth or later
     - LOP
   * - third equal ``new_point``
     - NORM with the received pointer, ``ptr_just`` 11
   * - eighth ``inv_point``
     - LOP, unless the same pointer is also the third equal ``new_point``
   * - third ``AIS_ind``
     - AIS

.. list-table:: Concatenation STS-1 (64 to 191)
   :header-rows: 1
   :widths: 30 70

   * - event
     - action
   * - ``conc_ind``
     - CONC, from every state
   * - eighth event that is neither ``conc_ind`` nor ``AIS_ind``
     - LOP-C
   * - third ``AIS_ind``
     - AIS-C

The hold-off counts down by one every frame. An adjustment in frame ``n`` therefore blocks ``inc_ind`` and
``dec_ind`` in frames ``n+1`` to ``n+3`` and allows them again in ``n+4``.

The design settles three points that Annex C leaves open:

- A single ``conc_ind`` returns LOP-C to CONC, as it does for AIS-C.
- The eighth and every later consecutive ``NDF_enable`` give LOP, so a continuous NDF holds the head in LOP.
- An ``inc_ind`` or ``dec_ind`` is not also counted as a ``new_point``.

The path outputs combine the three STS-1s of path ``p`` (``p``, ``p+64``, ``p+128``):

- ``ptr_ais[p]`` is set when any of them is in AIS or AIS-C.
- ``ptr_lop[p]`` is set when any of them is in LOP or LOP-C.
- ``ptr_valid[p]`` is the absence of both, that is head in NORM and both concatenation STS-1s in CONC.

Record
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 1:0
     - state: 0 LOP (LOP-C), 1 NORM (CONC), 2 AIS (AIS-C)
   * - 3:2
     - class of the current run: 0 none, 1 ``inv_point``, 2 ``AIS_ind``, 3 ``NDF_enable``
   * - 6:4
     - length of the current run, saturating at 7
   * - 8:7
     - hold-off, frames left in which adjustments are refused (heads only)
   * - 9
     - spare, written 0

The all-zero record is LOP or LOP-C with every count cleared. An ``inv_point`` run and a run of equal new pointers
can overlap, which is why the equal-pointer count sits in the head flops beside the candidate.

Memory schedule
~~~~~~~~~~~~~~~

Macros 0 and 1 form pair A, macros 2 and 3 pair B. A pair word is 128 bits and holds the 12 records of one slot at
address ``s``. Both macros of a pair share address and control, and both pairs see the same write data.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - macro bits
     - record
   * - even macro (0, 2), [10i +: 10]
     - lanes 0, 4, 8, 1, 5, 9 for i = 0 to 5
   * - odd macro (1, 3), [10i +: 10]
     - lanes 2, 6, 10, 3, 7, 11 for i = 0 to 5
   * - [63:60]
     - written 0

A frame parity bit ``f`` is toggled at the end of word 32, when the write of slot 15 is set up. Slot ``s`` of frame
``f`` goes through these steps, where the word is ``line_col`` in row 3:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - step
   * - ``s``
     - H1 of slot ``s`` on ``line_data``, decoded into the delay line
   * - ``13 + s``
     - address, enable and write registers at the macro pins loaded for the read
   * - ``14 + s``
     - read of address ``s`` from pair ``(s + f) mod 2``
   * - ``15 + s``
     - read data on A_DOUT, registered next to the macros (zeros in a fresh window), head copy loaded
   * - ``16 + s``
     - H2 of slot ``s`` on ``line_data``, comparison, indications and events registered
   * - ``17 + s``
     - update, new record into the record register, head registers loaded, pin registers loaded for the write
   * - ``18 + s``
     - record register on the write data, written at the end of the word into pair ``(s + f + 1) mod 2``, alarms
       collected

Reads fall in words 14 to 29 and writes in words 18 to 33. In a word ``w`` that has both, the read is of slot
``w - 14`` from pair ``(w + f) mod 2`` and the write of slot ``w - 18`` into pair ``(w + f + 1) mod 2``. Read and
write are four words apart, so they always fall in different pairs, and no path runs from one macro to another.
Each address is read once and written once a frame, and frame ``f + 1`` reads slot ``s`` from the pair it was
written to 12,956 cycles earlier, so the read-modify-write needs no bypass. The head registers of slot ``s`` are
copied in word ``15 + s`` and loaded at the end of word ``17 + s``, and their next copy is a frame later. The write
data come from the record register, and the DIN and ADDR hold times (about 1 ns slow) are left to hold repair.

Output timing
~~~~~~~~~~~~~

Path outputs are registered and load in row 3 only. Those of path ``p`` are in force at least two words before its
first H3 byte in word ``32 + p div 12``, because ``(p + 128) div 12`` is at most ``p div 12 + 11``, and they hold
until the window of the next frame. The SPE extractor reads them one cycle after the line word.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - output
     - loads at the end of word
     - first seen in word
   * - ``ptr_value``, ``ptr_just`` of path ``p``
     - ``17 + p div 12`` (17 to 22)
     - 18 to 23
   * - ``ptr_valid``, ``ptr_ais``, ``ptr_lop`` of path ``p``
     - ``18 + (p + 128) div 12`` (28 to 33)
     - 29 to 34
   * - ``ptr_inc_events``, ``ptr_dec_events``, ``ptr_ndf_events``
     - 17 to 22
     - 18 to 23, one cycle each, 0 to 12 heads a cycle

An ``ndf`` event is an ``NDF_enable`` that loaded the active pointer, that is one received in NORM or AIS and not
the eighth or later one. ``ptr_value`` is the active pointer, and it keeps its last value while the head is in AIS
or LOP.

``ptr_just`` tells the SPE extractor how the bytes after this frame's H3 relate to the previous frame.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - code
     - meaning
   * - 00
     - the pointer in force is unchanged, or the head is not in NORM
   * - 01
     - increment, the three path bytes after H3 are stuff
   * - 10
     - decrement, the three H3 bytes of the path carry data
   * - 11
     - new pointer in force, which is an accepted NDF or a third equal ``new_point`` that loaded a value other than
       the active pointer, or the head entering NORM from LOP or AIS (every acquisition after a fresh window too)

An NDF that repeats the active pointer while the head is in NORM gives 00 and an ``ndf`` event, because the VC-4
stays where it was. Code 11 holds for the rest of the frame like the other codes and is 00 again from the next
window unless that frame loads a new pointer too.

Start and loss of frame
~~~~~~~~~~~~~~~~~~~~~~~

A cycle counts as lost when ``line_inframe`` is low, ``line_lof`` is high or ``ptr_bist_en`` is high. From the cycle
after a lost cycle ``ptr_lop`` is all ones and ``ptr_ais`` and ``ptr_valid`` are zero. This is the only change of a
path output outside row 3. No memory access is set up in a lost cycle, and no slot is compared in the cycle after
one. A slot that was compared is always updated, but its record is written and its alarms are collected only if no cycle
was lost from the one before its comparison to the one that sets up its write.

After reset and after every lost cycle the next window is fresh: it reads zeros in place of the records and takes
every candidate count as zero, so every STS-1 starts in LOP or LOP-C with its counts cleared. A window that did not
run from slot 0 to slot 15 in frame leaves the next one fresh too, because its pair was not written in full. The
window counts as complete when the write of slot 15 is set up in word 32 with no lost cycle since word 15. After
a fresh window a head reaches NORM in the third frame on three equal new pointers, since an ``NDF_enable`` in LOP
is refused. A concatenation STS-1 reaches CONC on its first ``conc_ind``.

``ptr_value`` and ``ptr_just`` are not cleared by a loss of frame. ``ptr_bist_*`` drive the BIST pins of all four
macros, and ``ptr_bist_dout[64k +: 64]`` returns A_DOUT of macro ``k``.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - item
     - flops
     - remark
   * - H1 delay lines
     - 768
     - 12 lanes x 16 x 4, one clock gate per lane
   * - head registers
     - 1,536
     - 64 x 24, one clock gate per head
   * - head copies
     - 264
     - 12 x 22
   * - read register
     - 120
     - next to the macros
   * - comparison registers
     - 564
     - 12 x 47: pointer, six results, record, head copy
   * - record registers
     - 120
     - 12 x 10, drive the write data
   * - path alarms
     - 256
     - 64 x 2 collected, 64 x 2 outputs
   * - strobes, control and events
     - about 140
     - 76 of them lane copies of the head strobes
   * - total
     - 3,769
     - 76 clock gates (12 lanes, 64 heads), 4 macros

SPE extractor
-------------

Four ``spe_extract`` instances follow the 64 VC-4s through the line. Instance ``GROUP`` = g
reads line lanes g, g+4 and g+8 and owns the 16 paths p with p mod 4 = g. In word slot s its
local lane t (line lane g+4t) carries STS-1 12s+g+4t, which is path 4q+g with
q = (3s+t) mod 16, so the three lanes of a word always hold three different paths and a path's
bytes come five or six cycles apart, three in every 16 cycles.

For every path the extractor finds J1 from the pointer, follows the VC-4 through justification
with row and column counters, checks B3, reads H4 (MFI1, MFI2 and SQ) and sends the C-4 payload
bytes to the deskew writer with their member, byte index and MFI.

Operation
~~~~~~~~~

A path byte is VC-4 data when the path's ``ptr_valid`` is high and the byte is not transport
overhead. In a decrement frame (``ptr_just`` = 10) the three H3 bytes of the path are data too.
In an increment frame (``ptr_just`` = 01) the three path bytes right after H3 are stuff and are
skipped. The byte is J1 when its offset from the first byte after H3, in units of three bytes,
equals ``ptr_value`` and it belongs to the head STS-1. The H3 bytes count as offset 782.

Counters hold the VC-4 row (0 to 8) and the column divided by three (0 to 86). The column of a
path byte modulo 3 always equals its STS-1 index within the path, so the column needs only
seven bits. Counting starts at the first J1 after the path becomes valid. From then on the
counters must reach row 0, column 0 exactly at the byte the pointer names as J1.

A new pointer in force is announced by ``ptr_just`` = 11. The path then stops at its head H3
byte. Tracking ends, ``spe_mfi_valid`` and ``spe_path_ok`` fall, and no byte of the path leaves
until the new J1 has been found and its VC-4 has passed H4. The bytes between H3 and the new J1
are not counted, because under the old counters they would carry wrong indices. The multiframe
count of the transmitter runs on across a pointer move, so a path that was valid keeps its MFI
and SQ. It predicts the new VC-4 at its J1 as the previous MFI plus one, like any other, and is
valid again at the first H4 of that VC-4 when MFI1 matches and, for MFI1 = 0 or 1, the MFI2
nibble matches too. Otherwise it falls back to the full acquisition below. A path that was not
yet valid simply restarts its acquisition.

If the counters reach row 0, column 0 away from J1, or J1 appears elsewhere, the pointer has
moved without the 11 code (a new pointer the pointer group did not flag). Tracking then restarts
at the new J1 and the MFI acquisition restarts with it. This check is kept as a safety net.

* B3. A running BIP-8 covers every data byte of the VC-4. At J1 it is saved and restarted, and
  at the B3 byte (row 1, column 0) the saved value is compared with the received byte. The
  first B3 after a restart or a new pointer is not checked because the VC-4 before it was
  incomplete.
* H4 (row 5, column 0). At J1 the path's MFI is predicted as the previous MFI plus one. At H4
  the received MFI1 is compared with the prediction and then loaded. H4[7:4] is taken into
  MFI2[7:4] when MFI1 = 0, MFI2[3:0] when MFI1 = 1, SQ[7:4] when MFI1 = 14 and SQ[3:0] when
  MFI1 = 15.
* Payload. Columns 1 to 260 leave on ``pl_*`` while the path's MFI is valid, with index
  i = 260 row + column - 1 and the MFI predicted at this VC-4's J1.

Multiframe rules
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - rule
   * - MFI match
     - an H4 was seen since the restart and H4[3:0] equals the predicted MFI1
   * - MFI2 mismatch
     - MFI valid or resuming, MFI1 = 0 or 1, and H4[7:4] differs from the predicted MFI2 nibble
   * - resuming
     - set at the head H3 byte of a frame with ``ptr_just`` = 11 when the MFI was valid (or
       already resuming), cleared at the next H4
   * - ``spe_mfi_valid`` rises
     - at an H4 with MFI1 = 1 that matches, when the H4 with MFI1 = 0 before it also matched
       without an MFI2 mismatch, or at the first H4 while resuming that matches without an
       MFI2 mismatch
   * - ``spe_mfi_valid`` falls
     - at an H4 that does not match or has an MFI2 mismatch, at the head H3 byte of a frame
       with ``ptr_just`` = 11, at a pointer move found by J1, or when ``ptr_valid`` is low
   * - ``mfi_errors``
     - one cycle per H4 that fails while ``spe_mfi_valid`` is high (not while resuming)
   * - SQ[7:4] written
     - H4 with MFI1 = 14 that matches, or any H4 with MFI1 = 14 while ``spe_sq_valid`` is low
   * - ``spe_sq_valid`` rises
     - at a matching H4 with MFI1 = 15, which also writes SQ[3:0]
   * - ``spe_sq_valid`` falls
     - when ``ptr_valid`` is low or the line is out of frame

``spe_path_ok`` is ``spe_mfi_valid`` and ``ptr_valid`` of the path. Bytes of rows 0 to 4 of a
VC-4 leave before its H4 is checked, so a mismatch found at H4 drops the path only from that
H4 on.

Pipeline and per-path state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - work
   * - T
     - ``line_*`` word on the inputs; lane to path map, pointer offset of the word
   * - T+1
     - per lane: ``ptr_*`` of its path (16 to 1), data, J1 and new-pointer decisions
   * - T+2
     - per lane: read, update and write back the path state; payload index
   * - T+3
     - ``pl_*`` on the outputs; ``mfi_errors`` for an H4 in word T
   * - T+4
     - ``b3_errors`` for a B3 in word T

The path state sits in a ring of 16 entries that moves three entries every cycle. Lanes 0 to 2
read entries 0 to 2 and write their updates into entries 13 to 15, which reach the lanes again
after five or six cycles, when the path's next byte arrives. The read, update and write
of a path therefore fit in one cycle with no bypass and no read or write multiplexers. The ring
follows the word slot by counting, so ``line_col`` must advance by one every cycle while
``line_inframe`` is high. A loss of frame of at least six cycles clears every entry, after
which any slot phase is valid.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - field
     - bits
     - use
   * - tracking
     - 1
     - J1 seen since the restart
   * - row, column / 3
     - 4 + 7
     - VC-4 position of the next data byte
   * - parity, previous parity
     - 8 + 8
     - running BIP-8 and the BIP-8 of the previous VC-4
   * - MFI
     - 12
     - predicted at J1, corrected at H4
   * - MFI seen, MFI2 high, MFI valid, resuming, SQ valid
     - 5
     - acquisition flags
   * - status bank (SQ, SQ valid, MFI valid)
     - 10
     - stable copies for the ports, behind one clock gate per path

The ring holds 45 bits per path (720 flops per instance) and is clocked every cycle. The status
bank adds 10 flops per path, and its clock gate opens only in the cycles in which a lane serves
that path (3 in 16).

Numbers for verification
~~~~~~~~~~~~~~~~~~~~~~~~

* Latency: a byte on ``line_data`` in cycle T leaves on ``pl_*`` in cycle T+3, for every lane.
* After a restart, payload starts at index 1300 of the VC-4 whose H4 carries MFI1 = 1. The
  earliest case needs three H4s (MFI1 = 15, 0, 1), the latest 18.
* ``b3_errors`` of an instance is the sum over its three lanes, at most 24 in a cycle.
* A single errored H4 on a valid path gives one ``mfi_errors`` pulse, drops the path and brings
  it back at the next MFI1 = 1 that follows a clean MFI1 = 0. Its flipped bits are also counted
  by the next B3 check.
* With ``ptr_just`` = 11, ``spe_path_ok`` is low from cycle T+3 for the head H3 byte in
  word T. A path that was valid leaves again at index 1300 of the first VC-4 at the new J1.
* The SQ is kept over a pointer move found by J1, and must be received again after a loss
  of ``ptr_valid``.

Deskew write side
-----------------

The write side takes the C-4 payload bytes of the 64 members from the twelve payload
lanes, packs four bytes of a member into a 32-bit word and writes the word into that
member's ring of 144 words in the nine two-port macros. ``dsk_write`` holds the lane and
feed logic, the member words and the nine A-port arbiters. ``dsk_align`` holds the
member table, the group state, the safe read limit and the crossings to the reader.
Both run on ``rx_clk``.

The spread check (below) measures a group in whole words against a limit of 136 words.
A spread of at most 541 C-4 bytes (181 pointer units, 28.9 µs) is always accepted and
kept, one of 551 bytes or more never, and in between the result depends on the
members' byte phases. It holds in acquisition and while the group is aligned. The
``gfp_ready`` stall allowance up to 541 bytes is 66 ``sys_clk`` cycles. The ring is 144 words for every value of ``MEMBERS``.

Write organisation
~~~~~~~~~~~~~~~~~~

Positions
^^^^^^^^^

A byte with index ``i`` in the VC-4 of multiframe number ``f`` belongs to the word
``W = 585 f + i div 4``. One lap of ``W`` is 2,396,160 words, a multiple of 4,096 and
of 144, so the write side keeps positions as two residues:

* ``W mod 4096`` (12 bits), used for the sequence check, the overwrite check, the limit
  sweep and the acquisition pass;
* ``W mod 9`` (4 bits), which is ``(i div 4) mod 9`` because 585 is a multiple of 9.

The ring word ``W mod 144`` follows from ``W mod 16`` and ``W mod 9``. With ``r = W mod
16`` and ``n = W mod 9`` it is ``16 t + r``, where ``t = 4 (n - r) mod 9``.

Lanes and feeds
^^^^^^^^^^^^^^^

Every payload lane is registered once, with the byte, the member index div 4 (as a
one-hot ``div 4 mod 4`` that includes the valid bit and a one-hot ``div 16``), the
phase (index mod 4) and both residues of the byte's word. A lane only accepts members
of its own lane group (member mod 4 equal to lane mod 4).

In one cycle the three lanes of lane group ``g`` carry members ``4k + g`` with three
consecutive values of ``k`` (mod 16), because the lanes follow the slot order and the
three lanes of one extractor have the same latency. Their ``k mod 4`` therefore
differ. Each lane group steers its bytes by ``k mod 4`` to four feeds, and member
``m`` listens only to feed ``4 (m mod 4) + (m div 4) mod 4``. An assertion reports two
lanes of a group that meet on one feed.

Each feed passes its byte, the byte's ``W mod 1024`` and phase, and the one-hot
``k div 4`` to the four members that share it. The member that the byte belongs to
checks the sequence against its own expected position and located flag. The feed also
forms the position of the byte after this one, which the member loads, and the ring
word div 16 (``t`` above) of the byte's own word, which goes to the member's word bank.

Member state
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - clock
     - meaning
   * - word
     - 32
     - word bank
     - bytes shift in from the right, so byte ``i`` ends in [31:24] and ``i + 3`` in [7:0]
   * - ring word div 16
     - 4
     - word bank
     - ``t`` of the byte's word at each word-bank load, so the pending word's while a
       word is pending
   * - expected word, phase, word mod 9
     - 12 + 2 + 4
     - byte bank
     - position of the next byte in sequence
   * - spill
     - 8
     - byte bank
     - latest byte, which counts only while the spill flag is set
   * - pending, spill flag
     - 1 + 1
     - ``rx_clk``
     - word complete and not yet granted, first byte of the next word held
   * - located
     - 1
     - ``rx_clk``
     - at least one byte received since reset
   * - jumped
     - 1
     - ``rx_clk``
     - a byte out of sequence since the last clear (set by reset)

The byte bank is loaded by every byte of the member and the word bank by a load or a
spill move, each through its own ``clk_gate`` with ``test_mode`` on the test pin.
These flops need no hold multiplexer.

A byte is in sequence when the member is located and the byte's ``W mod 1024`` and
phase equal the expected ones. A pointer jump moves the index by less than one frame
(4,096 bytes), so a jump is never taken for the next byte, and an MFI error is
reported through ``spe_path_ok``.

Each byte takes one of these routes:

* out of sequence: the byte starts a new word register, any pending word and spill are
  dropped, and the member is marked jumped;
* in sequence, word register free (not pending, or its grant seen this cycle, and no
  spill):
  the byte shifts into the word, which becomes pending on phase 3;
* in sequence, word pending, spill empty: the spill flag is set;
* in sequence, spill full: overrun. One byte is lost and the member is marked jumped.
  An assertion in ``dsk_write`` reports it, because the wait bound below rules it out.

A grant frees the word register in the cycle after the arbiter's decision, when the
member sees it from the grant register. If the spill flag is set, the spill byte shifts
into the word.

The word's new low byte is the member's byte whenever the feed has one for it, and the
spill byte otherwise. The sequence check settles last, so it only selects between ready
values of the flags and of the word bank's enable.

A pending word is always the word before the expected byte's word, with or without a
spill. Its position is the expected word less one, and the written-word position of
a member is the expected word less the pending flag.

A ports
^^^^^^^

Port ``k`` has eight request slots: slot ``q < 7`` is member ``9q + k`` and slot 7 is
member 63 when the macro of its pending word is ``k``. That macro is the expected word
mod 9 less one. It is registered from the byte together with the expected word, so
member 63 raises its request in the cycle its word becomes pending, like the others.

Each port grants the oldest request. An 8 x 8 age matrix (28 flops) records which
slot has waited longer. A request seen for the first time is younger than every
waiting one, and requests that appear in the same cycle are ordered by slot, so the
grant sees fresh requests in their first cycle. The decision is registered in the
port's grant register (8 flops). In the next cycle the member sees its grant, its
request is masked so that it is not granted twice, and the port selects with the
registered grant. The selected word, its expected word mod 1024, its macro address,
the member's table group, and its guard and block bits (from the group state and the
member's jump flag) are registered at the port. The word bank and the expected word of
a waiting member do not change before it sees its grant: the next byte goes to the
spill and keeps the expected word, and a byte out of sequence sets the jump flag,
which blocks the write. An assertion reports a grant seen without a waiting word, and
another one a pending word whose stored ``t`` is not that of the expected word less
one, unless the member has jumped.

The address of the word before the expected one is ``144 * slot + 16 t + r`` for slots
0 to 6, where ``t`` comes from the member's word bank and ``r`` is the expected word
less one, mod 16. The high bits ``9 * slot + t`` are added per slot ahead of the
selection, and ``r`` is formed after it. For member 63 the address is
``1008 + ring div 9``, which in macro ``k`` follows from ``r`` alone. The macro pins
then see:

* ``dsk_a_data`` and ``dsk_a_addr`` from the port register;
* ``dsk_a_write`` = port register's grant, not blocked, no overwrite (see below).

Only the write enable has logic behind the port register. The address and data pins
come straight from flops and need hold repair.

Wait bound on the A ports
^^^^^^^^^^^^^^^^^^^^^^^^^

A member's bytes arrive at least five cycles apart and at most three in any 16
cycles. Induction over time shows that every pending word is granted within
eight cycles of its request (member 63 included), and that a member never holds more
than one pending word. The member sees the grant one cycle after the decision.

* A word completes on its fourth byte, so two completions of one member are at least
  four byte gaps, 20 cycles, apart. If the member's previous word was granted within
  eight cycles and freed one cycle later, it has at most one pending word at any time.
* Under oldest-first, only words requested earlier, or in the same cycle from a lower
  slot, are granted before a given word. Each of the other seven slots holds at most
  one pending word, and a word that a slot requests later is younger. So at most seven
  words are ahead, and the port grants one word every cycle while any is waiting (a
  word whose grant is registered no longer requests and is not counted). The word is
  granted in its first to eighth cycle.
* Within any 20 cycles at most eight words of a port complete (one per slot), so the
  port's queue never holds more than eight words. Round robin gives no such bound,
  because a member can be passed over by members whose words completed after its own.

The bound must hold before the member's second byte after the completing one. With the
completing byte on the lanes in cycle ``a``, the word is pending from ``a + 2`` and
the member must see its grant by ``a + 10``, because the byte of ``a + 10`` or later
meets a full spill in ``a + 11``. Oldest-first decides by ``a + 9`` and the member
sees the grant by ``a + 10``, for every member including 63, which leaves no spare
cycle. The overrun assertion checks this in every run. The testbench drives the eight
members of port 0 at the fastest legal pace with equal positions, so they complete
together every 21 or 22 cycles. Eight words queue at port 0 and the longest wait from
the word's completion to the decision is eight cycles, with no overrun. A settle cycle
before member 63's request would let its word be decided at ``a + 10`` and seen at
``a + 11`` when the other seven slots request in that cycle.

Multiframe check
^^^^^^^^^^^^^^^^

Positions mod 4,096 alias for members seven multiframes apart (``7 x 585 = 4095``), so
the write side also compares multiframe numbers. It watches one lane at a time, for
16 cycles each, so every column of every member passes the watch within 192 cycles.
After a restart from the alignment side, the first watched byte of the visited group
sets a reference multiframe number, and a later byte of that group whose number
differs from the reference by more than two (mod 4,096) sets the far flag. The group
test of the watched byte is registered before the comparison, so the flag rises one
cycle later than the byte's lane register, and a restart drops the test of its own
cycle.

Members whose positions are less than one multiframe (585 words) apart differ by at
most one multiframe number, and by two over the window, so they never set the flag.
Members that do not set it are at most four multiframes (2,924 words) apart, and a
spread of at most 136 words mod 4,096 is then also a spread of at most 136 words on
the full circle. Together with the spread check this accepts exactly the groups whose
positions lie within 136 words on the full circle.

Alignment
~~~~~~~~~

A group is a set of members with the same ``cfg_member_group``. Each group has one of
four states:

.. list-table::
   :header-rows: 1

   * - state
     - ``dsk_aligned``
     - table of the group
     - writes of its members
   * - ACQUIRE
     - 0
     - follows the configuration at each visit
     - written
   * - START (one cycle)
     - 0
     - held
     - written, overwrite check on
   * - ALIGNED
     - 1
     - held
     - written, overwrite check on
   * - FLUSH
     - 0
     - held
     - blocked

Rx reset puts every group in FLUSH. The member table (``dsk_member_in``,
``dsk_member_group``, ``dsk_member_sq``) is clock-gated per member and is loaded from
``cfg_member_enable``, ``cfg_member_group`` and ``spe_sq[5:0]`` only at the start of a
visit, and only for entries whose table group and configured group are both in
ACQUIRE. A member configured into a held group therefore stays out of the table and
the sweep reports it, instead of joining a group that the reader is running.

The member table, ``dsk_start`` and ``dsk_size`` have no reset. The reader uses them
combinationally while a group runs, so an rx reset must leave them as they are until
the reader has seen ``dsk_aligned`` fall. With every group in FLUSH after the reset
they stay held until the reader is idle. At power-up they hold arbitrary values, which
the reader ignores because no group runs before its first commit.

Acquisition runs as visits of 256 cycles. A visit goes to the first following group
that is in ACQUIRE and has at least one enabled member in the configuration (taken
from the sweep), or to the following group if there is none, so a lone acquiring
group is visited back to back.

.. list-table::
   :header-rows: 1

   * - step
     - action
   * - 0 to 7
     - table entries ``8k + q`` of acquiring groups follow the configuration at step ``k``
   * - 8 to 15
     - jump flags of the visited group's members are cleared one step later, at steps
       9 to 16, from a register (group in ACQUIRE only), and the multiframe check
       restarts at step 8
   * - 56 to 119
     - one pass over the 64 members, one a cycle, taken from the sweep register
   * - 123
     - the spread bound of the visited group is set to the lowest written position of
       the pass
   * - 128 to 250
     - the sweeps with snapshots at steps 128 to 240 (15 sweeps) measure the visited
       group's spread
   * - 251
     - decision, start word and its ring word
   * - 252
     - commit: the group goes to START if it has been in ACQUIRE since the visit began
       and the synchronised ``rd_idle`` is 1. A group lost during its own visit waits for
       the next visit, because its pass was taken before the loss.

The pass accepts the group when all of the following hold:

* it has at least one member, and every member in its table has ``spe_path_ok``,
  ``spe_mfi_valid``, ``spe_sq_valid``, is located, has not jumped since its clear and
  still matches the configuration and its SQ;
* no enabled member is configured into the group without being in its table;
* no two members have the same SQ, and the highest SQ is less than the member count,
  so the SQs are exactly 0 to X - 1 for X members;
* the multiframe check did not set the far flag;
* at least one of the 15 sweeps after the pass knew the group's spread, none found it
  above 136 words and none found a member below the spread bound (see the spread
  check).

The start word is the largest written position plus one, so no member's first
partial word after a jump or reset can be read. Its residue mod 4,096 is the first
member's position plus the largest distance plus one, and its residue mod 9 is that of
the member with the largest distance plus one. ``dsk_start`` is its ring word,
``dsk_size`` the member count and the group's SQ ranks are the members' SQs. They are
registered at the commit, one cycle before ``dsk_aligned`` rises.

Safe read limit
~~~~~~~~~~~~~~~

A sweep register takes eight members a cycle (member ``8k + q`` in lane ``q`` for
slice ``k``) and covers all 64 every eight cycles. A sweep lane holds the member's
expected word, pending flag, word mod 9, table entry, status flags, configuration and
SQ, and it derives the member's written position and its match against the table and
the configuration. It reads the member state after the grant registers, so a word
counts as written from the edge at which the member sees its grant, two edges before
the macro writes it.
The limit path uses it as follows:

* at the start of each sweep, every group's limit position ``start + limit`` is taken
  as a snapshot (12 bits, since a lap is a multiple of 4,096);
* for every swept member of the group, ``written - snapshot`` is reduced to three
  flags, at least 1, 2 and 3 words ahead, and ANDed over the sweep;
* ten cycles after the snapshot the group's target becomes ``limit at snapshot +
  ahead`` (0 to 3) if that is higher than the target. Written positions never fall
  while the group is aligned, so the target is a lower bound that can lag but never
  runs ahead;
* the limit steps by one word per cycle toward the target, never back, and
  ``dsk_limit`` is its Gray code register.

The target is held as a backlog of 0 to 3 steps beyond the limit, together with the
steps taken since each of the last two snapshots (counted up to 3). A raise happens
when ahead exceeds the steps since the evaluated snapshot plus the backlog.

A word written by the lag member is in ``dsk_limit`` at most 20 cycles after its
grant (8 to be swept, 10 to the target, 2 to the Gray register).

Spread check
~~~~~~~~~~~~

The spread of a group is the highest minus the lowest expected word of its members
(the word of each member's next byte). The expected word is used rather than the
written one, so that a word waiting for its port does not widen the spread. A group is
accepted only with a spread of at most 136 words and loses alignment when a sweep
finds more.

Each sweep lane adds the pending flag to the limit path's ``written - snapshot`` and
registers seven flags: the member lies at least 1, 2 or 3 words above the snapshot,
more than 136, 137 or 138 words above it, or below it. Over one sweep the first three
are ANDed and the others ORed for two groups, the visited group and one group in turn,
so each group is checked once every eight sweeps (64 cycles). The lowest member is
``low`` words above the snapshot (0 to 3, where 3 stands for 3 or more). When no member
lies below the snapshot and ``low`` is less than 3, the spread is known, and it is
beyond the limit exactly when a member lies more than ``136 + low`` words above the
snapshot.

* In START and ALIGNED the snapshot is ``start + limit``, which trails the lag member
  by 0 or 1 word in steady state. A spread beyond 136 words is a loss, counted and
  flushed like the others. Until the lag member has passed the start word some members
  lie below the snapshot, and the check waits.
* For the visited group in ACQUIRE the group's snapshot register holds a bound instead,
  set to the lowest written position of the pass at step 123. After each evaluated
  sweep it becomes that sweep's snapshot plus ``low``. The pass samples over 64 cycles,
  so the bound starts a few words low and reaches the lowest member after two or three
  sweeps. A sweep is evaluated after the next snapshot has been taken, so the bound of
  the evaluated sweep is kept in a copy.

A sweep reads the eight slices over eight cycles, in which a member gains up to two
bytes, and two members' byte counts differ by up to one byte more than their delay
depending on where their columns fall. With whole words, a delay of 541 bytes or less
is never read as more than 136 words, and a delay of 551 bytes or more always is once
the spread is known. In between the result depends on the members' byte phases, which
change every few cycles, so such a group may be refused, aligned and dropped within a
few sweeps, or kept (at 547 bytes the spread reads 137 words in 83% of cycles). The 15 sweeps of a visit
cover 120 cycles, longer than the 48 cycles of transport overhead in which no payload
byte arrives and the phases stand still.

Crossing rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - source
     - rule
   * - ``dsk_aligned``
     - register
     - synchronised by ``sync_bit`` in the reader; it qualifies every other rx to sys signal
   * - ``dsk_limit``
     - Gray register
     - at most one bit changes per ``rx_clk`` cycle while aligned; it holds its value
       from a loss until the writer sees ``rd_idle`` and then returns to 0 in one step
   * - ``dsk_start``, ``dsk_size``, member table
     - registers without reset
     - stable from one cycle before ``dsk_aligned`` rises until at least 15 cycles after
       it falls and the synchronised ``rd_idle`` is 1, across an rx reset too
   * - ``rd_count``
     - Gray register in the reader
     - ``sync_gray`` here, then converted and registered
   * - ``rd_idle``
     - register in the reader
     - ``sync_bit`` here; a rising edge while the group is in START or ALIGNED is a loss

The reader registers ``dsk_member_in`` and ``dsk_member_group`` every ``sys_clk`` cycle
and uses only this copy, so the paths from the member table end at a register next to
the crossing. The copy has settled before the reader needs it:

* A group's entries are stable from one ``rx_clk`` cycle before ``dsk_aligned`` rises,
  and the crossing bound brings them to the copy within that cycle. The first
  ``sys_clk`` edge that samples ``dsk_aligned`` high therefore samples settled
  entries too. The second synchroniser stage and the running register add two edges
  before the group runs. The second sample of the copy (below) is taken at the first
  of those two edges, and ``member_live`` reads both samples at the second, in the
  edge where the group starts to run.
* Every use of the copy is qualified by ``member_live``, which needs the group to run:
  the member counters and requests, the group that a B port registers with a grant,
  the lag flags behind the completion flags, the member 63 port, the distances and the
  slot membership. The completion flags are also cleared while the group is stopped.
* When ``dsk_aligned`` falls, the reader stops using the copy in the edge where the
  group stops running. The writer holds the table until it has seen ``rd_idle``, which
  rises nine cycles later at the earliest.

An entry changes only while its group and the group it moves to are both acquiring.
A sample taken during such a change can still mix the bits of the two group numbers
and name a third group that runs. The reader therefore registers the copy once more
(``member_group_again``), and ``member_live`` also requires the copy to equal that
second sample. Both are registers of ``sys_clk``, so the compare never reads the table
itself while an entry settles. Two samples one period apart never both fall inside the
settling time that the crossing bound allows, so a mixed value never makes a member
live. ``dsk_start``, ``dsk_size`` and ``dsk_member_sq`` are read
directly. The start word and the SQs are loaded into the cursor and the distances
while the group is stopped, for the last time in the edge where it starts to run, and
the size is read while the group runs.

The count in ``dsk_limit`` is not forced to 0 at a loss, because a multi-bit step
could be sampled half-way while the reader still sees ``dsk_aligned`` high. An rx
reset clears both registers asynchronously, so the reader must use a limit value only
after the same sample of ``dsk_aligned`` has passed two more register stages (or
otherwise see the fall of ``dsk_aligned`` first). The writer relies on the reader for:

* ``rd_idle`` low from the time it takes a group until it has flushed after the fall
  of ``dsk_aligned``, and 1 in ``sys_clk`` reset;
* ``rd_count`` held at 0 while ``rd_idle`` is 1;
* a word counted in ``rd_count`` only after both half-words of every member have been
  read from the B ports;
* while ``gfp_ready`` is high, every word finished within 36 ``sys_clk`` cycles after
  the synchronised ``dsk_limit`` includes it. For a 64-member group this covers both
  half-word blocks at the busiest B port (16 cycles), the macro and pin register (2)
  and sending the second block east after the first (about 11 each).

The write side relies on the payload lanes for:

* a member's bytes in index order, at least five cycles apart and at most three in any
  16 cycles;
* in any cycle, the three lanes of a lane group carrying members whose index div 4
  differs mod 4 (slot order with one latency for the three lanes of an extractor).

Loss causes and restart
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cause
     - detection
   * - a member's byte out of sequence (NDF, first byte after a path outage, overrun)
     - jump flag, seen by the next complete sweep
   * - ``spe_path_ok``, ``spe_mfi_valid`` or ``spe_sq_valid`` low on a member
     - next complete sweep
   * - a member disabled, moved to another group or given another SQ
     - next complete sweep (table against configuration)
   * - an enabled member configured into the group but not in its table
     - next complete sweep
   * - a spread of more than 136 words
     - sweep of the group in turn (once every 64 cycles), once the lag member has
       passed the start word
   * - a write that would overwrite a word the reader has not finished
     - at the A port, in the write cycle; the event reaches the alignment side one
       cycle later
   * - ``rd_idle`` rising (reader reset or flush)
     - synchronised edge
   * - rx reset
     - all groups in FLUSH, everything cleared except the member table, start words
       and sizes

A loss drops ``dsk_aligned`` and pulses ``dsk_loss_events[g]`` for one cycle. In
FLUSH, every write of the group's members is blocked, so a reader that has not yet
seen the fall can never fetch a newer lap. Writes of a jumped member are blocked
until an acquisition of its group clears the flag. FLUSH lasts at least 15 cycles and
ends when the synchronised ``rd_idle`` is 1. The group then returns to ACQUIRE with the
limit at 0, its table entries are released at the next visit, and a new start word is
chosen. An NDF that keeps the MFI and the SQ therefore realigns only after the reader
has flushed.

The overwrite check compares, at the port register, the expected word less one of the
word being written with the group's bound ``start + rd_count + 144`` (registered per
group from the synchronised ``rd_count``). A word at or past the bound would destroy
the first word that the reader has not finished, so its write is suppressed and the
group is lost. The event is registered at the port, with its group, before the nine
ports are collected per group, so the loss follows one cycle after the suppressed
write. Every write of that cycle is checked in the same way. A checked word lies
between about 290 words below the bound and the bound itself, so the difference is
taken over 10 bits. The check uses the reader's count as seen in the rx domain, which
lags the real one, so it errs on the safe side.

Ring margin
~~~~~~~~~~~

A member's C-4 bytes arrive at 2,340 per frame, one every 5.54 cycles on average, so
the 576 bytes of a ring span 3,190 cycles (30.77 µs). Because of the transport overhead
columns the shortest span of 576 consecutive bytes is 3,178 cycles (30.65 µs), found by
stepping through the line structure for several pointer values.

The front member (the one with the least delay) may write word ``W`` only when the
reader has finished word ``W - 144``, which the lag member delivers. The chain from the
lag's last byte of that word to the bound that the front member's write is checked
against is:

.. list-table::
   :header-rows: 1

   * - step
     - ``rx_clk`` cycles
   * - lane register and member register, request visible
     - 2
   * - A-port wait (eight cycles to the decision and the grant register)
     - 9
   * - sweep, target and chase to the Gray register
     - 20
   * - ``dsk_limit`` synchroniser and sampling
     - 3
   * - reader finishes the word
     - 36
   * - ``rd_count`` synchroniser, conversion, bound register and sampling
     - 5
   * - less the earliest write of the front member after its last byte
     - -4
   * - total loop
     - 71

With a differential delay ``D`` between the lag and the front member, the lag's byte
arrives ``D`` after the front member's, and the front member's byte 576 positions later
arrives at least 3,178 cycles after its own. A ``gfp_ready`` stall of ``S`` cycles
holds ``rd_count`` for ``S`` cycles. No write is suppressed when

``D + S <= 3178 - 71 = 3107 cycles``

Pointer wander needs no allowance of its own, because the spread check also holds
while the group is aligned. A decrement on the front member and an increment on the lag
(6 bytes, 33 cycles) that take a group past 136 words make it lose alignment. At 541
bytes (2,997 cycles), the largest spread that is always kept, ``S`` is 110 cycles, and at
544 bytes (3,013 cycles) it is 94. The stated allowance is 66 cycles, which holds up to
548 bytes (3,035 cycles, ``S`` = 72), so it covers every group that is always kept and
keeps 44 cycles (8 bytes) for a delay beyond 541 bytes that no sweep has reported yet. At
549 and 550 bytes, which a sweep reads as 136 words only while the byte phases are
against it, ``S`` is 66 and 61 cycles until the spread check drops the group. The
last step of the loop counts the grant register, which delays the front member's
earliest write by one cycle. A longer stall there ends in an overwrite loss, with no
stale word read.

Every cycle that the reader takes beyond 36 to finish a word comes off ``S``. The
blocks that each member fetches during a stall count as read, so at 181 pointer steps
``dr6`` passes a single stall of 200 cycles and overruns at 201.

Stalls add up until the reader has worked off its backlog, so ``gfp_ready`` must stay
high between two stalls for as long as the slowest group of the grouping takes to
clear one. A 64-member group arrives at 11.56 bytes a cycle against 12 sent, so a
backlog of ``n`` cycles takes about ``26 n`` cycles. A grouping whose groups need ``N``
slots per 11.08 cycles (see Schedule) takes at least ``66 N / (11.08 - N)`` cycles for a
stall of 66. A group with seven members on one B port is also limited by its fetch
(see Port load bound). We measured repeated stalls of 66 cycles at equal clocks, with
the members of every group spread evenly over 181 pointer steps in a random order,
random SQ orders and a random base pointer, from about 1,000 cycles after the groups'
first words for six frames, eight runs for each high time. Whether a stall is worked
off in time follows the phase of the stall period (high time plus 66) against the
block time (11.08 cycles): a period close to a whole number of block times meets the
fetches in the same phase at every stall. Each high time below except that of the
seven one-port groups was therefore tried with the periods next to whole numbers of
block times in the 25 cycles above it, and at longer spacings, with no loss in any run
(run stall-spacing). In later runs with arrangements drawn at random (run
stall-arrangements), the one-port group alone held at every high time from 273 to 345
cycles (280 runs), and the rows of ``N`` = 10.67 other than the seven one-port groups,
and those of 18, 14 and 30 and of 60 and 4 members, held from their figure to about 250
cycles above it (120 runs each). The last column gives a high time that lost
alignment: the longest seen for the one-port group alone and for the seven one-port
groups, and for the others one from earlier runs on the RTL of 0220425:

.. list-table::
   :header-rows: 1

   * - grouping
     - ``N``
     - high between stalls, no loss
     - loss
   * - one group of 64
     - 10.67
     - 1,800
     - 1,500
   * - eight groups of eight, paths dealt in turn
     - 10.67
     - 1,800
     - 1,500
   * - one-port VC-4-7v alone
     - 1.17
     - 300
     - 272
   * - one-port VC-4-7v beside 57 members
     - 10.67
     - 1,800
     - 1,500
   * - seven one-port groups beside 15 members on ports 7 and 8 and path 63
     - 10.67
     - 3,000
     - 2,380
   * - 18, 14 and 30 members, dealt in turn
     - 10.33
     - 1,200
     - 900
   * - 60 and 4 members
     - 11.0
     - 9,500
     - 8,000

The one-port group alone lost alignment at high times of 210 to 272 cycles, and not at
200 or from 273 to 345 cycles (280 runs between 271 and 345; 600 the longest tried):
with a high time in that band its backlog grows in some phases and not in others. The
seven one-port groups beside 15 members lose alignment in a band too, and where it
ends is not known: one arrangement (run stall-arrangements) lost alignment at 2,367,
2,369 and 2,380 cycles in some phases of the stall period and not at 2,390, 2,400,
2,450, 2,500, 3,000 or 4,000 in one phase; 296 runs of random arrangements between
2,350 and 2,600 cycles found that loss at 2,367 and no other, and random arrangements
held at 2,700 and 3,290 (run stall-spacing). The table gives 3,000 cycles, which lies 620 cycles above the longest loss seen and was
not tried in every phase within 25 cycles above it. The schedule serves the group
furthest behind first (see Schedule), so the groups of a grouping work off a stall
together. Every high time in the table lies 5% to 32% above the bound, except those of
the one-port group alone, which its fetch limits, and of the seven one-port groups
(75% above). The one-port groups of the seven-group grouping take slots only as their
fetch allows, which costs that grouping more than the others with the same ``N``: it
lost alignment at 2,380 cycles, where the others hold at 1,800. No spacing is given for a
grouping that the table does not list.

Acquisition takes the spread from the sweeps and not from the pass, because the pass
samples the members over 64 cycles, in which a member gains up to 12 bytes, and would
read a spread up to three words too wide.

Size
~~~~

Most flops are the member word and byte banks (64 x 62) in ``dsk_write`` and the member
table (64 x 10) in ``dsk_align``. The larger logic blocks are the nine port multiplexers (53 bits from eight
slots each), the sweep multiplexer (40 bits from eight slices), the sixteen feeds, the
64 members' sequence comparators and the twelve lane position adders. The cell and flop
counts of both units are given in Planned size.

Deskew read
-----------

The read side of the deskew buffer (``dsk_read``) runs on ``sys_clk``. It reads
each member's ring through the nine B ports, one half-word (two rows) of one member
at a time, and turns the member columns into each group's byte stream: row ``n`` of
every member in SQ order, then row ``n + 1``. Words leave east 12 bytes at a time on
``gfp_data`` with valid/ready. Every word is full and carries one group.

Bytes stay in buffers indexed by member and loaded straight from the pin registers, so
that a B port serves any grouping of members (design review, DR-2). Every member tracks
where its next byte falls in the current word of its group, and two 6-lane networks pick
one byte per member each. The reader builds no tables and runs no sweep, so a group is
served as soon as it runs.

The unit is built from five modules:

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``dsk_read``
     - synchronisers, copy of the member table, group state (idle, running, flushing),
       ``member_live``, ``rd_count``, ``rd_idle``
   * - ``dsk_read_fetch``
     - per-member block counters, requests, block completion, group backlogs, member 63 routing
   * - ``dsk_read_port``
     - one per B port: oldest-first grant, address, read tags
   * - ``dsk_read_columns``
     - B port pin registers, two half-word buffers per member, clock gates
   * - ``dsk_read_output``
     - schedule with its lead group, group cursors with their ring words, member placement,
       network stage, byte-lane networks, tails, east register and skid entry

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``sys_clk``, ``rst_n``, ``test_mode``
     - 1 each
     - in
     - clock, synchronised ``sys_rst_n``, scan mode for the clock gates
   * - ``dsk_aligned``
     - 8
     - in
     - synchronised here with ``sync_bit``
   * - ``dsk_limit``
     - 8 x 12
     - in
     - Gray, synchronised here with ``sync_gray``
   * - ``dsk_start``, ``dsk_size``, ``dsk_member_group``, ``dsk_member_in``, ``dsk_member_sq``
     - as sent
     - in
     - held stable by the writer while the group runs; ``dsk_member_group`` and
       ``dsk_member_in`` are copied into registers every cycle
   * - ``rd_count``
     - 8 x 12
     - out
     - Gray count of words read out of the ring by every member of the group
   * - ``rd_idle``
     - 8
     - out
     - register, 1 in reset and while the group holds nothing
   * - ``dsk_b_read``, ``dsk_b_addr``
     - 9, 9 x 10
     - out
     - registers, macro ``k`` at ``[k]`` and ``[10k +: 10]``
   * - ``dsk_b_data``
     - 9 x 32
     - in
     - registered at the pins with no logic in front
   * - ``gfp_data``, ``gfp_group``, ``gfp_valid``
     - 96, 3, 1
     - out
     - registers, byte lane 0 in ``[95:88]``
   * - ``gfp_ready``
     - 1
     - in
     - ignored while ``rst_n`` is low

Blocks and counters
~~~~~~~~~~~~~~~~~~~

A block is one half-word of every member of the group: block ``i`` holds rows
``2i`` and ``2i + 1`` and comes from ring word ``i div 2``, bits ``[31:16]`` for even
``i`` and ``[15:0]`` for odd ``i``. Block ``i`` goes into buffer ``i mod 2`` of each
member, so the buffer number equals the half-word number. Row ``2i`` is the upper
byte of the half-word.

Each member keeps two block counters modulo 4, counted from its group's output
block of the previous cycle: the next block to grant and the next block whose row 1
is released. Both step back by one in the edge after the output block moves on, as
shown by the registered ``out_advanced``, so a member never needs its group's block
number and no counter depends on ``gfp_ready``. A block counts as arrived in the edge
of its grant, so the grant count is also the arrival count. The grant count never
reaches 4, because a member asks only while it holds fewer than two blocks and the
next block whose row 1 it releases is at most one ahead of the output block. The
release count can trail the output block by one while a captured slot waits at the
east port, and the held count (grant less release, modulo 4) allows for that. A
member also keeps the buffer parity of its next row 0 byte and of its next row 1
byte. A member asks for its next block when:

* it is live (enabled in the table and its group runs),
* it holds fewer than two blocks (granted but not released), and
* the block's word is below the synchronised limit. Each group registers four flags
  from the previous cycle's output block, set when at least 1, 2, 3 or 4 blocks from
  it lie below the limit, and the member's grant count selects one. The compare is
  therefore exact and at most one cycle late.

A member that holds no block and stands at an even block asks for the whole ring
word. Its port reads the word once and loads both buffers, and the grant count moves
on by two. The second block lies in the same word, so the limit flag of the first
covers it. Groups that wait at their limit therefore refill both blocks of a word
with one read per member.

The completion flags of a group are the OR over its live members of "block ``k``
not yet granted", worked out from the grant counts for ``k`` = 0 to 3 blocks after
the previous output block, and taken one place up when ``out_advanced`` is set.

A member releases a buffer when its row 1 byte of that block is captured for the
east port or the tail, and flips its row 0 parity when its row 0 byte is
captured. The two parities select which buffer feeds the member's row 0 and row 1
byte.

Read scheduling
~~~~~~~~~~~~~~~

Port ``k`` has eight request slots: slot ``j < 7`` is member ``k + 9j``, slot 7 is
member 63 when its next ring word ``a`` has ``a mod 9 = k``. Member 63's port is
registered, so after each grant its request waits one cycle. Each port grants the
oldest pending request. A request that returns after a grant counts as new. The age
order is a 28-bit triangular matrix per port, and equal ages go to the lower slot.

The read pipeline is fixed, counted in ``sys_clk`` edges from the grant:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - grant registered, block counted as arrived
   * - 2
     - ``dsk_b_read`` and ``dsk_b_addr`` registered, completion flags registered
   * - 3
     - macro samples the address, next group picked
   * - 4
     - data in the pin register, select registers loaded (the slot is captured in
       the cycle after this edge at the earliest)
   * - 5
     - data in the member buffer, network stage registered (it reads the buffer in
       the cycle after this edge)

The address of member ``m < 63`` is ``144 * (m div 9) + a``, of member 63
``1008 + a div 9``, with ``a = (start + word) mod 144``. The grant carries the block
counted from the output block of the grant cycle, and the port takes one off when
that block has moved on by the time it forms the address. A block lies in the ring
word of the output block or in one of the next two. The output keeps these three
ring words for each group, with the first divided by 9 into quotient and remainder,
and steps them with the cursor. The port forms the three candidate addresses and the
block picks one, and member 63's port is the remainder plus 0, 1 or 2, modulo 9. The
completion flags run three edges ahead of the data, because the network stage reads
the member buffers a cycle after the capture, which is the cycle after the buffer is
loaded.

Port load bound
~~~~~~~~~~~~~~~

A member's bytes arrive at 2,340 per 125 µs frame, one row every 5.54 ``sys_clk``
cycles, so it asks for one block every 11.08 cycles at full rate. Port ``k`` serves
members ``k + 9j`` (seven of them) and one ninth of member 63's words, which is 7.11
reads per 11.08 cycles or 64 % (72 % if member 63 is counted as a full member). This
holds for any grouping of members. With oldest-first grant a request waits at most
seven cycles behind the other slots of its port, and member 63 one cycle more.

The slowest case is a group whose members share one port (a VC-4-7v on paths 0, 9,
..., 54). Its members release a block within one or two words and refetch it through
one port, one grant a cycle, and the group waits for the last of the seven. After a
stall of 1,500 cycles it drains at 1,440 to 1,620 bytes per kcycle in 200-cycle
windows (1,560 on average) against the 1,264 it needs at full rate, so a backlog of
``n`` cycles takes about ``4 n`` cycles to clear, more in some phases of the stall
against the block fetches: repeated stalls of 66 cycles needed up to 273 cycles of
``gfp_ready`` high between them (see Ring margin). Seven members of a larger group on
one port refill more slowly. The 30-member group of three in-phase groups of 18, 14
and 30 members, seven of whose members sit on each of ports 2 and 5, drains at 5,650
bytes per kcycle on average against 5,417 after a stall of 1,500 cycles, once the two
smaller groups have caught up. All figures were measured at equal clocks.

Transposition
~~~~~~~~~~~~~

Each member has two 16-bit buffers, 2,048 flops in all, loaded from its port's pin
register (member 63 from whichever port read it). Buffer 0 always takes bits
``[31:16]`` and buffer 1 bits ``[15:0]``, so a whole-word read loads both at once.
Each buffer has its own ``clk_gate`` with ``test_mode`` on the test pin, so the
buffers carry no enable multiplexers. Per member, the row 0 byte and the row 1 byte are taken from the buffer
given by the member's parities.

Output order and member placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream of a group of ``s`` members places row ``r`` of the member with SQ rank
``q`` at byte ``n = r * s + q``. Word ``w`` carries bytes ``12w`` to ``12w + 11``,
byte ``12w + l`` in lane ``l``.

Each member keeps a 6-bit distance ``d`` from the first byte of its group's current
word to its own next byte, loaded with its rank while the group is stopped. For a
group of six or more members:

* the next byte is due in this word when ``d < 12`` and then sits in lane ``d``,
* a second byte of the member sits in lane ``d + s`` when that is below 12, which
  needs ``s < 12``,
* the first byte is row 0 when both parities are equal and row 1 otherwise, and the
  second byte is the other row,
* when the word is captured, ``d`` moves to ``d - 12`` if nothing was due, else to
  ``d + s - 12`` or ``d + 2s - 12`` for one or two bytes taken.

Two bytes of one member lie ``s >= 6`` apart, so a member has at most one byte in
lanes 0 to 5 and at most one in lanes 6 to 11. Each member therefore offers one low
byte (its first byte when that lies in lanes 0 to 5) and one high byte (its first byte
in lanes 6 to 11, or its second byte). Lane ``k`` of the low half is the OR over the
64 members of the low byte gated by "low lane is ``k``", and the high half likewise.
The gating includes the member belonging to the group in the select registers, so
the networks need no member numbers. That membership is registered with the slot
from ``member_live`` and the reader's copy of the table (one flag per member, loaded
with the select registers), so no path runs from the member table to the networks or
to ``gfp_data``.

Groups of fewer than six members take one block per slot. The block's ``2s`` bytes
are placed after the ``t`` bytes already in the group's tail. When ``t + 2s`` reaches
12 the word is sent (tail bytes in lanes ``0`` to ``t - 1``) and the rest goes back
into the tail, otherwise the whole block goes into the tail. For these groups ``d``
holds ``(t + q) mod 12`` and moves by ``2s`` modulo 12 per slot. The row 0 byte goes
to the low network at index ``d mod 6`` and the row 1 byte to the high network at
index ``(d + s) mod 12 mod 6``. The at most five row 0 bytes sit in adjacent lanes, so
their indices differ, and the same holds for row 1. Output lane ``l`` takes the high
network when it carries a row 1 byte (always for lanes 6 to 11 of a larger group) and
the low network otherwise, at index ``l mod 6``. The tail holds up to 11 bytes per
group and never carries bytes across a restart.

A member releases its row 1 buffer and flips its row 0 parity from its own placement
when the word is captured, so no release decoding by lane is needed.

The placement is worked out in the cycle of the select registers and registered at
the capture into the network stage: per member a low and a high flag, each with its
3-bit network index and the row it takes, 768 flops, and the two parities of the
capture cycle, which select the member buffers during the network stage. The stage
takes every captured slot in the next cycle and never waits. A released buffer is
reloaded five edges after the capture at the earliest, so the network stage still
reads the bytes that were captured. The two networks, the lane choice, the tails and
the skid multiplexer make up the network stage, in front of the east port. The lane
choice of a small group (high network, from the tail, to the tail) is worked out from
the slot's tail count and size in the cycle of the select registers and registered
with the rest of the network stage.

When a word is captured, each member's new distance is one of three sums formed in
parallel: ``d + 2s`` for a small group or ``d + s - 12`` for one byte, ``d + 2s - 12``
for two bytes (and for a small group that passes lane 11), and ``d - 12`` when nothing
was due. A small group takes ``d + 2s - 12`` unless it is negative.

Schedule
~~~~~~~~

The output takes at most one slot a cycle. A group is eligible when it runs and the
blocks its next slot needs have arrived for every member (block completion is the OR
of per-member lag flags, registered). The group for the next cycle is chosen one
cycle ahead, from the state each group will have after the current slot, so the
selection is not in series with the lane logic. It is the lead group when the lead is
eligible, and otherwise the next eligible group in round robin order. Both outcomes
of the current slot (sent or held) are worked out, and ``gfp_ready`` only selects
between the two picks. The placement has the cycle of the select registers, and the
networks a cycle of their own between the placement and the east port.

Every group receives a block each 11.08 cycles whatever its size, so the blocks that
wait below a group's limit (its backlog) tell how long its oldest bytes have waited.
Among groups at equal delay, the one with the largest backlog is the nearest to
overrunning its ring. The fetch registers each group's backlog, up to 15 blocks, from
the subtraction that also gives its read flags. A scan compares one group's backlog a
cycle with the lead's and makes that group the lead when it has strictly more, so
groups with equal backlogs keep one lead. A lead at 15 takes no precedence, because
15 stands for any larger backlog. After a stall far beyond the allowance every group
then reads 15 and round robin serves them all. The lead costs 42 flops: four backlog
bits per group, and the scan, the lead and its level.

Per block time (11.08 cycles at full rate) a group of ``s >= 6`` members needs
``s / 6`` slots and a smaller group needs one. Every group keeps full rate when the
sum over all groups is at most 11.08. One 64-member group needs 10.67, eight groups
of eight need 10.67, the VC-4-7v beside a 57-member group needs 10.67. A 62-member
group beside a 2-member group needs 11.33 and falls behind, which ends in an
overwrite loss on the write side.

After a stall of the allowance every group is behind by about the same time. A share
of the slots per group, or per block of each group, does not keep the groups
together, because the one-port groups take slots only as often as their fetch lets
them (see Port load bound). Serving the group furthest behind first keeps the
backlogs within four blocks of each other (sampled every 200 cycles, seven one-port
groups beside 15 members, stalls 2,000 cycles apart), and they come down together at
the rate that the grouping's surplus ``11.08 - N`` allows (see Ring margin).

Valid and ready
~~~~~~~~~~~~~~~

The pipeline advances as it would with the east register right after the select
registers: a shadow flag takes the valid that such a register would have, and the
pipeline advances when the shadow flag is low or ``gfp_ready`` is high. Slots are
therefore captured, blocks released and ``rd_count`` moved in the same cycles as
without the network stage, and words reach ``gfp_data`` one cycle later. While the
shadow flag is high and ``gfp_ready`` low, the select registers and member distances
hold and no byte is released. Fetching continues until every member holds two
blocks.

The shadow flag takes a word only while it is low or sending. The words in the east
register, the skid entry and the network stage then never exceed the shadow flag by
more than one: a cycle with ``gfp_ready`` high removes one from each side, and a cycle
with it low adds none. So at most two words wait at the port, in the east register
and one skid entry (99 flops), and the port never loses a word. While ``gfp_valid``
is high and ``gfp_ready`` low, ``gfp_data``, ``gfp_group`` and ``gfp_valid`` hold.

The group cursors, the member distances, the tails and the select registers sit
behind clock gates whose enables depend on ``gfp_ready``. The gate latches its enable
while ``sys_clk`` is low, so ``gfp_ready`` must be stable from the falling edge (it has
4.3 ns of input delay). A bench that drives ``gfp_ready`` in the same simulation step as the rising
edge, and lets ordinary flops see the new value at that edge, sees the gated banks
disagree with the rest. ``gfp_data`` is an ordinary enabled register for this reason.

Restart and flush
~~~~~~~~~~~~~~~~~

Each group is idle, running or flushing. It starts running when the synchronised
``dsk_aligned`` is high while idle, and ``rd_idle`` falls in the same edge. Requests
start in the next cycle. When the synchronised ``dsk_aligned`` falls, the group
flushes for eight cycles: its member counters, distances, cursor, tail count,
completion flags and ``rd_count`` return to their start values at the first flush
cycle, reads still in flight are ignored, and a slot of the group in the select
registers is dropped. ``rd_idle`` then rises, at least six cycles after ``rd_count``
reached 0. A word already captured when the loss arrives (in the network stage, the
skid entry or the east register) is still delivered. ``rst_n`` low clears every group
at once and sets ``rd_idle``, which the writer treats as a loss.

Read count
~~~~~~~~~~

``rd_count`` counts words whose two blocks have been read out of the ring by every
member, from the completion flags and the output block of the previous cycle. It
moves by at most one word a cycle and never back while the group runs, since a
member reads at most one ring word a cycle and in order. ``rd_count`` is registered
in the edge in which the macro takes the address of the last block of a counted
word, and the writer sees it at least two ``rx_clk`` edges later, through
``sync_gray``.

Timing
~~~~~~

A placed path across the east zone has room for ten to twelve cells, so every
register-to-register path of the reader is kept to about ten, and no late signal passes
through deep logic:

* The member table reaches the reader's copy directly; ``member_live`` reads the copy
  and its second sample through one compare. ``dsk_start``, ``dsk_size`` and ``dsk_member_sq`` reach the cursor, slot and
  distance registers through a few cells. All of these paths fall under the crossing
  bound.
* ``gfp_ready`` arrives 4.3 ns into the cycle. It reaches each group's cursor only
  through the group's clock gate, the member counters not at all, and every other
  register through a final select between outcomes worked out without it. The two
  release outcomes of each member are kept as separate wires so that synthesis cannot
  fold the capture into the counter.
* A B port ORs the one-hot grant into its grant register and picks one of three
  addresses formed beforehand. The pick is also kept one-hot, which keeps the decode
  of the picked group's size and tail out of the binary pick's load.
* The lead is a register, and the backlogs it is found from are registered beside the
  read flags, so the lead adds one select at the end of the pick. A yosys mapping to
  generic gates of ``dsk_read_output`` alone gives the same longest path (23 gates,
  into the pick) with and without the lead, and the backlog takes 24 gates from the
  limit and the output block against 25 for the read flags.
* The Gray limit is converted by a four-level prefix of XORs, kept as wires, because
  synthesis otherwise shares it into a chain of eleven.

Numbers for verification
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - east capacity
     - one 12-byte word a cycle; full rate for every grouping whose slot need is at most 11.08, less beyond it
   * - full rate, 64 members
     - 11,556 bytes per kcycle, shares in proportion to members
   * - slot budget per 11.08 cycles
     - sum of ``s / 6`` (``s >= 6``) plus one per group below six, at most 11.08
   * - request wait at a B port
     - at most 7 cycles
   * - limit to ``rd_count``
     - at most 25 cycles from the synchronised limit (27 from the pin in the testbench)
   * - group start
     - requests from the cycle after the synchronised ``dsk_aligned`` is seen
   * - flush
     - ``rd_idle`` 9 cycles after the synchronised ``dsk_aligned`` falls
   * - stall allowance beyond the ring margin
     - the blocks fetched during the stall; ``dr6`` passes 200 cycles and overruns at 201
   * - drain of a one-port VC-4-7v after a stall
     - 1,440 to 1,620 bytes per kcycle in 200-cycle windows, against 1,264
   * - stall allowance with 64 rows of margin
     - 64 x 5.54 - 25 = 330 cycles

A stall adds to the differential delay budget of the write side. With the write
side's loop at 29 µs, the reader's 25 cycles against the 36 it assumes raise the
stall allowance from 66 to about 77 cycles. Stall recovery is given under Ring margin.

Size
~~~~

The member buffers (2,048 flops), the placement registers (768), the table copy with its
second sample and ``member_live`` (512), the ring words with their quotient and remainder
by 9 (192) and the east register with its skid entry (99) hold about half of the unit's flops.
The networks are 12 lanes x 8 bits x 64 members, about 6,100 two-input AND terms, which
the mapping turns into about two cells each. Member placement costs about 230 cells per
member. Together they are about half of the unit. The cell and flop counts are given in
Planned size.

Deskew protocol models
----------------------

The ordering and restart rules between the deskew writer (``rx_clk``) and reader
(``sys_clk``) are checked with two Murphi models in ``model/murphi``. Both describe one
group of two members with a ring of 4 words and counts modulo 8, so two members meet at
one A port and the ring wraps inside a few words. Every clock edge is one rule. A crossing
register that changed since the far side last sampled it is taken bit by bit as its old
or its new value, so a multi-bit step (a reset, the return of the limit to 0) can be seen
half-way. ``make -C model/murphi`` runs both (rumur, C built with ``-O2 -mcx16``).

Models
~~~~~~

* ``deskew_handshake.m`` holds the crossing signals (``dsk_aligned``, ``dsk_limit``, the
  start word, ``rd_count``, ``rd_idle``), the writer's group states, member jumps, and
  ``rx_rst_n`` and ``sys_rst_n`` at any time. A member produces whole words and the limit
  chases the lag member with no sweep delay.
* ``deskew_pipeline.m`` follows the writer cycle by cycle: lane register, word register
  and spill byte, oldest-first grant with the age bit, port register with the overwrite
  check, sweep register, ahead flags, snapshot, target and chase counter. It has no
  resets and no line jumps, since the handshake model covers them, and it is cut further
  to finish in five minutes (see below).

Properties:

* data: a finished word is the expected word of the current alignment, written with all
  its bytes in sequence;
* ownership: no macro write replaces a word the reader has not finished;
* order: words finish one at a time in count order, none repeated or skipped;
* deadlock: from every state the group can be aligned again with the reader running;
* unexpected messages: ``rd_idle`` falling while the writer acquires or starts, the start
  word replaced while the reader runs, ``dsk_aligned`` seen high while the reader drains;
* pipeline only: a pending word is written before the member's next word completes.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - clocks
     - states
     - time
     - result
   * - handshake, writer flush 15 cycles
     - edges alternate
     - 1,819,202
     - 183 s to 193 s
     - no error, liveness proved
   * - handshake, writer flush 15 cycles
     - up to 2 edges of one clock in a row
     - about 9.1 million
     - 220 s
     - no safety error, liveness not finished in 5 minutes
   * - pipeline, cut as listed below
     - edges alternate
     - 1,396,093
     - 173 s (35 s search, the rest liveness)
     - no error, liveness proved

Cutting the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model keeps the parts that make requests collide: two members on one A
port, the oldest-first grant with its age bit, the sweep one member a cycle behind the
line, the snapshot and the chase counter, and the overwrite check on the port register.
Most of the time goes to the liveness proof, which runs on one thread after the search,
so the state count has to stay well below the handshake model's two million.

The model that gates ``make -C model/murphi`` therefore leaves out:

* words of more than one byte. No word is ever partial and the byte order inside a word
  is not checked. A member finishes a word every second ``rx_clk`` edge, so two members
  keep the A port busy on every edge.
* reader stalls and fetches of the two members on different ``sys_clk`` edges. The
  reader fetches both cells of word ``rd_count`` together as soon as the limit allows,
  one word in three ``sys_clk`` edges. That is slower than the line, so the ring still
  fills and the overwrite check and the loss it raises are exercised.
* a decision held for more than one ``rx_clk`` edge. The commit comes on the next edge
  or the decision is dropped, so at most one word per member is granted between them.
* the extra edge of delay when a one-bit step of ``rd_count`` or ``dsk_limit`` is
  sampled old. Such a step is always taken new; multi-bit steps (the returns to 0) are
  still sampled bit by bit.

The ring stays at 4 words and the counts modulo 8. With a ring of 2 words the start word
is overwritten by a word granted before the commit, and with counts modulo 4 a two-word
distance between the members reads as one behind. The RTL bounds the wait from the
decision to the commit by the acquisition pass, which the model does not have. A decision
held over four words could wrap the 4-word ring, so the model commits on the next edge or
drops the decision.

Seeded fault
~~~~~~~~~~~~

A copy of the pipeline model whose sweep keeps the member furthest ahead, instead of
the one furthest behind, lets the limit run ahead of the lagging member. The model
reports it as a word finished by the reader that one member never wrote. The fault is
not kept in the model.

A second copy grants slot 0 whenever it requests, in place of the oldest-first grant,
and passes. With two members on one A port a member requests at most every second edge,
so slot 1 never waits more than one edge and its next word cannot complete before the
grant. The grant order is therefore not observable in this model. It matters with the
eight slots of a real port, which the wait bound (Deskew write side, Wait bound on the A
ports) and the testbench case with eight members on port 0 cover.

Rules the RTL must follow
~~~~~~~~~~~~~~~~~~~~~~~~~

The models pass only with these rules, so they belong to the specification:

* The writer stays in FLUSH longer than the round trip from a last sample of
  ``dsk_aligned`` high to ``rd_idle`` low seen back on ``rx_clk``. With one clock running
  at up to twice the other, 8 cycles fail and 15 pass. A reader that catches the last
  cycle of an aligned pulse has then already lowered ``rd_idle`` before the writer leaves
  FLUSH.
* A ``sys_rst_n`` pulse must hold ``rd_idle`` high over at least two ``rx_clk`` edges.
  With a shorter pulse the reader restarts on the still-high ``dsk_aligned`` before the
  writer sees the rising edge, and stale words leave. The 80 ns minimum gives eight.
* The reader must not finish a word from a limit sample until ``dsk_aligned`` has been
  sampled high at least once more. After ``rx_rst_n`` the limit can be sampled
  half-way with ``dsk_aligned`` still high, and the reader's distance modulo the count
  then wraps to a full allowance. The read made on it is safe only because it is
  dropped with the group.
* After ``sys_rst_n`` the reader starts again on a ``dsk_aligned`` that is still high.
  Its first fetch must come later than the writer's reaction to the ``rd_idle`` edge
  (four ``sys_clk`` cycles in the model, one table sweep of 64 cycles in the RTL).
* Words granted between the decision and the commit of an acquisition at or past the
  start word are data of the new alignment and are kept. Words before it are never read.
* ``dsk_limit`` returns to 0 only when FLUSH ends, with the reader idle, and stays 0
  until ``dsk_aligned`` rises again.

Directed testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~

The narrowest margins that the models found are covered by these directed cases:

* ``rx_rst_n`` asserted in the first ``rx_clk`` cycle after ``dsk_aligned`` rises, so
  the reader catches a one-cycle aligned pulse. Expected: no word leaves, the group
  aligns again after ``rd_idle``.
* ``sys_rst_n`` at its 80 ns minimum while a group runs, released so the reader sees
  ``dsk_aligned`` still high. Expected: one loss, no stale word east, realigned.
* ``rx_rst_n`` while the limit is at a count whose Gray code differs from 0 in two or
  more bits. Expected: no word east from beyond the old limit.

APB registers
-------------

``apb_regs`` is an APB3 slave on ``pclk``. It keeps ID, ALARM and IRQ_ENABLE itself
and reaches two banks in the other clock domains. The line-side bank
(``apb_bank_rx``, ``rx_clk``) holds FRAMER, LOF_FRAMES, the counters, the loss
counts and aligned bits of GROUP_STATUS, the MEMBER table and the PATH_STATUS
multiplexer. The system-side bank (``apb_bank_sys``, ``sys_clk``) holds the reader
activity bit of GROUP_STATUS. Counters and status stay in their source domain, so
only the access itself crosses.

Register access
~~~~~~~~~~~~~~~

``prdata``, ``pready`` and ``pslverr`` come straight from pclk registers, because the
APB budget is 10 ns each way. An access starts in the first cycle with ``psel`` high
while the slave is idle, which is normally the setup phase. ``penable`` is not used.

- A local register or an unlisted address completes in the first access cycle, with no
  wait state. ALARM and IRQ_ENABLE are written at the start of the access.
- A bank access captures ``paddr[11:2]``, ``pwrite`` and ``pwdata`` into held registers,
  raises the bank's request and waits for its acknowledge. GROUP_STATUS goes to both
  banks at once and its data is the OR of the two answers.
- The bank synchronises the request, performs the read or write in one cycle
  (``strobe``), loads its read data register and raises the acknowledge. The line-side
  bank copies the held address while the synchronised request is high, registers each
  page's read word in the strobe cycle and loads the read data and raises the
  acknowledge one cycle later, because its path page gathers status from the whole die. The pclk side
  takes the read data when the synchronised acknowledge is high and drops the request.
  The bank drops its acknowledge when it sees the request low.

The handshake is four-phase. A new request is raised only when both the request and the
synchronised acknowledge of that bank are low, so an acknowledge left from an earlier,
abandoned access can never complete a later one. The held registers are only loaded in
that state too.

.. list-table:: Access times at nominal clocks (pclk 20 ns, rx_clk and sys_clk 9.645 ns)
   :header-rows: 1

   * - access
     - wait states
   * - ID, ALARM, IRQ_ENABLE, unlisted address
     - 0
   * - line-side or system-side bank, or both (GROUP_STATUS)
     - 6 or 7 depending on the clock phases (system-side bank); one rx_clk cycle more
       for the line-side bank
   * - bank in reset
     - 0, ``pslverr`` = 1
   * - first access after presetn (with or without the bank resets)
     - 7 to 8 (measured)

Writes to read-only bank registers (FRAMER, counters, GROUP_STATUS, PATH_STATUS) still
make the handshake and are ignored by the bank. A write to MEMBER m or LOF_FRAMES takes
effect in the bank's strobe cycle, before the access completes. The counters are 32-bit
(loss counts 8-bit), wrap, and add their inputs one rx_clk cycle after they arrive (B3
two cycles, since the four extractor counts are summed first). INC_COUNT, DEC_COUNT and
NDF_COUNT add the 4-bit count on ``ptr_*_events``, MFI_COUNT the number of bits set in
``mfi_errors``. FRAMER bit 1 (OOF) reads as the inverse of ``line_inframe``.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The APB crossings and their synchroniser instances are listed below.

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - kind
   * - ``rx_request``, ``sys_request``
     - pclk
     - rx_clk, sys_clk
     - ``sync_bit`` (``u_bank_rx/u_request``, ``u_bank_sys/u_request``)
   * - ``held_address``, ``held_write``, ``held_wdata``
     - pclk
     - rx_clk, sys_clk
     - qualified by the synchronised request; also feed the MEMBER and LOF_FRAMES flops
   * - ``rx_acknowledge``, ``sys_acknowledge``
     - rx_clk, sys_clk
     - pclk
     - ``sync_bit`` (``u_rx_ack``, ``u_sys_ack``)
   * - ``read_data`` of each bank
     - rx_clk, sys_clk
     - pclk
     - qualified by the synchronised acknowledge
   * - bank ``alive`` flags
     - rx_clk, sys_clk
     - pclk
     - ``sync_bit`` (``u_rx_alive``, ``u_sys_alive``)
   * - ``alarm_level[3:0]``
     - rx_clk
     - pclk
     - ``sync_bit`` (``g_level[i].u_level``)
   * - ``event_request``
     - rx_clk
     - pclk
     - ``sync_bit`` (``u_event_request``), a toggle
   * - ``event_held[4:0]``
     - rx_clk
     - pclk
     - qualified by the synchronised ``event_request`` toggle
   * - ``event_acknowledge``
     - pclk
     - rx_clk
     - ``sync_bit`` (``u_bank_rx/u_event_acknowledge``)
   * - ``event_ready``
     - pclk
     - rx_clk
     - ``sync_bit`` (``u_bank_rx/u_event_ready``)

Reset behaviour at the APB
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has an ``alive`` flop that is cleared by the bank's synchronised reset and set
in every clock cycle otherwise. It reaches pclk through ``sync_bit``. An access to a bank
whose alive flag is low ends at once with ``pslverr`` = 1 and ``prdata`` = 0, and a write
is dropped. An access that is waiting when the flag falls is abandoned the same way: the
request is dropped and the access ends with ``pslverr``.

The alive synchronisers are cleared by ``prst_n`` and need two pclk edges to show a
bank that is already running. For the first 7 pclk cycles after ``prst_n`` rises, a low
alive flag therefore makes the access wait instead of failing. An access in the first
cycle after presetn (alone or with the other resets) thus waits and completes normally.
If the bank is still in reset when the 7 cycles are over, the access ends with
``pslverr``.

With resets of at least the specified 80 ns, an abandoned request is never performed
later. The alive flag falls at most 60 ns after the reset pin, the request is dropped by
the next pclk edge (80 ns), and the bank's request synchroniser is held in reset until
two rx_clk edges after the pin rises and needs two more edges to pass the request, so it
first samples at about 109 ns and sees the request low. A shorter reset can let the
bank perform the abandoned access after its release. The bus never hangs in either case.

.. list-table::
   :header-rows: 1

   * - reset
     - effect at the APB
   * - ``rx_rst_n``
     - line-side bank refused with ``pslverr``. MEMBER (0) and LOF_FRAMES (24), the
       counters and the loss counts are reset. Level alarms fall with the bank, queued
       alarm events are lost.
   * - ``sys_rst_n``
     - GROUP_STATUS refused with ``pslverr``. Everything else is unaffected.
   * - ``presetn``
     - ``prdata``, ``pslverr``, ``pready`` and ``irq`` are 0. ALARM and IRQ_ENABLE are
       cleared. The bank registers, including MEMBER and LOF_FRAMES, are kept, and so are
       the bank's event toggle, held word and pending set.

Alarms and interrupt
~~~~~~~~~~~~~~~~~~~~

ALARM bits are sticky pclk flops. A bit is set in every pclk cycle in which its cause is
present and cleared by writing 1. When a write clears a bit in the same cycle as its
cause sets it, the bit stays set. A level alarm can therefore only be cleared once its
cause has gone.

.. list-table::
   :header-rows: 1

   * - bit
     - alarm
     - cause, in the line-side bank
     - crossing
   * - 0
     - OOF
     - ``line_inframe`` low
     - level
   * - 1
     - LOF
     - ``line_lof``
     - level
   * - 2
     - LOP
     - any ``ptr_lop`` bit
     - level
   * - 3
     - AIS
     - any ``ptr_ais`` bit
     - level
   * - 4
     - loss of alignment
     - any ``dsk_loss_events`` bit
     - event
   * - 5
     - B1
     - ``b1_errors`` nonzero
     - event
   * - 6
     - B2
     - ``b2_errors`` nonzero
     - event
   * - 7
     - B3
     - any extractor's ``b3_errors`` nonzero
     - event
   * - 8
     - MFI
     - any ``mfi_errors`` bit
     - event

Levels are registered in the bank and synchronised. Events are collected in a pending
set in the bank. When the previous word has been acknowledged and the synchronised
``event_ready`` is high, the pending set is copied to ``event_held`` and ``event_request``
toggles. The pclk side ORs ``event_held`` into ALARM in the cycle it sees the toggle and
returns the toggle as ``event_acknowledge``. Single-cycle events of any kind, in any
cycles, are never lost.

The longest times from the rx_clk edge that registers a cause in its unit to its ALARM bit
are given below, each synchroniser taking one edge more than it needs at best. A read that
starts at the next pclk edge returns the bit.

.. list-table::
   :header-rows: 1

   * - cause
     - rx_clk cycles
     - pclk cycles
     - time
   * - an event (ALARM[8:4])
     - 3
     - 4
     - 109 ns
   * - an event while the previous event word waits for its acknowledge
     - 2
     - 9
     - 199 ns
   * - a level (ALARM[3:0])
     - 1
     - 4
     - 90 ns
   * - an event held in the bank while presetn was low, from the release
     -
     - 14
     - 280 ns

After ``prst_n`` the pclk side cannot tell whether a toggle that differs from its cleared
acknowledge is a new word or one it delivered before the reset. For the 7 cycles of the
settling window it therefore copies the synchronised toggle into the acknowledge without
setting ALARM. ``event_ready`` is a pclk flop that is cleared by ``prst_n`` and rises at
the end of the window, and while its synchronised copy is low the bank sends no word.
An event that reaches the bank while presetn is low thus waits in the pending set and
sets ALARM after the release. A word that the bank sent shortly before presetn fell, or
in the first three rx_clk cycles after it while its synchroniser still shows
``event_ready`` high, is dropped, as if it had set ALARM just before the reset cleared it.

``irq`` is a register: the OR of ALARM and IRQ_ENABLE, one pclk cycle after ALARM. Both
reset to 0 with presetn.

Clock gating
~~~~~~~~~~~~

The MEMBER table has one ``clk_gate`` per member (4 flops each), enabled by the write
strobe of that member. This replaces 256 load multiplexers with 64 gating cells.
LOF_FRAMES and the 32-bit read data register each have their own gate. ``test_mode``
opens every gate.

Memory BIST
-----------

``mbist_ctrl`` tests all 13 macros with March C- through their BIST ports. Each port is
driven from the clock of its own ``CLK`` pin, because the Liberty times ``DOUT`` from
``CLK`` alone (design review, DR-5). Three engines (``mbist_engine``, each with a
``mbist_march`` sequencer) do the work:

.. list-table::
   :header-rows: 1

   * - engine
     - clock
     - ports
     - words x bits
     - read data
   * - ``u_ptr``
     - rx_clk
     - the four ``sram_ptr``
     - 64 x 64
     - ``ptr_bist_dout``, one macro per pass
   * - ``u_dsk_a``
     - rx_clk
     - the nine A ports
     - 1024 x 32
     - ``dsk_a_bist_dout``, all nine at once
   * - ``u_dsk_b``
     - sys_clk
     - the nine B ports
     - 1024 x 32
     - ``dsk_b_data``, all nine at once

The macros of an engine share one control, address and data bus and see the same
operations. The wrappers tie the bit masks high, so every write covers the whole word.
The data background is solid: a written word is all zeros or all ones.

March sequence
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

One operation runs per cycle, so a march takes 10 N cycles. The four pointer macros
share ``ptr_bist_men``, so ``u_ptr`` runs the march four times and compares macro k in
pass k. This keeps one 64-bit capture register instead of four, and the 2,560 cycles
still end long before the A side.

A read presented in cycle t is latched by the macro at the end of t, captured at the end
of t + 1, compared into a per-macro mismatch flag at the end of t + 2 and ORed into the
engine's fail flag at the end of t + 3. The capture registers take the macro outputs
directly, since the 2P read uses 7.9 of the 9.645 ns. The pointer engine puts a 4:1
selection in front of its register, which the 1P read (5.55 ns) leaves room for. The
capture registers sit behind a ``clk_gate`` that is open only while the march and its
drain run, because the macro outputs toggle with functional reads.

Run order and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~~

1. ``mbist_en`` is synchronised on sys_clk. The sys side raises ``a_request``, which is
   synchronised on rx_clk.
2. ``u_ptr`` and ``u_dsk_a`` start together. When both have finished, the rx side raises
   ``rx_done`` with ``rx_fail`` already settled.
3. The sys side sees the synchronised ``rx_done``, takes ``rx_fail`` and starts ``u_dsk_b``.
4. When ``u_dsk_b`` has finished, ``mbist_done`` rises and ``mbist_fail`` is the OR of the
   two sides. Both hold while ``mbist_en`` stays high.

The A side and the B side take 10,240 operation cycles each. With the synchronisers and
the four-cycle drain of each engine, ``mbist_done`` rises 20,400 sys_clk cycles after
``mbist_en`` (unit testbench with the kit's functional SRAM models), against the limit of
50,000.

Mode rules
~~~~~~~~~~

- ``BIST_EN`` of a port changes only between cycles in which ``BIST_MEN`` is low. It rises
  from idle, and the first operation comes a cycle later. After the last operation
  ``BIST_MEN`` is low for three cycles before ``BIST_EN`` can fall.
- After its march an engine keeps ``BIST_EN`` high with ``BIST_MEN`` low until ``mbist_en``
  falls. The macros therefore stay cut off from the functional ports while the other side
  runs and while the result is read.
- The functional ``MEN`` of each port is not gated by the BIST. BIST is run with no line
  traffic and no aligned group, so the functional enables are low when ``BIST_EN`` changes.
- ``mbist_en`` falling aborts the test. ``mbist_done`` and ``mbist_fail`` are low within five
  sys_clk cycles after the pin falls. Each running engine stops its march, drains for
  four cycles with ``BIST_MEN`` low and drops ``BIST_EN``. An engine that has finished drops
  ``BIST_EN`` in its next cycle. A new rise of ``mbist_en`` starts from M0 on every macro, once the rx
  side has reported its previous run as ended.
- ``sys_rst_n`` sets ``mbist_done`` and ``mbist_fail`` to 0 and aborts both sides. If
  ``mbist_en`` is still high after the release, the whole test runs again.
- ``rx_rst_n`` restarts the A side. If the B side was already running, it aborts and runs
  again after the new A side. ``mbist_done`` stays low until the complete rerun has
  finished.
- A reset clears ``BIST_EN`` and ``BIST_MEN`` of its side together and asynchronously. This
  is the only exception to the first rule.

Floorplan and flow
------------------

Data enters on the west edge, crosses the pointer column and the deskew array, and leaves on the east edge,
so the core is a rectangle of about 2:1 with its long side west to east.

Planned size
~~~~~~~~~~~~

The planned size is 120,000 cells at ``MEMBERS`` = 64. A cell here is a cell of the synthesized netlist with
the mapper's buffers dissolved, which is also what the floorplan measures, and each macro counts as one cell.
``MEMBERS`` stays at 64, because fewer member entries break the ring position taken from MFI1 and leave groups
on the higher paths unreceivable (design review, R2-2 and R2-3).

The planned size rests on the synthesis script's per-unit report of run fourth-full-pass (RTL of commit ad87616,
Yosys 0.69, slow corner library). The units are counted before the block is flattened, and flattening removes
32 flops, which leaves 29,196.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
     - flops
   * - framer
     - ``frm_input``, ``frm_hunt``, ``frm_sync``, ``frm_rotate``, ``frm_descramble``, ``frm_b1``, ``frm_b2``
     - 12,710
     - 4,007
   * - pointer processor
     - ``ptr_state`` with 12 ``ptr_lane`` and 4 ``sram_ptr``
     - 9,164
     - 3,769
   * - path extractors
     - ``spe_extract`` (4)
     - 14,223
     - 4,456
   * - deskew writer
     - ``dsk_write``
     - 19,581
     - 5,662
   * - aligner
     - ``dsk_align``
     - 11,007
     - 2,438
   * - reader
     - ``dsk_read``
     - 46,719
     - 7,072
   * - APB
     - ``apb_regs`` with both banks
     - 3,944
     - 825
   * - memory test
     - ``mbist_ctrl``
     - 2,066
     - 799
   * - others
     - ``lb_transport``, ``sync_reset`` (3), ``sram_dsk`` (9)
     - 218
     - 200
   * - total
     -
     - 119,632
     - 29,228

The sign-off limits carry 240,000 cells, twice the planned size, as the block's cell setting. The sign-off
size check counts the synthesized netlist without buffers and tie cells (118,739 at run sixth-full-pass) and
accepts up to 1.5 times that setting. Cells that the flow adds after synthesis (ties, fanout trees, repair
and hold buffers, spares and clock trees) are not counted.

Outline
~~~~~~~

The core is a setting of the floorplan script, derived from the linked netlist of run fourth-full-pass:

- cell area is the sum of the standard cells after synthesis, with the mapper's buffers dissolved, so
  placement repair rebuffers from real loads;
- macro area is 2,579,462 um2 (nine 2P 1024x32 at 685.49 x 385.37 um, four 1P 64x64 at
  784.48 x 64.36 um);
- core area = (cell area + macro area) / 0.54;
- core height = sqrt(core area / 2), rounded up to the row pitch of 3.78 um, and core width = core area /
  height, rounded up to the site width of 0.48 um;
- the die adds 17.76 um (x) and 18.90 um (y) on each side for the core ring.

The cell area counts scan flops (68.9 um2 against 52.6 um2 for the plain flop), because synthesis maps every
flop to the scan flop. At run fourth-full-pass the standard cells took 2,981,576 um2, so the core is 4,533.12
x 2,271.78 um (10.30 mm2) at 54.0% utilization and the die 4,568.64 x 2,309.58 um. The core is not derived
again. Synthesis that keeps every register of the RTL has 142 flops more (2,989,269 um2 of cells, 54.1% in run
fifth-full-pass), and a core derived from it would give a die over the limit. The sign-off goals hold the macro
area to at least 2,579,000 um2 and the die to at most 10,560,000 um2.

The script stops if the outline is too small for the macro rows below.

Macro placement
~~~~~~~~~~~~~~~

Only Metal5 crosses a macro, and it runs west to east, so a net whose ends lie on both sides of a macro goes
round it. The macros therefore stand in a north and a south row with their pin edges facing a central band
that no macro crosses, or the channel inside a pointer pair, and the logic lies there. Macros are found by
master and ordered by instance name, and stand at least 40 um apart, or from a core edge unless flush with it,
on the 5 nm manufacturing grid.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - orientation
   * - north, against the north edge
     - pointer pair (0 outer, 2 inner), a passage, deskew 0 to 3
     - R0 with pins south, except pointer 2: MX, pins north
   * - south, against the south edge
     - pointer pair (1 outer, 3 inner), a passage, deskew 4 to 8
     - MX with pins north, except pointer 3: R0, pins south

Each pointer pair stands 40 um from the west edge, its two macros facing each other across a 150 um channel.
Both macros of a pair take the same write word, and all four the same memory-test address and data, so these
nets meet both pin edges in the channel. The pair's nets leave by the passages at both ends of it. The cells
that serve a pin edge stand in that channel: before global placement, the cell on the far side of each pointer
macro pin's net (the driver of an input, the loads of an output) is set in front of its pins and held there,
and a net whose far cell also reaches another macro or logic elsewhere gets a buffer in front of the pins
instead, so that no pin's net runs behind its macro (the floorplan check's ``pin fronts`` item). The passage
east of the pair is as wide as the row allows, up to 150 um: 150 um in the north row and about 78 um in the
south row, which holds five deskew macros. The north row ends about 700 um short of the east edge, and that
corner holds the APB logic. The band is 1,501 um high between the deskew rows and 1,714 um between the pointer
pairs. The framer lies in the band's west end beside the rx_* pins, the pointer and SPE lanes east of it, the
writer and the reader along the band between the rows, and the reader's output at the east edge.

Rows are cut 10 um around every macro, and every row piece shorter than 80 um is removed: the 40 um gaps
between macros and the passages would keep pieces too short for a TopMetal1 strap pair to be sure to cross
them, so their rails would float. Those gaps carry only routing.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - rx_clk, rx_rst_n, rx_data
     - Metal3
   * - east
     - gfp_*, lb_*, sys_clk, sys_rst_n
     - Metal3
   * - north
     - pclk, presetn, paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr, irq
     - Metal2
   * - south
     - test_mode, scan_*, mbist_*
     - Metal2

The pin placer spreads the pins of each edge at least two tracks apart, within a window clear of the
macro rows: the west pins between the pointer pairs, the east pins above the south row, the APB pins in the
north-east corner and the test pins in the south row's passage east of the pointer pair. The supply pins are
given under Power grid.

Power grid
~~~~~~~~~~

- Metal1 rails on every row, TopMetal1 vertical and TopMetal2 horizontal straps 2.2 um wide at a 75.6 um
  pitch, a core ring of 5 um on TopMetal1 and TopMetal2 (2 um spacing, 4.5 um from the core).
- Metal5 horizontal straps over the core, 1 um wide at the same 75.6 um pitch, the VSS strap midway
  between the first two rails and the VDD strap one row above it. TopMetal1 picks them up.
- Over every macro, Metal5 straps 2 um wide at a 15 um pitch cross the VDD!, VDDARRAY! and VSS! pins on
  Metal4 and are picked up by TopMetal1. The shortest pin band, VDDARRAY! of the pointer macros (18.9 um),
  gets one VDD strap in either orientation, with 64 to 68 vias in its row; every other band gets at least two.
- Each supply has ten block pins on the TopMetal2 ring, 10 um long, five on the north segment and five on the
  south one, centred at (i + 0.5) / 5 of the core width. They are where the chip grid feeds the block, and
  the static drop analysis feeds the grid there too.

A Metal5 core strap over a rail, or 2 um wide and 0.67 um from one, blocks that rail's via stack from Metal1
to TopMetal1, and pdngen then tries to repair the rail on Metal5, which runs parallel to it, and fails
(PDN-0179). The core straps are therefore 1 um wide and midway between rails (1.17 um clear of each). The
short row pieces between bank macros are removed for the same reason (Macro placement).

The grid stage fails unless every supply pin of every instance is connected and check_power_grid finds every
shape on VDD and VSS connected. The static drop on each supply must stay within 1.6% at peak power. The
allowance is 2% at 1.25 times peak power, and static drop is linear in current.

Synthesis mapping
~~~~~~~~~~~~~~~~~

Synthesis maps with ABC's own area-flow script (``abc -liberty``) and gives it no delay target, because Yosys
passes a delay target to no step of that script. The delay script (``dch; map -B 0.9`` with sizing) is
not used, because its extra cells (mostly inverters and small gates) cost more wire and congestion than its
shorter logic gains once the block is placed and repaired. ``muxcover -mux4`` is not used either, because ABC
already maps the Liberty's mux4 cells on its own. The comparison is in run placement-area-mapping.

Placement
~~~~~~~~~

Placement is two stages, each with its own database and content hash.

``gpl`` (CI) runs global placement at a target density of 0.60 and legalization, and fails on any of:

- an unconstrained or unclocked endpoint (check_setup);
- an SDC object that matches nothing (an STA warning in the log);
- a path between two clocks that no set_max_delay bounds;
- a supply pin that is not connected;
- a floorplan check failure, which includes macros off the grid, unfixed, overlapping or too close.

It writes ``gpl.odb``.

``place`` reads ``gpl.odb`` and writes ``place.odb``, the input of scan stitching:

- Tie cells are shared. Synthesis leaves one tie-high cell (reset pins of the flops without a reset,
  A_DLY and B_DLY) and one tie-low cell (SCD of every scan flop until stitching). Each is replaced by one
  tie cell for every cluster of at most eight neighbouring pins, the Liberty fanout limit, which gives
  about 5,200 tie cells in place of about 45,000 with one per pin.
- Every non-clock net above the fanout limit of 8 gets a tree of buffers by location before
  repair_design. Loads are ordered along a serpentine of bands and cut into groups of at most eight, with
  a buffer at each group's centre, level by level. repair_design alone stalls on nets of thousands of pins
  (scan_en, the tie-low net, the synchronised resets) and splits smaller nets into deep chains of
  sg13g2_buf_1.
- repair_design then fixes slew with a margin of 40% on the Liberty limit of 2.5 ns (1.5 ns), capacitance
  with a 20% margin, and long wires. Legalization may move a cell up to 1,000 um in x and 500 um in y,
  because repeaters on long wires can land over a macro, up to 400 um from a row.
- repair_timing works on setup at slow_1p08V_125C with 5% OCV and the setup uncertainty, over every violating
  endpoint for at most 600 iterations, then detailed placement. Hold is reported, not repaired, since the clock
  trees change it.

The reports are ``place_timing.txt`` (per clock: setup WNS, TNS and violating endpoints, hold WNS),
``place_timing_repair_design.txt`` (the same before repair_timing), the ten worst setup paths per clock
(``place_paths_CLOCK.txt``), the ten worst hold paths (``place_hold_CLOCK.txt``) and the electrical
violators.

Synthesis, floorplan, power grid and global placement are what CI runs. Every stage reruns when the hash of
its inputs changes, and settings.tcl is an input of every stage from the floorplan on.

Placed timing
~~~~~~~~~~~~~

After placement and repair, setup on rx_clk and sys_clk must be within -0.48 ns (func mode, slow_1p08V_125C,
placement parasitics, ideal clocks, 5% OCV and the setup uncertainty of 289 ps). pclk has its 20 ns period.

Placed hold at the slow corner misses by about 0.7 ns on rx_clk at the SRAM data and address inputs written by
dsk_write, which need about 1 ns of hold (-0.710 ns in run macro-rows). It is left to hold repair after the clock
trees, with one delay cell per macro input pin.

Not checked
~~~~~~~~~~~

- Timing uses placement parasitics and ideal clocks. Hold is reported only, at the slow corner.
- The SRAM timing rests on the kit's Liberty views.

Back end
--------

The back end takes the placed database of the front of the flow through scan stitching, spare cells and
clock trees, global and detailed routing, an ECO on the routed database and the final views. Each stage is one
OpenROAD script under ``flow/`` that reads the previous checkpoint and writes its own under ``build/backend/``.
The make targets ``scan``, ``cts``, ``grt``, ``route``, ``eco``, ``finish`` and ``gds`` rerun a stage only when
the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
     - work
   * - scan
     - ``flow/scan.tcl``
     - ``scan.odb``, ``scan_chains.tsv``
     - 16 chains stitched by location, test input trees buffered
   * - cts
     - ``flow/cts.tcl``
     - ``cts.odb``
     - spare cells, loopback trunk, clock trees, SDC read again, repair at both corners
   * - grt
     - ``flow/global_route.tcl``
     - ``route_global.odb``
     - clock trunk rule, global routing, timing repair on global routes, decap
   * - route
     - ``flow/route.tcl``
     - ``route.odb``
     - detailed routing with its repair passes, antenna jumpers, fill cells
   * - eco
     - ``flow/eco.tcl``
     - ``eco.odb``
     - diodes and repair on extracted parasitics, detailed routing again from the guides, extraction again
   * - finish
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - metal fill, views, extracted timing
   * - gds
     - ``flow/gds.py``
     - ``final.gds``
     - KLayout stream of the DEF with the kit's cell and SRAM layouts
   * - fill
     - ``flow/fill.py``, ``flow/fill_merge.py``
     - ``final_filled.gds``
     - metal fill of Metal2 to Metal5 in tiles, one process a layer, added to the GDS; sign-off reads this GDS

Scan
~~~~

Synthesis maps every flop to ``sg13g2_sdfrbp_1`` with SCE on ``scan_en`` and SCD tied low. The scan stage
finds each flop's clock by walking back from its CLK pin through buffers, inverters and clock gates to a
clock port, so every chain holds the flops of one clock. The 16 chains are given out in proportion to the
flops of each clock (largest remainder, at least one per clock), which keeps them within one flop of equal
length inside a clock.

Within a clock the flops are sorted along a serpentine of horizontal bands, south to north, about two flop
spacings high, and the sequence is cut into equal chains. Chains and ``scan_in`` pins are matched west to
east. ``scan_in[i]`` drives chain ``i`` through a buffer at the pin, and the last flop drives ``scan_out[i]``
through the buffer that synthesis left on the tied output. A chain never ends on a synchroniser's first
stage (``*stage1*``): such a flop is moved one place up the chain, because as the last flop it would feed
the pin as a second load beside its second stage.

The tie cell that held every SCD low keeps its other loads, and each of them gets a tie cell of its own.
``scan_en``, ``test_mode`` and ``mbist_en`` are held constant by the functional SDC, so their case analysis
is lifted for ``repair_design``, which then gives them buffer trees. The chain order is written to
``scan_chains.tsv`` (chain, clock, position, instance) for the shift simulation.

Each chain's pins are timed against the clock of its flops. ``constraints/scan_ports.tcl`` finds that clock
from the flop behind each pin, so no chain is named in a constraint, and before stitching it falls back to
every clock.

Spare cells
~~~~~~~~~~~

Spare clusters are inserted on the placed database at the start of the tree stage, so that their flops get
a clock. A cluster is one ``sg13g2_dfrbp_1``, one ``sg13g2_nand2_1``, one ``sg13g2_nor2_1``, two
``sg13g2_inv_1`` and its own tie-low and tie-high cells (92.5 um2). All inputs are tied low, the flop's
reset high, and the flop takes the clock net of the nearest scan flop. The gates are ``dont_touch``. The
flops are not, because the tree builder stops on a ``dont_touch`` sink.

Clusters stand on a square grid whose pitch gives 1% of the cell area over the core outside the macros,
and never more than 240 um. A grid point inside a macro, or within its halo and a cluster width of it, moves
to the nearest free point along one axis, and a moved point within half a pitch of another cluster is
dropped. With a pitch ``p`` every point of the core is within ``p`` (Manhattan) of a grid point, so 240 um
leaves 10 um for the moves that legalization makes.

Clock trees
~~~~~~~~~~~

Before the trees are built, every clock gate moves to the centre of the registers it clocks, since the placer puts it by its enable
logic. The trees are built with leaf clusters of at most 8 sinks and at most 60 um across, because the kit's
fanout limit of 8 binds clock nets too, with ``sg13g2_buf_16`` at the root, buffers every 200 um and levels
balanced across the gated branches. Clock nets are routed on Metal4 and Metal5, and the tree is estimated with
those layers' resistance, a third of Metal2's. No clock net gets a non-default rule, because the global router takes it off again net by net where
the cells are dense (GRT-0273), with a round of extra iterations after each. A tree net that still drives more than 8 sinks (the first buffer of a small gated
tree) is split into groups of 8 in order of position, each behind a buffer of its own.

The loopback registers (the mid-die transport register and the east register before ``lb_data`` and
``lb_frame``) are found by tracing back from the ``lb_*`` pins. They stand far from the rest of ``rx_clk``,
and the tree builder hangs them on a distant tap about 1.3 ns late. They are taken out of the tree and get a
trunk of their own: ``sg13g2_buf_8`` every 250 um from the clock pin to each group and a fanout tree of at
most 8 below it. Once the main tree is built the trunk is connected to the pin and padded with buffers until
the group's mean latency is within one buffer delay (about 150 ps) below the mean ``rx_clk`` latency at the
slow corner.

SRAM clock pins are left where the tree builder puts them, on their own macro tree balanced against the
register tree. The stage reports each macro port's clock arrival against the registers wired straight to
its data pins. A macro clock that arrives early gives its read path and its input hold margin, so it is not
delayed to match.

After the tree ``::clock_tree_built`` is set and the functional SDC is read again, so that port budgets
count from the mean register arrival. Setup and hold are repaired with both corners loaded
(``slow_1p08V_125C`` and ``fast_1p32V_m40C``, SRAMs' fast view at -55 C since the kit ships no other), with
margins of 50 ps for setup and 30 ps for hold. SCD has unconditional setup and hold arcs in the Liberty, so
the functional SDC also repairs hold on the shift paths.

Routing
~~~~~~~

Signals are routed on Metal2 to Metal5 (Metal1 carries the rails and the cell pins) and clocks on Metal4 and
Metal5, on the 0.48 um and 0.42 um tracks that the floorplan makes. TopMetal1 and TopMetal2 carry only the power
grid. The router counts a macro as blocked on every layer. Global routing leaves 65% of Metal2, 30% of Metal3 and
15% of Metal4 and Metal5 to pin access and the detailed router. Timing is repaired on the global routes, then
every gap of the rows gets ``sg13g2_decap_8`` or ``sg13g2_decap_4`` cells, with one- and two-site fill cells for
the remainder, which keeps Metal1 around them clean, and the database is saved. Detailed routing starts from it
in a stage of its own and runs its repair passes until no violation is left. Antenna violations left after it are
repaired with jumpers, which need no free sites, once the route has at most 1,000 rule violations. Plain fill
cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) close the remaining gaps.

The ECO stage extracts the routed database and reads the extraction over placement estimates, so that the nets
it adds are estimated from their pins. With the fill cells taken out it puts diodes on the route's antenna
violations, repairs slew, capacitance, setup and hold, and legalizes the new and resized cells. It then
destroys every signal wire, puts decap and fill back and routes the whole block again from its guides, which
global routing renews for the changed nets: the detailed router does not take back its own wires in a new
session. The stage extracts once more and reports the timing before and after.

Final views
~~~~~~~~~~~

The finish stage reads the ECO's database, adds metal fill to Metal1 to TopMetal2 in the database with the platform's fill rules, makes the
supply pins again, then writes ``final.odb``, ``final.def``, ``final.v`` and ``final_power.v`` (with supply pins),
and extracts parasitics with the platform's rules for ``final.spef``. The SPEF is read back into both corners
before the timing summary per corner, because the extraction alone leaves the corners on ideal wires. The GDS is
streamed by KLayout from ``final.def`` with absolute LEF paths and the kit's layer map, and the cell layouts of
the standard cells and both SRAMs replace the abstracts.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - script
     - passes when
   * - ``scripts/check_floorplan.py``
     - utilization within 53.5% to 60.0% (54% less 0.5, plus 6.0 for ties, buffers and repair after the
       outline is fixed), 4 pointer and 9 deskew macros with their keep-outs, channels of at least 150 um at
       every pin edge and 40 um between macros, orientation and arrangement, pin sides and layers, routing
       layers, and on the final database every chain whole from its ``scan_in`` to its ``scan_out`` in one clock
   * - ``scripts/check_spares.py``
     - spare area is 0.8% to 1.5% of the other cells, every cluster is complete with tied inputs, and every
       placed cell is within 250 um (Manhattan) of a cluster centre
   * - ``scripts/check_decap.py``
     - decap cells stand in at least half of the row sites that no logic cell occupies
   * - ``scripts/scan_shift_sim.py``
     - on the final netlist, with ``test_mode`` and ``scan_en`` high, every chain returns a random pattern
       exactly its length later, for 96 bits beyond the longest chain
   * - ``scripts/xcheck_sim.py``
     - in a four-state Icarus simulation of the RTL, ``gfp_valid``, ``pready``, ``pslverr``, ``irq``,
       ``lb_frame``, ``mbist_done``, ``mbist_fail`` and ``scan_out`` are 0 or 1 at every ``sys_clk`` cycle
       for 4 us after a 200 ns reset
   * - ``scripts/check_loopback.py``
     - on the final netlist, every ``lb_data`` bit is five or six registers from ``rx_data`` and ``lb_frame``
       six

Each check prints one PASS or FAIL line and exits non-zero on failure, including when it cannot run.
