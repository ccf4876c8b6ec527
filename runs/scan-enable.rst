Scan enable timed in release 2.1's capture mode
===============================================

In every scan pattern ``scan_en`` falls after the last shift edge and before the capture edge,
and rises after the capture edge and before the next shift edge. Until this run no signed-off
mode timed those paths. ``func`` and ``capture`` held ``scan_en`` at 0 by case analysis and
``shift`` at 1, and so did the timing ECO and the model that writes the Liberty views. Only the
layout constraints (``constraints/flow.sdc``) gave ``scan_en`` an input delay, and the repair
after the clock tree closed it on wires estimated from placement.

Before
------

``signoff run signoff/bch_decoder_spares.toml --only slack -j 4 --out
build/signoff/scan-enable-before``, with the configuration of ``25495ab`` on release 2.1's layout
(build 35), passed 51 of 51 items. Of the 36,477 endpoint slacks that it wrote for ``capture``
at each corner, none started at ``scan_en``, and its effective constraints held the port:

.. code-block:: text

   set_case_analysis 0 [get_ports {scan_en}]

The fix
-------

``constraints/capture_scan_en.sdc`` is release 2.1's ``capture``: ``shift.sdc`` with the
capture clocks, ``scan_en`` left free, and input delays of 0 to 3.8 ns (the channel budget)
against the mean arrival of ``clk`` and, added, of ``hclk``. The flops and clock gates of each
domain then check ``scan_en`` against their own clock. Five versions were judged with ``signoff
run ... --only slack,sdc,constrained,exceptions,electrical,clocks`` on the same layout, each in
about 4 minutes.

.. list-table::
   :header-rows: 1

   * - Version
     - Result
   * - 16 ns budget (40 % of the tester period), ``set_false_path -setup -from`` one clock
       ``-through [get_ports scan_en] -to`` the other
     - ``constrained`` failed: "clk to hclk: no bound on the paths to
       u_cdc_config.hold[0]$_DFFE_PP_/SCE ... and 473 more; hclk to clk: ... and 8629 more".
       ``exceptions`` failed: both false paths "match no path in any mode".
   * - 3.8 ns budget, crossing bound of 8.333 ns kept
     - all six passed, but ``setup_slack_ns=0.29724``. The launch against ``clk`` that ends at
       ``u_regs.sectors[82]``'s scan enable on ``hclk`` took the crossing bound: 2.598 ns of
       ``clk`` tree to the reference register, 3.8 ns of budget and 1.22 ns of ``scan_en``
       tree against 8.333 ns less 0.42 ns of setup. No tester makes that path.
   * - 3.8 ns, ``set_max_delay 40 -from`` one clock ``-through [get_nets scan_en] -to`` the other
     - the sign-off's timer stopped with signal 11 in ``sta::ExceptionThru::matches``, so all six
       checks reported an error.
   * - 3.8 ns, the same bound ``-through`` the pin's load (``input1663/A``)
     - timed (the pair at +31.96 ns under the 40 ns bound), but ``exceptions`` failed: "2 of 19
       exceptions match no path in any mode". The check does not match a ``-through`` to paths.
   * - 3.8 ns, crossings bounded to one tester period (40 ns) in this mode only
     - all six passed, setup +1.007 ns (``func``), hold +0.076 ns.

The last is kept. In ``capture`` both clocks run at 40 ns, so one tester period is the period of
the faster clock, as 8.333 ns is in ``func``. ``func`` and ``shift`` still bound the
handshakes to 8.333 ns (specification, Scan enable in capture).

The timing ECO reads the new mode (``ECO_MODES`` of ``spares/spares.mk``) and found nothing to
repair:

.. code-block:: text

   capture_slow    setup   7.171     0  hold   0.264     0
   capture_fast    setup   7.879     0  hold   0.076     0
   ECO: 0 cells added, 0 resized

The GDS, netlist and SPEF sums are unchanged. The views are written from the same mode
(``VIEW_SDCS``), and the model's own constraints release ``scan_en``
(``spares/model_exceptions.sdc``). The capture SDC and both Liberty views changed, and the LEF
and the ``func`` and ``shift`` SDC did not. Outside ``scan_en``, no number of the slow or fast
view moved by more than 0.33 ps. Releases 1.0, 1.1 and 2.0 were rebuilt in the same working
tree: their 18 views and their GDS, netlist and SPEF sums equal the committed ones and
``doc/release.rst``.

After
-----

The same six checks on the same layout, with the configuration as committed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 106 s
   PASS  slack        51 of 51 items passed, 106 s
   PASS  clocks       24 of 24 items passed, 255 s
   PASS  constrained  26 of 26 items passed, 255 s
   PASS  exceptions   3 of 3 items passed, 255 s
   PASS  sdc          30 of 30 items passed, 255 s
   figures: period_ns=8.333 setup_slack_ns=1.0072 hold_slack_ns=0.07594 timed_endpoints=73100
   exceptions=17 excepted_endpoints=18336 max_delays_ns=64.166

.. list-table:: Endpoints that start at ``scan_en`` in the sign-off's ``capture`` timing
   :header-rows: 1

   * - Corner
     - Before
     - After: endpoints
     - worst setup
     - worst hold
   * - slow
     - none
     - 9,106
     - +31.964 ns (``u_regs.sectors[82]``, ``hclk``, launched against ``clk``)
     - +0.491 ns (``u_chien.g_list[0].g_entry[14].bit_index[8]``)
   * - fast
     - none
     - 9,106
     - +34.429 ns (the same end)
     - +0.156 ns (``u_chien.list_entries[0][2]``)

The 9,106 ends are the scan enables of the 9,008 chained flops and the test enables of the 98
clock gates, on both clocks. The 128 spare flops have their scan enables tied. Setup is far from binding. The hold at the fast corner is the
margin that the layout repair left on ``scan_en``'s tree.

The model check (``make spares-own-checks``) now times ``scan_en`` on both sides, with the same
budget and ``-through`` false paths of its own for the launch against the other clock, and
passes with 400 slacks of 237 ports at each corner (396 of 236 before). The worst differences are
-7.0 ps (setup, ``ch3_tready``, slow) and -1.6 ps (hold, ``ahb_hready``, slow). The fast model
against the slow layout still fails, with 455 mismatches. The same check on the views first
handed off at ``ef836f1``, with the same netlist and SPEF, fails on ``scan_en`` alone:

.. code-block:: text

   scan_en clk setup: layout 1.0463, model none
   scan_en clk hold: layout 0.6141, model none
   scan_en hclk setup: layout 10.7347, model none
   scan_en hclk hold: layout 0.6579, model none
   MODEL CHECK FAIL: 4 mismatches in 237 ports

At 0.1 ns of slew on both pins the views give ``scan_en`` these arcs:

.. list-table::
   :header-rows: 1

   * - Arc
     - ``clk``, slow
     - ``clk``, fast
     - ``hclk``, slow
     - ``hclk``, fast
   * - setup
     - 0.80 ns
     - 0.31 ns
     - 0.85 ns
     - 0.32 ns
   * - hold
     - 1.77 ns
     - 0.77 ns
     - 0.13 ns
     - 0.08 ns

``make worst-paths`` on release 2.1 reads the new mode too. Its capture hold classes grow from
110 to 9,118 input ends (worst still +0.076 ns, a channel input) and from 98 to 196 clock-gate
enables, whose worst is now ``scan_en`` to ``u_regs.u_unit_gate`` at +0.421 ns.

Not changed
-----------

Releases 1.0, 1.1 and 2.0 keep their views and their ``capture`` with ``scan_en`` at 0. Their
sign-offs time no path from ``scan_en``, and the README lists that.

Whole sign-off
--------------

``signoff run signoff/bch_decoder_spares.toml -j 7 --record`` on the committed views (working
tree at ``f9ed7b3``) passed in 31 minutes, beside ``make spares-own-checks`` (19 minutes), and
wrote the figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 268 s
   PASS  constrained  26 of 26 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 324 s
   PASS  drc          3 of 3 items passed, 1848 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bch_decoder_spares: 31 passed; not applicable: levels, faults, record

Every figure of the layout equals ``signoff-spares`` (setup +1.007 ns, hold +0.076 ns,
965,745 um2, 25.175 mW). Four figures of the constraints moved, as the record shows:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-spares``
     - ``signoff-scan-enable``
     - Why
   * - ``timed_endpoints``
     - 63,994
     - 73,100
     - the 9,106 ends of ``scan_en`` in ``capture``
   * - ``excepted_endpoints``
     - 124
     - 18,336
     - the launch of ``scan_en`` against the other clock reaches each of those ends, once for
       each clock's group, under the crossing bound of ``capture``
   * - ``exceptions``
     - 18
     - 17
     - ``capture`` no longer holds ``scan_en`` by case analysis
   * - ``max_delays_ns``
     - 24.166
     - 64.166
     - the crossing bound of ``capture`` is 40 ns

The own checks passed on the same layout, with every bad input failing: model check 400 slacks
of 237 ports at each corner, idle power 5.99 % (1.543 of 25.766 mW), scan shift through all
eight chains with the 128 spare flops off them, equivalence, measures and input capacitance.
