Run eco-rounds
==============

The repair part of the ECO stage with setup repair in rounds (the ECO stage of the commit that adds this record,
4 threads), on the route database of run pointer-channels (flow a02b757, pointer floorplan 75f194d): does a
second call of the same repair close what the first left? The script ran the stage up to its setup repair and
reported the slack on the stage's own estimate; hold repair, the new route and the extraction after it were not
run.

::

    routed         slow  setup worst -2.086 ns, total -372.174 ns, hold worst -0.190 ns
    routed         fast  setup worst 3.138 ns, total 0.000 ns, hold worst -0.128 ns

- 1,941 diodes on the route's 1,069 antenna nets; repair_design: 921 slew, 186 fanout and 185 capacitance
  violations, 563 cells resized and 640 buffers, as in run pointer-channels-eco.
- Round 1: 2,136 endpoints, from -3.346 ns (a reset pin reached through the test_mode bypass) to -0.498 ns
  after 1,400 iterations, with 67 endpoints left: 128 cells sized up, 37 buffers, 7 removed, 24 pin swaps. This
  is the figure at which run pointer-channels-eco's ECO went on to hold repair and its new route.
- Round 2: the 67 endpoints from -0.498 ns to +0.021 ns in 123 iterations, with 21 cells sized up, 15
  buffers and 26 pin swaps; worst endpoint u_dsk_read.u_fetch.complete[2]_reg/D.

The ECO stage now repeats setup repair while a round gains 5 ps or more, at most three rounds. Whether the new
route of the whole block keeps the gain is open: in run pointer-channels-eco it cost 0.39 ns between the
estimate and the extraction.

Not run
-------

Hold repair, the second repair_design, legalisation, the new route, the extraction after the ECO, finish and
sign-off.
