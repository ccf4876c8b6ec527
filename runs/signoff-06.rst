Whole sign-off of the layout through the timing ECO
===================================================

The RTL changed twice after ``signoff-05``: the syndrome unit's rest chunk is selected inside
``result_rest`` and the reset bypasses are one multiplexer cell each (``93763de``). The layout
was rebuilt by ``make views`` (synthesis to views in 2 minutes on 8 threads) and then went
through the new ECO stage, which found nothing to repair and left the layout as the final stage
wrote it (``runs/eco-01.rst``). ``signoff run signoff/bch_decoder.toml -j 8 --record`` then ran
in the working tree on ``8cd22b8`` in 40 minutes and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  crossings    8 of 8 items passed, 165 s
   PASS  slack        51 of 51 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  power        4 of 4 items passed, 401 s
   PASS  ir           2 of 2 items passed, 514 s
   PASS  lvs          10 of 10 items passed, 738 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  drc          3 of 3 items passed, 2390 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bch_decoder: 30 passed; not applicable: frozen, levels, faults, record

The goals check now carries the outline of the locked limits (``die_area_um2`` 3,152,346 um2,
within 3,152,000 to 3,152,700), and the rebuilt check compares the six committed views with
the ones just built.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-03``
     - ``signoff-06``
   * - setup slack, func, slow
     - +0.623 ns
     - +1.212 ns
   * - hold slack, fast
     - +0.078 ns
     - +0.072 ns
   * - placed cells, standard-cell area
     - 42,284, 896,526 um2
     - 42,872, 903,843 um2
   * - power over the busy window, typical
     - 15.92 mW
     - 15.94 mW
   * - static IR drop, worst rail
     - 0.05 %
     - 0.037 % (``VSS``, 0.448 mV)
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.3 %, 99.2 %
     - 99.4 %, 99.6 %
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Setup gained 0.59 ns on a new placement of the same outline. The worst path is now the wake
term of the syndrome 0 clock gate from ``ch0_tvalid`` (``runs/paths-01.rst``). The mutant
check set aside eight draws by its own rule and drew again; its survivors are those listed in
``doc/verification.rst``. The equivalence of the final netlist with the RTL rests on 20,000
random cycles for 6 of 27,706 compare points in the Chien columns, as before.

The idle window was measured by the same power check with
``signoff run signoff/bch_decoder.toml -j 2 --only power -D power_from=idle_start_ns
-D power_to=idle_end_ns --out build/signoff/idle`` on the same layout::

   PASS  power        4 of 4 items passed
   figures: power_mw=1.5626

That is 9.80 % of the busy figure, against the limit of 15 %. ``make idle-power`` on the same
layout gave 1.591 mW against 16.333 mW for the standard cells (9.74 %). Both rest on activity
without cell delays, so they are estimates.

The project's own checks ran on the same layout and RTL, and each bad input failed as
expected: lint, event holding register, floorplan, scan shift (8 of 8 chains), four-state reset
check, idle power, model check (both corners, 396 slacks at 236 ports), worst paths and MTBF.
