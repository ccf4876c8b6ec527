Whole sign-off of the hand-off layout
=====================================

The whole ``signoff run signoff/bch_decoder.toml --record`` ran on the layout built at
commit ``6b08824`` (RTL frozen at ``c70a7cf``, P = 4, unit clock gates, gates clustered by the
clock ports), with 8 cores, in 68 minutes, most of it the kit's DRC deck with the extra rules
(4,088 s). It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 49 s
   PASS  crossings    6 of 6 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 210 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  bench        16 of 16 items passed, 350 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  clocks       16 of 16 items passed, 611 s
   PASS  gatesim      24 of 24 items passed, 658 s
   PASS  coverage     3 of 3 items passed, 672 s
   PASS  power        4 of 4 items passed, 736 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  rtl          7 of 7 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  lvs          10 of 10 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 4088 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bch_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - First run (``signoff-01``)
     - This run
   * - setup slack, func, slow corner (ns)
     - 1.066
     - 0.683
   * - hold slack, fast corner (ns)
     - 0.045
     - 0.070
   * - clock latency and skew, clk, slow (ns)
     -
     - 2.37 and 0.15
   * - placed standard cells
     - 41,822
     - 43,143
   * - power over the busy window (mW)
     - 20.7
     - 15.8
   * - static IR drop (worst rail)
     - 0.04 %
     - 0.04 %
   * - mutants caught, all and control draws
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.2 %, 99.1 %
     - 99.3 %, 99.2 %
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Setup slack is lower than in the first run because every clock gate now sits by the clock
port, so the gated trees are longer and the wake terms travel to the gates. The worst path
still has 0.68 ns in hand at the slow corner. The project's own checks on the same layout:
``make scan-shift`` passed 8 of 8 chains, ``make xcheck`` saw no unknown control output, and
``make idle-power`` gave 10.2 % (1.66 mW idle against 16.24 mW busy). Each failed as intended
on its bad input (``scan-shift-broken``, ``xcheck-bad``, ``idle-power-bad``).

Two notes of the run are estimates: the kit's extraction rules have one model, scaled by 1.12
and 0.88 for the slow and fast corners, and the power comes from a run without cell delays.
