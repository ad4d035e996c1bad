First synthesis
===============

The whole RTL at commit 17e1d1a was synthesized with ``MEMBERS`` = 64 (Yosys 0.69, slow 1.08 V 125 C Liberty, ABC
with a delay-oriented script, ABC buffers dissolved) and taken through floorplan, power grid and global placement.

Cell count per unit
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (µm²)
   * - dsk_read
     - 64,929
     - 6,118
     - 852,053
   * - dsk_write
     - 33,485
     - 6,288
     - 582,226
   * - dsk_align
     - 18,294
     - 2,614
     - 285,795
   * - spe_extract (4)
     - 17,712
     - 4,380
     - 349,455
   * - ptr_state (lanes, without the macros)
     - 10,896
     - 3,013
     - 427,660
   * - frm_b2
     - 8,436
     - 3,243
     - 226,274
   * - other framer units
     - 7,197
     - 764
     - 96,952
   * - apb_regs
     - 4,149
     - 755
     - 74,659
   * - mbist_ctrl
     - 2,387
     - 799
     - 56,489
   * - loopback transport and reset synchronisers
     - 238
     - 200
     - 10,851
   * - total
     - 167,750
     - 28,174
     - 3,221,126

The areas use the plain flop. After the swap to scan flops the cells take 3.22 mm² and the macros 2.58 mm², so the
core at 54% is 4,628.64 x 2,320.92 µm (10.74 mm²) against the plan's 3,950 x 1,975 µm.

What it decided
---------------

- The size rule asks for ``MEMBERS`` in 32 to 64 nearest to 31,000 cells. Only the deskew rows scale with it, and
  the count at 64 is 5.4 times the estimate, so no accepted value comes near. ``MEMBERS`` stays 64: the design
  review (R2-2 and R2-3) shows that fewer member entries break the MFI ring position and leave groups on the
  higher paths unreceivable. The planned size is corrected instead (below).
- The deskew read and write units hold 117,000 of the 168,000 cells, against the plan's 16,500. Their per-member
  logic was written for speed and clarity. Both are being restructured for area, and the count will be redone.
- B2 needs two banks of 1,536 sum bits, not one, because the sums of the next frame restart in row 4 (G.707
  numbering) before the B2 bytes of the previous frame arrive in row 5. This is a fault of the plan's estimate.
- A plain area-oriented ABC mapping of the same RTL gave 138,631 cells, 17% fewer. The choice waits for placed timing.
- ``repair_design`` did not finish on the placed design: it stalls on nets of 18,000 to 28,000 pins (scan enable,
  synchronised resets, tie nets). The timing figures in the table are without repair and only show unbuffered nets.
- The SRAM inputs miss hold by up to 0.70 ns, as the plan predicted for the macro input pins.

Corrected planned size
----------------------

At this commit the block is 167,750 cells, 2.7 times the locked ceiling of 62,000 and 1.8 times the 93,000 that the
sign-off size check accepts. The planned size stays at the specification's figure in the locked limits, and the miss
is listed as open. The next count follows the deskew restructuring.

Not run: repair, timing-driven placement, IR drop, the early sign-off on the real design.
