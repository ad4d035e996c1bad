Run macro-rows
==============

The flow of commit c35b8df before the pointer passages were widened, on the netlist of run fourth-full-pass
(RTL of ad87616), through placement and a global route of the placement (``make place-congestion``), at 4
threads. It judged the macro rows against the 3 x 3 array of the fourth full pass.

Cause
-----

On the routed fourth full pass, setup fell from -0.60 ns at placement to -14.82 ns on global routes and
-18.93 ns extracted. The global router had removed its overflow with detours: 1,018 nets over 1 mm were routed
at more than twice their half-perimeter, and 3,580 nets spanned over 1 mm. Only Metal5 crosses a macro, and it
runs west to east, so any north-south net in the 2,075 um span of the deskew array went round a bank, and the
north strip, the middle channel and the south channel met only at the array's ends. At a layer adjustment of
0.05 the router also promised tracks that pin access takes: its first detailed pass left 336,973 violations.

Fix
---

Every macro stands against the north or the south core edge with its pin edge facing a central band of
1,501 um that no macro crosses (picture of this run: ``runs/macro-rows.png``, overflowing gcells in red). The layer
adjustments went to 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          697530        388730           55.73%             0 /  1 / 19
    Metal3         1240983        825915           66.55%             0 /  0 /  0
    Metal4         1731496        568082           32.81%             0 /  1 / 81
    Metal5         2070477       1002527           48.42%             0 /  0 /  0
    Total          5740486       2785254           48.52%             0 /  2 / 100
    [INFO GRT-0018] Total wirelength: 24366412 um
    wns max -0.64

.. list-table::
   :header-rows: 1

   * - figure
     - fourth-full-pass (banks, 0.05)
     - macro-rows (0.65, 0.5, 0.15, 0.15)
   * - half-perimeter after placement repair
     - 18.88 m
     - 17.86 m
   * - setup at placement, rx_clk / sys_clk
     - -0.005 / -0.602 ns
     - +0.115 / +0.016 ns
   * - hold at placement, rx_clk
     - -0.708 ns
     - -0.710 ns
   * - global-route overflow
     - 1,262 (after the tree)
     - 100 (placement)
   * - global-route wirelength
     - 31.13 m (after the tree)
     - 24.37 m (placement)
   * - global-route setup estimate
     - -14.82 ns (after the tree)
     - -0.64 ns (placement)
   * - global-route time
     - 26 min 25 s at 14 threads
     - 5 min 58 s at 4 threads

The fourth pass's global route came after the clock tree and 16,800 hold buffers, so the two columns are not
the same stage. A global route of the fourth pass's placement at the new adjustments was stopped at its 14th of
30 extra iterations, after 40 minutes, to free its CPUs; it gave no figure.

What the run found
------------------

All 100 overflowing gcells but one lie over pointer macro 2, vertical. Pointer macro 0 faces a 150 um channel
that pointer macro 2 closes, and with deskew macro 0 only 40 um east of the pair, the channel's nets left
through two 40 um passages. The review of the floorplan found the same fault (FP-1 in the design review). The
next run widens the passage east of each pair as far as the row allows: 150 um in the north row and 77 um in the
south row, which holds five deskew macros.

Not checked here: scan, the clock trees, detailed routing and every sign-off check.
