Run second-eco
==============

A second round of the ECO stage (flow a02b757, 11 threads) on the ECO database of run pointer-channels-eco,
which it read as its route database: does the stage close when it starts near closure? The run was stopped when
the session ended, during the router's run after the antenna diodes, so only its repair on estimates and its
first route are recorded.

::

    routed         slow  setup worst -0.892 ns, total -27.887 ns, hold worst 0.056 ns
    routed         fast  setup worst 3.160 ns, total 0.000 ns, hold worst -0.017 ns

- 56 diodes on the 35 antenna nets.
- repair_design: 247 slew, 82 fanout and 162 capacitance violations; 140 cells resized and 181 buffers.
- Setup repair, with test_mode free as the stage repairs: 238 endpoints from -1.278 ns to +0.020 ns on its
  estimate in 354 iterations, with 70 cells sized up, 13 buffers, 4 buffers removed and 42 pin swaps. In the
  first round (run pointer-channels-eco) the same call stopped at -0.498 ns after 1,400 iterations on 2,136
  endpoints, most of them the test_mode bypass to reset pins, with 128 cells sized up.
- Hold repair: 567 endpoints from -0.017 ns to +0.020 ns with 50 buffers.
- The second repair_design found 74 slew and 160 capacitance violations and again changed nothing.
- The whole block was routed again from its guides and reached no violation in its seventh pass (78,899 after the
  first, 17,224 after the second, each about 24 minutes); 129 antenna nets then got 237 diodes and 6 jumpers, and
  the router's second run was stopped in its first pass when the session ended (4,472 violations at 90%).

So the setup repair itself can reach closure on this database once fewer endpoints compete for its
iterations; whether the new route keeps it is the open question, as the first round lost 0.39 ns there.

Not run
-------

The router's run after the antenna diodes, the extraction after the ECO, finish and sign-off.
