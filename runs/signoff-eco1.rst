Whole sign-off of ECO 1 (release 1.1)
=====================================

``make eco1-layout`` made ECO 1 on release 1.0's routed layout (``runs/eco1-layout.rst``) and
``make eco1-views`` wrote release 1.1's views. ``signoff run signoff/bch_decoder_eco1.toml -j 8
--record`` then ran in the working tree on ``fdb6974`` in 41 minutes and wrote the ECO
configuration's figures to ``runs/signoff.csv``. The configuration includes the same locked
limits as release 1.0's, takes release 1.0's routed DEF as the start of its frozen check, and
bounds the frozen figures by goals set from the plan of the change before the first run.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  frozen       7 of 7 items passed, 262 s
   PASS  crossings    9 of 9 items passed, 150 s
   PASS  slack        51 of 51 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  bench        16 of 16 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 957 s
   PASS  drc          3 of 3 items passed, 2457 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bch_decoder_eco1: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-06`` (release 1.0)
     - ``signoff-eco1`` (release 1.1)
   * - setup slack, func, slow
     - +1.212 ns
     - +1.212 ns
   * - hold slack, fast
     - +0.072 ns
     - +0.072 ns
   * - placed cells, standard-cell area
     - 42,872, 903,843 um2
     - 42,870, 903,838 um2
   * - power over the busy window, typical
     - 15.94 mW
     - 15.94 mW
   * - static IR drop, worst rail
     - 0.037 %
     - 0.037 %
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.4 %, 99.6 %
     - 99.4 %, 99.6 %
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - cells added, removed, resized, moved; nets rerouted (goals)
     -
     - 14 (40), 16 (30), 0 (10), 0 (0); 56 (100)

The frozen check held ports, pins, pin order, outline, placement and clock tree to release
1.0's layout. Its except list names the two settle flops and their tie cell, the 13 gates of the
old start logic, and the new synchronizer's flops and multiplexer. The mutant draw moved with
the new RTL of the crossing. The new synchronizer's first stage without its reset is caught by
``+test=registers,config_crossing``, and the settle flag's survivor of release 1.0 is gone with
the flag. The four survivors are those of release 1.0 (``doc/verification.rst``).

Two earlier whole runs of the same layout failed only the coverage check, which runs the extra
bench with the crossing checker bound in. The checker printed its counts after ``BENCH PASS``,
first at the end of every run and then every hundred rounds, and the sign-off takes a run only
when ``BENCH PASS`` is its last line. It now prints them only when asked (``fdb6974``). The
first of those runs also passed the other 30 checks, the DRC among them.

The project's own checks on the ECO layout (``make eco1-own-checks``, 26 minutes) passed, and
each failed on its bad input: lint of the patched RTL, scan shift through all eight chains,
the four-state reset check, idle power (9.74 %), the model check at both corners (396 slacks of
236 ports, after ``d8c0cb0``), worst paths, MTBF with the new synchronizer (4.5e60 years),
equivalence of the routed netlist with the patched RTL, and the crossing tests.
