Run stall-spacing
=================

Repeated ``gfp_ready`` stalls of 66 cycles on the RTL of 4d47ef8, to find for every grouping of the interface's
stall table a high time between stalls that holds in every phase of the stall period and at every longer
spacing tried. These are runs of the bench's sources outside the twelve: a measurement task was added to a copy
of the bench of 977fab1 and built with Verilator as the bench is; the task is not in the repository and no
check runs it.

Method
------

Each run sets one grouping, gives every group's members pointers spread evenly over 181 pointer steps (0, 30,
60, 91, 121, 151 and 181 behind the earliest for seven members) in a random order above a random base pointer,
shuffles every group's SQ order, and starts traffic with sys_clk at the rx_clk period. From 1,000 sys_clk
cycles after every group sends, ``gfp_ready`` falls for 66 cycles and then stays high for ``H`` cycles, again
and again for six frames. The run reads each group's loss count in GROUP_STATUS before and after, and counts
east words with a wrong byte. Eight runs (seeds 1 to 8) were made for each grouping and ``H``.

Whether a stall is worked off in time follows the phase of the stall period ``H + 66`` against the block time of
11.08 cycles: with a period close to a whole number of block times every stall meets the fetches in the same
phase. The high times tried above each figure were the ones whose period lies next to a whole number of block
times within 25 cycles above it, and two longer ones.

Results
-------

A run "lost" when any group's loss count rose or an east word had a wrong byte.

.. list-table::
   :header-rows: 1

   * - grouping
     - high times with a loss (runs of eight that lost)
     - high times with no loss in eight runs
   * - paths 0, 9, ..., 54 alone
     - 210 (8), 225 (5 of 9), 250 (2), 270 (3)
     - 200, 277, 278, 280, 282, 285, 288, 289, 292, 295, 299, 300, 305, 310, 311, 400, 600
   * - seven groups of paths k, k + 9, ..., k + 54 beside the other 15 members
     - 2,000 (1), 2,200 (1 of 24, seeds 1 to 24)
     - 2,350, 2,360, 2,361, 2,371, 2,372, 2,700, 3,290
   * - 18, 14 and 30 members dealt to the paths in turn
     - none tried
     - 1,200, 1,208, 1,209, 1,219, 1,220, 1,380, 1,680
   * - paths 0, 9, ..., 54 beside the other 57 members
     - none tried
     - 1,800, 1,806, 1,807, 1,817, 1,818, 2,070, 2,520
   * - 60 and 4 members
     - none tried
     - 9,500, 9,507, 9,508, 9,518, 9,519, 10,920, 13,300
   * - one group of 64
     - none tried
     - 1,800, 1,806, 1,807, 1,817, 1,818, 2,070, 2,520
   * - eight groups of eight (AUG order)
     - none tried
     - 1,800, 1,806, 1,807, 1,817, 1,818, 2,070, 2,520

No east word had a wrong byte in any run. The one-port group alone loses alignment in a band of high times
from 210 to 270 cycles, in some phases and not in others, and at 200 in none of eight: the interface's earlier
figure of 200 cycles therefore held only in some phases. The figures that the interface and the specification
now give are 300 cycles for the one-port group alone and 2,350 for the seven one-port groups beside 15 members;
the other rows keep theirs. The bench's ``dr2 +groups=split`` now stalls its one-group-per-port phase 2,350
cycles apart.

Not run
-------

Groupings outside the table, spreads below 181 pointer steps, and sys_clk off the rx_clk rate. For the rows
with no loss tried here, the specification's loss column (1,500, 900 and 8,000 cycles) comes from earlier runs
of the bench's sources on the RTL of 0220425, which were not repeated on this RTL.
