Synchronizer MTBF at the slow corner
====================================

``make mtbf`` ran once on the hand-off layout's netlist and SPEF, with two ngspice runs at a
time, in 6 minutes. Every synchronizer flop in the routed netlist is ``sg13g2_sdfrbpq_1``, so
one flop was characterized. Its kit netlist ran in ngspice with the kit's ``mos_ss`` models at
1.08 V and 125 C, loaded by the second stage, one scan input and 6.5 fF of wire (the largest
first-stage net in the SPEF). For each case the script bisected the data (or reset) edge against
the clock edge down to 1e-19 s, then swept the offset from that balance point from 1e-16 s to
0.18 ns, four points a decade, and fitted clock-to-Q = t0 - tau ln(offset) over the offsets up
to 0.1 ps.

.. code-block:: text

   case             tcq ps  tau ps    T_w ps       R2  rms ps points  offsets fitted
   data_rise         336.3  105.77    45.999  0.99999    0.56     13  1.0e-16 to 1.0e-13 s
   data_fall         335.0  105.37    71.808  0.99996    1.36     13  1.0e-16 to 1.0e-13 s
   reset_release     337.2  105.79    45.974  0.99999    0.57     13  1.0e-16 to 1.0e-13 s

T_w is the window of offsets that delays Q by more than its normal clock-to-Q, counted on both
sides of the balance point. The settle time of each synchronizer is the slack of its
first-to-second-stage path in OpenSTA (slow Liberty, SPEF, ideal clocks with a 60 ps edge),
plus the Liberty clock-to-Q of that path less the simulated one. Data synchronizers take the
larger tau and window of the two data cases, and the reset synchronizers the reset-release fit.

.. code-block:: text

   synchronizer                clock   edges/s  slack ns  t_r ns  t_r/tau    MTBF years
   configuration request         clk   1.5e+07     7.638   7.649     72.3        6.2e18
   configuration acknowledge    hclk   1.5e+07    15.974  15.983    151.1        2.1e53
   event request                hclk  9.38e+05    15.969  15.982    151.1        3.3e54
   event acknowledge             clk  9.38e+05     7.650   7.652     72.3        1.0e20
   rst_n into clk                clk         1     7.622   7.644     72.3        1.4e26
   hresetn into clk              clk         1     7.632   7.647     72.3        1.4e26
   hresetn into hclk            hclk         1    15.973  15.982    151.1        4.6e60
   all seven                                                                     5.9e18

   event request flop after a core reset: slack 6.590 ns, t_r 6.640 ns, t_r/tau 62.8,
   failure per core reset 1.8e-32, MTBF at one reset a second 1.7e24 years

The configuration handshake runs without pause, so its two synchronizers see the most edges.
An RTL simulation of ``bch_cdc_config`` alone at 120 and 60 MHz gave one request edge every
66.66 ns (four ``hclk`` cycles) at nine clock phases, and that rate is used. The event rate
follows from the spacing of 256 core cycles. Reset releases are taken as one a second.
``hresetn`` is released synchronously to ``hclk`` and its recovery is timed, so the ``hclk``
reset synchronizer only sees a metastable input if the chip breaks that rule.

The decks of this run, written by the script and marked so in their first line, are committed
in ``scripts/mtbf/decks``, one folder for each case (bisection steps and sweep points). They
include the kit's netlist of the flop, which the script copies beside them at run time and which
is not committed.

Two checks of the method were made by hand. The data-rise sweep was repeated with tolerances
ten times tighter (reltol 1e-6) and a 1 ps step. Its balance point moved by 0.1 ps, tau came out
at 105.77 ps again, and each clock-to-Q agreed within 0.3 ps. A fit over the whole sweep, up to
0.18 ns, fails the script's bar (R2 0.9953 against 0.999), because the delay bends toward the
normal clock-to-Q there.

.. list-table::
   :header-rows: 1

   * - Input
     - Expected
     - Seen
   * - ``make mtbf-bad`` (model section ``mos_none``)
     - fail at the first deck
     - ``mtbf: ngspice exit 1 on .../data_rise/early.sp``, exit status 1
   * - fit over offsets up to 1e-9 s
     - fit refused
     - ``mtbf: data_rise: fit failed, tau 98.91 ps, R2 0.99533``
   * - clock-to-Q held at its normal value
     - fit refused
     - ``mtbf: data_rise: fit failed, tau -0.00 ps, R2 -0.00000``

Not covered: the cell netlist has no layout parasitics, so tau may be somewhat low. The worst
synchronizer stays above 1,000 years up to a tau of 213 ps, twice the fitted value. Device
mismatch, clock jitter and the skew between the two stages were not simulated, and only the
slow corner was run.
