Run register-names
==================

Synthesis of commit ea075ff (RTL of ad87616) into a folder of its own, its floorplan, and the sign-off checks
``lock``, ``design``, ``rtl`` and ``equiv`` on that netlist and database, at 2 jobs. It answered why the rtl
check of run fourth-full-pass failed.

Cause
-----

The rtl check pairs a netlist flop with an RTL register by its instance name without ``_reg``, or by its Q net.
A register without a partner leaves every register that reads it unmatched, and a flop paired with the wrong bit
differs. Nearly all of the 8,206 failing points came from a few hundred flops that synthesis had merged or
renumbered:

- Equal flops were merged once the logic was mapped. A march engine's ``bist_ren`` and ``check`` load the same
  value, which gave the 22 BIST read enables of the macros. ``pair_addr[0][1:0]`` equals ``pair_addr[1][1:0]``
  in the pointer state (column - 1 and column + 3 agree mod 4), which gave A_ADDR[0..1] of pointer macros 0 and
  1. ``in_path[0]`` equals ``in_path[8]`` in the path extractors, and the check then took ``pre_data``,
  ``pre_live`` and ``pre_restart`` for a recoded state vector, which gave the 640 ``g_status``, 180 ``ring`` and
  44 ``pl_index`` points. About 150 more bits in the aligner, reader, writer, APB and pointer state went the
  same way.

  ::

      sg13g2_sdfrbp_1 \u_mbist_ctrl.u_ptr.u_march.check_reg  ( ... .Q(ptr_bist_ren),
      sg13g2_sdfrbp_1 \u_ptr.pair_addr[4]_reg  ( .D(\u_ptr.read_addr_next[0] ), .Q(\u_ptr.g_macro[0].u_sram.addr[0] ),

- Register arrays were widened by ``opt_mem_widen`` before ``memory_map`` turned them back into flops, and the
  bits were numbered anew (``lane_high[0][12]_reg``). The ten ``lane_*`` arrays of the aligner and the writer
  gave the aligner's 3-bit differs and most of the writer's 3,964 points.

  ::

      Widening base width of memory lane_over_q in module dsk_align$rxfp.u_dsk_align by factor 4.
      Mapping memory \lane_over_q in module \dsk_align$rxfp.u_dsk_align:
        created 2 $dff cells and 0 static cells of width 12.

- FSM recoding of the march engines, the APB registers and the frame sync. The check recovered these from
  behaviour, and none failed.

Synthesis infers no clock gates (the 725 ``sg13g2_slgcp_1`` are the RTL's own), and no point needed X handling,
retiming or a tie difference at the BIST pins to explain it.

Fix
---

``flow/synth.tcl`` maps arrays to flops right after ``proc``, puts ``keep`` on every flop, and turns FSM recoding
off. Constant flops are still removed. No RTL changed.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth-full-pass (routed final netlist)
     - register-names (synthesized netlist)
   * - registers whose next state differs
     - 8,206 of 28,940 (3,656 differ, 4,550 unmatched)
     - 0, all 29,386 proved
   * - undecided registers
     - 68
     - 0
   * - registers only in the RTL / only in the netlist
     - 381 / 169
     - 0 / 0
   * - macro inputs that differ
     - 26 of 3,956
     - 0
   * - rtl check time
     - 6,331 s
     - 180 s
   * - synthesized cells, flops
     - 119,632, 29,196
     - 118,890, 29,338

The check compared the floorplan's database, not a routed one. ``equiv`` proves the final netlist equal to the
synthesized one, so the routed netlist of the next full pass should give the same result; that has not been run
yet. The three changes were measured together only. Size, structure, gate-level simulation and timing were not
run on this netlist here.
