Whole sign-off of release 2.0
=============================

``make p8-views`` built release 2.0's layout from the RTL frozen at ``e627a8c``
(``runs/p8-floorplan.rst``, build 12), and ``make p8-release-views`` copied its views to
``views/2.0``. ``signoff run signoff/bch_decoder_p8.toml -j 8 --record`` then ran in the working
tree on ``611867f`` in 46 minutes and wrote release 2.0's figures to ``runs/signoff.csv``. The
configuration includes release 2.0's locked limits (every limit of release 1.x, with P exactly
8, at most 22 cycles per sector and 370 cycles of latency over the full search) and the
outline goal fixed at the RTL freeze. Its modes, port budgets, crossings, scan entries and
exceptions are those of release 1.1, each with its reason.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  placement    3 of 3 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  crossings    9 of 9 items passed, 218 s
   PASS  macros       7 of 7 items passed, 331 s
   PASS  bench        16 of 16 items passed, 332 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 388 s
   PASS  parasitics   3 of 3 items passed, 394 s
   PASS  electrical   28 of 28 items passed, 395 s
   PASS  routing      6 of 6 items passed, 397 s
   PASS  slack        51 of 51 items passed, 400 s
   PASS  corners      15 of 15 items passed, 400 s
   PASS  exceptions   3 of 3 items passed, 606 s
   PASS  constrained  26 of 26 items passed, 606 s
   PASS  clocks       24 of 24 items passed, 606 s
   PASS  sdc          30 of 30 items passed, 607 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  lvs          10 of 10 items passed, 770 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 2757 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bch_decoder_p8: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-p8`` (release 2.0)
     - ``signoff-eco1`` (release 1.1)
   * - setup slack, func, slow
     - +1.078 ns
     - +1.212 ns
   * - hold slack, fast
     - +0.080 ns
     - +0.072 ns
   * - placed cells, standard-cell area
     - 44,987, 938,152 um2
     - 42,870, 903,838 um2
   * - die
     - 2,043.84 x 1,572.48 um (3,213,898 um2, goal 3,213,600 to 3,214,300)
     - 2,024.16 x 1,557.36 um
   * - power over the busy window, typical
     - 25.11 mW
     - 15.94 mW
   * - static IR drop, worst rail
     - 0.041 %
     - 0.037 %
   * - sector cycles, latency (bench)
     - 2,078 and 2,339 (goals: over the search 0 of 22, 261 of 370)
     - 4,156 and 4,417
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.4 %, 99.6 %
     - 99.4 %, 99.6 %
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Busy power rose by 58 %, mostly because the array searches twice the sectors in the same
window (sequential 11.86 mW, combinational 7.04 mW, clock 6.11 mW). The mutant draw fell on the
same four survivors as release 1.1 (``doc/verification.rst``). The DRC took 2,757 s of the
run, with continuous integration running beside it.

The project's own checks on release 2.0's layout (``make p8-own-checks``, 30 minutes) passed,
and each failed on its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
     - Bad input
   * - lint of the P = 8 RTL
     - no warning
     - release 1.0's RTL with one slice too wide: one warning
   * - scan shift through all eight chains
     - 8 of 8 (3 x 1,220, 4 x 1,219 and 472 flops)
     - two scan inputs swapped: chains 2 and 6 fail
   * - four-state check after reset
     - 1,410 samples, no control output unknown
     - run on release 1.0's RTL with the reset of ``irq`` removed, by ``make xcheck-bad``
   * - idle against busy power, clock tree included
     - 12.85 % (3.297 of 25.661 mW, limit 15 %)
     - the busy window as the idle one: 100 %
   * - model check of the views, both corners
     - 396 slacks of 236 ports each
     - the fast model at the slow corner: 444 mismatches
   * - worst paths by class
     - pass (``runs/paths-p8.rst``)
     - a clock-gate cell that the layout lacks: the class is empty
   * - synchronizer MTBF
     - worst 6.3e18 years, all eight 5.9e18 years
     - a model name that the decks lack: ngspice fails
   * - floorplan and scan targets, pin order of release 1.1
     - pass
     - two north pins swapped: the pin order fails
   * - input capacitance of the views
     - 8.8 fF at most, ``clk`` 25.6 fF, ``hclk`` 13.2 fF
     - release 1.0's views: 55 inputs over their bound in the slow view, up to 226 fF
   * - equivalence of the routed netlist with the P = 8 RTL
     - EQUIVALENT
     - release 1.1's netlist: NOT-EQUIVALENT

Idle power is 3.1 points higher than release 1.1's 9.74 %. The clock gates now sit with their
registers, so the free tree runs out to them: 338 tree cells before the gates against 88 in
release 1.x, 3.06 mW of clock power in the idle window.
