Run stall-arrangements
======================

Repeated ``gfp_ready`` stalls of 66 cycles with the members of each grouping of the interface's stall table
arranged at random, to test whether each row's high time holds in arrangements that run stall-spacing did not
draw. These are runs of the bench's sources outside the twelve, with a measurement task like that of run
stall-spacing; the task is not in the repository and no check runs it. The commit of the runs' RTL was not
recorded; the deskew reader's RTL is the same from 4d47ef8 to the commit that added this record, so the results
stand for both.

Method
------

Each run sets one grouping of the table, spreads every group's members evenly over 181 pointer units in a random
order above a random base pointer, shuffles every group's SQ order, and runs rx_clk and sys_clk at the same
nominal period on a clean line. From about 1,000 sys_clk cycles after the last group's first word, ``gfp_ready``
falls for 66 cycles and then stays high for ``H`` cycles, again and again for six frames (about 32 stalls). A run
lost when a group's overwrite loss count in GROUP_STATUS rose.

Results
-------

.. list-table::
   :header-rows: 1

   * - grouping
     - runs
     - result
   * - seven groups of paths k, k + 9, ..., k + 54 (k = 0 to 6) beside the other 15 members
     - 296 with ``H`` from 2,350 to 2,600
     - one loss, at 2,367 in the arrangement below
   * - that arrangement
     - 12 at 2,367 with the line's bit offset, the MFI phase and the clock phases drawn at random; single runs at
       one set of those phases from 2,350 to 4,000
     - lost in 9 of the 12 runs at 2,367 (group 5, once about 25 stall periods after the first stall); in the
       single runs lost at 2,369 (group 5) and 2,380 (group 1, the 15-member group), and not at 2,350, 2,360 to
       2,366, 2,368, 2,370 to 2,375, 2,390, 2,400, 2,450, 2,500, 3,000 or 4,000
   * - paths 0, 9, ..., 54 alone
     - 280 with ``H`` from 271 to 345
     - lost at 271 and 272; no loss from 273 to 345
   * - one group of 64; eight groups of eight; paths 0, 9, ..., 54 beside the other 57 members; 18, 14 and 30
       members; 60 and 4 members
     - 120 each, ``H`` from the table's figure to about 250 cycles above it
     - no loss

The arrangement that lost, each path's pointer the given number of pointer units behind the earliest (base
pointer 28), with SQ 0 upwards in the order listed:

.. list-table::
   :header-rows: 1

   * - group
     - paths in SQ order
     - lag in pointer units
   * - 7
     - 0, 9, 18, 27, 36, 45, 54
     - 30, 181, 91, 151, 0, 60, 121
   * - 0
     - 1, 10, 19, 28, 37, 46, 55
     - 60, 151, 181, 30, 121, 91, 0
   * - 4
     - 2, 11, 20, 29, 38, 47, 56
     - 121, 181, 30, 151, 91, 0, 60
   * - 3
     - 3, 12, 21, 30, 39, 48, 57
     - 121, 181, 30, 0, 60, 91, 151
   * - 6
     - 4, 13, 22, 31, 40, 49, 58
     - 91, 60, 151, 30, 121, 181, 0
   * - 5
     - 5, 14, 23, 32, 41, 50, 59
     - 60, 121, 0, 91, 151, 181, 30
   * - 2
     - 6, 15, 24, 33, 42, 51, 60
     - 121, 0, 60, 91, 151, 30, 181
   * - 1
     - 7, 8, 16, 17, 25, 26, 34, 35, 43, 44, 52, 53, 61, 62, 63
     - 52, 129, 39, 78, 181, 116, 142, 65, 103, 13, 155, 0, 91, 26, 168

From these results the interface's table gives 3,000 cycles (2.1 % low) for the seven one-port groups beside 15
members, in place of 2,350, and the specification's Ring margin gives 272 cycles as the longest loss of the
one-port group alone. The bench's ``dr2 +groups=split`` stalls its phase with one group per B port 3,000 cycles
apart.

Not run
-------

The seven-group grouping in every phase of the stall period within 25 cycles above 3,000, and the arrangement
that lost at 2,367 in more than one set of phases above 2,380. Spreads below 181 pointer units, sys_clk off the
rx_clk rate, and groupings outside the table.
