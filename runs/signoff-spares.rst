Whole sign-off of release 2.1
=============================

``make spares-views`` built release 2.1's layout from release 2.0's netlist
(``runs/spares-floorplan.rst``, build 27), and ``make spares-release-views`` copied its views to
``views/2.1``. ``signoff run signoff/bch_decoder_spares.toml -j 7 --record`` then ran in the
working tree on ``e795e5b`` in 48 minutes and wrote release 2.1's figures to
``runs/signoff.csv``. They equal, to the last digit, those that a first run on the same layout
had written. The
configuration includes release 2.0's locked limits, the outline goal among them, and keeps
release 2.0's modes, port budgets, crossings, scan entries and exceptions, each with its reason.
Its ``[frozen]`` table holds the ports, pin shapes, pin order and outline to release 2.0's
routed layout, so that the abstract drops in where release 2.0's was.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  placement    3 of 3 items passed, 177 s
   PASS  frozen       4 of 4 items passed, 200 s
   PASS  crossings    9 of 9 items passed, 220 s
   PASS  bench        16 of 16 items passed, 360 s
   PASS  macros       7 of 7 items passed, 361 s
   PASS  parasitics   3 of 3 items passed, 421 s
   PASS  electrical   28 of 28 items passed, 424 s
   PASS  corners      15 of 15 items passed, 454 s
   PASS  slack        51 of 51 items passed, 457 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  coverage     3 of 3 items passed, 472 s
   PASS  power        4 of 4 items passed, 500 s
   PASS  exceptions   3 of 3 items passed, 619 s
   PASS  constrained  26 of 26 items passed, 620 s
   PASS  clocks       24 of 24 items passed, 620 s
   PASS  sdc          30 of 30 items passed, 621 s
   PASS  gatesim      24 of 24 items passed, 675 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  lvs          10 of 10 items passed, 913 s
   PASS  rtl          7 of 7 items passed, 973 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 2845 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bch_decoder_spares: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-spares`` (release 2.1)
     - ``signoff-p8`` (release 2.0)
   * - setup slack, func, slow
     - +0.800 ns
     - +1.078 ns
   * - hold slack, fast
     - +0.075 ns
     - +0.080 ns
   * - placed cells, standard-cell area
     - 47,798 with 1,152 spares, 964,927 um2 (and 5,735 decap cells)
     - 44,987, 938,152 um2
   * - die
     - 2,043.84 x 1,572.48 um, release 2.0's pins (frozen)
     - 2,043.84 x 1,572.48 um
   * - power over the busy window, typical
     - 24.71 mW (clock 5.10 mW)
     - 25.11 mW (clock 6.11 mW)
   * - power over the idle window, typical
     - 1.537 mW, 6.22 % of busy
     - 3.209 mW, 12.78 %
   * - static IR drop, worst rail
     - 0.068 %
     - 0.041 %
   * - sector cycles, latency (bench)
     - 2,078 and 2,339
     - 2,078 and 2,339
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.4 %, 99.6 %
     - 99.4 %, 99.6 %
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The idle window was measured by the same power check, with ``signoff run
signoff/bch_decoder_spares.toml -j 2 --only power -D power_from=idle_start_ns -D
power_to=idle_end_ns`` on the same layout (``figures: power_mw=1.537``). The worst setup path
is now a wake term from ``ch2_tvalid`` to syndrome unit 2's gate at the hub
(``runs/paths-spares.rst``). The static drop rose to 0.068 %, still far under 2 %. The mutant
draw fell on the same four survivors as in release 2.0 (``doc/verification.rst``).

A first whole run on the same layout in a second checkout failed only its frozen check, whose
start (release 2.0's routed DEF) had not been built there: every other check passed, with the
figures above. A run on the layout before the input buffers were held at their size (build 26)
was stopped partway, with every check that it had finished passed, once the input capacitance
of its views was seen to miss.

The project's own checks on release 2.1's layout (``make spares-own-checks``) passed, and each
failed on its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1
     - Bad input
   * - lint of the P = 8 RTL
     - no warning
     - release 1.0's RTL with one slice too wide: one warning
   * - scan shift through all eight chains
     - 8 of 8 (3 x 1,220, 4 x 1,219 and 472 flops), 128 spare flops off the chains
     - two scan inputs swapped: chains 2 and 6 fail
   * - four-state check after reset
     - 1,410 samples, no control output unknown
     - the P = 8 copy with the reset of ``irq`` removed: 1,409 unknown values
   * - idle against busy power, clock tree included
     - 6.22 % (1.572 of 25.266 mW, limit 15 %)
     - the busy window as the idle one: 100 %
   * - model check of the views, both corners
     - 396 slacks of 236 ports each
     - the fast model at the slow corner: 449 mismatches
   * - worst paths by class
     - pass (``runs/paths-spares.rst``)
     - a clock-gate cell that the layout lacks: the class is empty
   * - synchronizer MTBF
     - worst 6.2e18 years, all eight 5.9e18 years
     - a model name that the decks lack: ngspice fails
   * - floorplan and scan targets, pin order of release 1.1
     - pass, with the 128 spare flops off the chains
     - two north pins swapped: the pin order fails
   * - registers at their pins and wake terms
     - pass (``runs/spares-measures.rst``)
     - release 2.0's layout: 154 misses
   * - input capacitance of the views
     - 9.3 fF at most, ``clk`` 26.0 fF, ``hclk`` 27.5 fF
     - release 1.0's views: up to 226 fF
   * - equivalence of the routed netlist with the P = 8 RTL
     - EQUIVALENT, spare cells included
     - release 1.1's netlist: NOT-EQUIVALENT

The floorplan check first failed on release 2.1, since it counted the spare flops as scan
flops missing from the chains. It now takes them by name (``--off-chain 'spare_*'``), as the
scan shift check does, and still fails if none matches.
