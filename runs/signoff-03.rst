Whole sign-off after the second review
======================================

The layout was built again by ``make views`` from the RTL of ``6c39e18`` (event fields without
reset in the release unit, holding register that follows them) and the constraints of
``966a347`` (``hresetn`` timed as an AHB-Lite input). The whole ``signoff run
signoff/bch_decoder.toml --record`` then ran at ``3155f18``, with the new testbench checks, on
8 cores in 68 minutes, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 585 s
   PASS  bench        16 of 16 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  lvs          10 of 10 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 4053 s
   SIGNOFF PASS bch_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``signoff-02``
     - This run
   * - setup slack, func, slow corner (ns)
     - 0.683
     - 0.623
   * - hold slack, fast corner (ns)
     - 0.070
     - 0.078
   * - removal slack at the port flops, ``hresetn``, fast (ns)
     - not timed
     - 0.17 (own report, see ``review-2``)
   * - clock latency and skew, clk, slow (ns)
     - 2.37 and 0.15
     - 2.45 and 0.15
   * - placed standard cells
     - 43,143
     - 42,284
   * - power over the busy window (mW)
     - 15.8
     - 15.9
   * - static IR drop (worst rail)
     - 0.04 %
     - 0.05 %
   * - mutants caught, all and control draws
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.3 %, 99.2 %
     - 99.3 %, 99.2 %
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The worst setup path is now ``ch0_tvalid`` into the unit clock gate of syndrome unit 0, 0.62 ns
in hand. The same kind of path was the flow's worst after the tree, at 0.12 ns (``ch3_tvalid``
into the gate of syndrome unit 3, against 0.50 ns in the previous build), and the repair
after global routing brought it back. The nine new flops cost nothing visible in area.

The project's own checks on the same layout: ``make scan-shift`` passed 8 of 8 chains (3 x
1,197, 4 x 1,196 and 472 flops), ``make xcheck`` saw no unknown control output, and ``make
idle-power`` gave 9.9 % (1.62 mW idle against 16.31 mW busy, typical corner, without cell
delays). Each failed on its bad input. The extraction rules have one model, which the sign-off
scales by 1.12 and 0.88, and the power comes from a run without cell delays, so both are
estimates.

Capture mode
------------

After this run a third mode, ``capture`` (``scan_en`` 0, ``test_mode`` 1, both clocks at 40 ns),
was added to the configuration. ``signoff run --only`` with the timing, constraint, crossing,
clock and electrical checks and ``--record`` then passed on the same layout (10 checks, 51
slack items) and renewed the figures that count timed endpoints and exceptions in
``runs/signoff.csv``. In capture the worst setup slack is 6.63 ns at slow, on a crossing path
bounded to one core period, and the worst hold slack is 0.078 ns at fast, the same ``scan_in[3]``
path as in func and shift.
