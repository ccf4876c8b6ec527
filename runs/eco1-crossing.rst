ECO 1 crossing tests on release 1.0 and 1.1
===========================================

The tests of ECO 1 (``eco/tests.patch``) were run on the patched copy and on release 1.0's RTL
with the same bench, at three clock settings, by ``make eco1-crossing`` and
``make eco1-crossing-bad``. Each run asserts 240 core resets alone and 240 fabric resets alone
at random times within a round, with back-to-back ``CTRL`` writes, an access in the first cycle
after each reset, and the checker of ``tb/bch_crossing_checks.sv`` bound into the crossing.
The runs were made from the working tree that became the commit of the tests patch, with
seed 1, and each took under a second of simulation after a 45 s build.

.. list-table::
   :header-rows: 1

   * - Setting (clk / hclk)
     - RTL
     - Verdict
     - Bound checks, misses, worst
     - Handshake violations
     - Ready words ``CTRL`` never held
   * - 8.333 / 16.666 ns
     - 1.1
     - pass
     - 689, 0, 166 of 233 ns
     - 0 in 1,593 rounds
     - 0
   * - 8.333 / 66.664 ns
     - 1.1
     - pass
     - 719, 0, 433 of 633 ns
     - 0 in 1,495 rounds
     - 0
   * - 133.328 / 16.666 ns
     - 1.1
     - pass
     - 574, 0, 1,557 of 1,733 ns
     - 0 in 1,848 rounds
     - 0
   * - 8.333 / 16.666 ns
     - 1.0
     - fail
     - 596, 77, 181 of 233 ns
     - 273 in 1,273 rounds
     - 3,885
   * - 8.333 / 66.664 ns
     - 1.0
     - fail
     - 666, 77, 628 of 633 ns
     - 263 in 1,148 rounds
     - 12,584
   * - 133.328 / 16.666 ns
     - 1.0
     - fail
     - 526, 74, 1,596 of 1,733 ns
     - 279 in 1,648 rounds
     - 1,488

On release 1.0 the checker reports rounds that end without a take or with two, requests that
rise over a high acknowledge (21 at the nominal clocks, 8 with the fast ``hclk``), and the port
test sees ready words that ``CTRL`` never held, for example::

    4326.061 ns ERROR bch_decoder_tb.dut.u_cdc_config.u_crossing_checks.violation: round from 3576.091 ns with f ended with 1 takes, acknowledge seen 1, lowered 0, reset of the fabric side 0, of the core side 1
    5133.128 ns ERROR tready 1111 on channels 1111, a word that CTRL.enable did not hold in the 1733.264 ns before (now 0)

All bound misses of release 1.0 follow long fabric resets. Release 1.0 resets its side of the
crossing with the fabric and carries the reset value of ``CTRL`` only after the release, while
the interface of release 1.1 counts the bound from the assertion. The other failures are the
fault that the ECO fixes.

The checker prints its counts at the end of a run only with ``+crossing_summary``, which the
runner gives, or after a violation, because the sign-off takes a run as passed only when its
last line is ``BENCH PASS``. The first version printed them always and failed the sign-off's
coverage check on the extra bench for that reason. A second version printed them every hundred
rounds, and failed the same check when a round ended just after ``BENCH PASS`` in
``+test=core_reset``.

The sign-off's bench check of the ECO configuration ran the same test inside
``+test=registers,config_crossing``, all three settings in turn, and passed (16 of 16 items).
