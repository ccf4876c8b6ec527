Whole sign-off of release 2.1
=============================

``make spares-views`` built release 2.1's hand-off layout from release 2.0's netlist
(``runs/spares-floorplan.rst``, build 35, with the wake logic at the clock gate hub), and ``make
spares-release-views`` copied its views to ``views/2.1``. ``signoff run
signoff/bch_decoder_spares.toml -j 7 --record`` then ran in a second checkout on ``6471748``
(the layout's inputs committed, the documents not yet) in 45 minutes, beside the project's own
checks, and wrote release 2.1's figures to ``runs/signoff.csv``. The configuration includes
release 2.0's locked limits, the outline goal among them, and keeps release 2.0's modes, port
budgets, crossings, scan entries and exceptions, each with its reason. Its ``[frozen]`` table
holds the ports, pin shapes, pin order and outline to release 2.0's routed layout, so that the
abstract drops in where release 2.0's was.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  frozen       4 of 4 items passed, 209 s
   PASS  crossings    9 of 9 items passed, 238 s
   PASS  antenna      1 of 1 items passed, 314 s
   PASS  grid         7 of 7 items passed, 374 s
   PASS  bench        16 of 16 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 438 s
   PASS  electrical   28 of 28 items passed, 441 s
   PASS  slack        51 of 51 items passed, 448 s
   PASS  corners      15 of 15 items passed, 450 s
   PASS  macros       7 of 7 items passed, 484 s
   PASS  routing      6 of 6 items passed, 553 s
   PASS  coverage     3 of 3 items passed, 597 s
   PASS  power        4 of 4 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  exceptions   3 of 3 items passed, 810 s
   PASS  constrained  26 of 26 items passed, 811 s
   PASS  clocks       24 of 24 items passed, 811 s
   PASS  sdc          30 of 30 items passed, 812 s
   PASS  lvs          10 of 10 items passed, 863 s
   PASS  ir           2 of 2 items passed, 906 s
   PASS  rtl          7 of 7 items passed, 1078 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  drc          3 of 3 items passed, 2727 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bch_decoder_spares: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-spares`` (release 2.1)
     - first hand-off layout (build 27)
     - ``signoff-p8`` (release 2.0)
   * - setup slack, func, slow
     - +1.007 ns
     - +0.800 ns
     - +1.078 ns
   * - hold slack, fast
     - +0.076 ns
     - +0.075 ns
     - +0.080 ns
   * - placed cells, standard-cell area
     - 47,180 with 1,152 spares, 965,745 um2 (and 5,680 decap cells)
     - 47,798, 964,927 um2 (and 5,735)
     - 44,987, 938,152 um2
   * - die
     - 2,043.84 x 1,572.48 um, release 2.0's pins (frozen)
     - the same
     - 2,043.84 x 1,572.48 um
   * - power over the busy window, typical
     - 25.18 mW (clock 5.37 mW)
     - 24.71 mW (clock 5.10 mW)
     - 25.11 mW (clock 6.11 mW)
   * - power over the idle window, typical
     - 1.511 mW, 6.00 % of busy
     - 1.537 mW, 6.22 %
     - 3.209 mW, 12.78 %
   * - static IR drop, worst rail
     - 0.071 %
     - 0.068 %
     - 0.041 %
   * - sector cycles, latency (bench)
     - 2,078 and 2,339
     - the same
     - 2,078 and 2,339
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - the same
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.4 %, 99.6 %
     - the same
     - 99.4 %, 99.6 %
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The idle window was measured by the same power check, with ``signoff run
signoff/bch_decoder_spares.toml -j 2 --only power -D power_from=idle_start_ns -D
power_to=idle_end_ns --out build/signoff/spares-idle`` on the same layout (``figures:
power_mw=1.5108``). The worst setup path is still a wake term, now from ``ch1_tlast`` to
syndrome unit 1's gate at the hub over 891 um of wire (``runs/paths-spares.rst``). The static
drop is 0.071 %, far under 2 %. The mutant draw fell on the same four survivors as in release
2.0 (``doc/verification.rst``).

Build 27's sign-off (``e795e5b``, 48 minutes) passed with the figures in the middle column and
stands in the history of ``runs/signoff.csv``. A whole run of build 34 was stopped after 28
checks, all passing, when its views were found to give ``ch1_tvalid`` 95.7 fF of input
capacitance (``runs/spares-floorplan.rst``).

The project's own checks on release 2.1's layout (``make spares-own-checks``, 38 minutes in the
second checkout beside the sign-off, release 1.0's and 1.1's layouts built there for the
equivalence check's bad input) passed, and each failed on its bad input:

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
     - 5.99 % (1.543 of 25.766 mW, limit 15 %)
     - the busy window as the idle one: 100 %
   * - model check of the views, both corners
     - 396 slacks of 236 ports each
     - the fast model at the slow corner: 450 mismatches
   * - worst paths by class
     - pass (``runs/paths-spares.rst``)
     - a clock-gate cell that the layout lacks: the class is empty
   * - synchronizer MTBF
     - worst 6.2e18 years, all eight 5.8e18 years
     - a model name that the decks lack: ngspice fails
   * - floorplan and scan targets, pin order of release 1.1
     - pass, with the 128 spare flops off the chains
     - two north pins swapped: the pin order fails
   * - registers at their pins, wake sources and wake paths
     - pass (``runs/spares-measures.rst``)
     - release 2.0's layout: 160 misses
   * - input capacitance of the views
     - 9.4 fF at most, ``clk`` 25.9 fF, ``hclk`` 26.1 fF
     - release 1.0's views: up to 226 fF
   * - equivalence of the routed netlist with the P = 8 RTL
     - EQUIVALENT, spare cells and split buffers included
     - release 1.1's netlist: NOT-EQUIVALENT

The floorplan check first failed on release 2.1, since it counted the spare flops as scan
flops missing from the chains. It now takes them by name (``--off-chain 'spare_*'``), as the
scan shift check does, and still fails if none matches.
