Checks for the second review of the plan
========================================

Each case of the second review (DR-12 to DR-15 in the design review) was first checked on the
design as it stood at ``fb768a9``, with the layout of ``signoff-02``. Two needed a change.

DR-12, release of hresetn
-------------------------

With ``hresetn`` timed as an AHB-Lite input on ``hclk`` (7.5 ns, minimum 0), the timer checks
recovery and removal at every ``hclk`` flop that it clears. We read the old layout with the new
constraints in one session a corner (``report_checks -from [get_ports hresetn]``):

.. code-block:: text

   slow  u_regs.phase_write ... RESET_B    16.69    9.43    7.26 (MET)     recovery
   fast  u_regs.hrdata[4] ... RESET_B       0.36    0.46    0.10 (MET)     removal

The port flops were therefore fine for a release synchronous to ``hclk``, and the RTL was left
alone. The first attempt also showed the path into the ``clk`` reset synchronizer of the event
crossing failing its one-period bound by 1.34 ns at slow, because that bound now counted from
the 7.5 ns input delay. It is bounded to 7.5 + 8.333 ns from the port instead. On the new
layout the same report gives 7.04 ns of recovery slack at slow and 0.17 ns of removal slack at
fast, and the sign-off's ``slack`` check includes both.

The sign-off's crossing search now takes ``hresetn`` as synchronous to ``hclk`` at the port
flops and at the fabric reset synchronizer. The entry that had listed the port flops with a
reason and without verification was dropped, and the one crossing left, into the ``clk`` reset
synchronizer of the event handshake, is checked as a reset chain (``--only crossings``, 8 of 8
items).

DR-13, status spacing
---------------------

The status word was already offered only after the last beat. The new testbench (``6f9e6bc``)
passed ``+test=backpressure``, with its 600-cycle status stall and the counters read back, on
the RTL of ``fb768a9`` as well as on the new RTL, and the assertion that status words are
accepted at least 256 core cycles apart held on every run. Set to 300 cycles in a copy of the
testbench, the assertion failed in ``+test=patterns`` (``status words accepted 265 core cycles
apart``), so it does see the spacing.

DR-14, event holding register
-----------------------------

``make event-hold`` on the RTL of ``fb768a9``:

.. code-block:: text

   EVENT HOLD CHECK FAIL: 5 flops cleared by core_rst_n reach the hold register:
   $driver$u_release.channel, $driver$u_release.count, $driver$u_release.framing,
   $driver$u_release.sts_tvalid, $driver$u_release.uncorrectable

After the fix (``6c39e18``) the hold register is fed only by the new event field flops, the
request flop, the acknowledge synchronizer and itself, and the check passes. ``make
event-hold-bad`` applies ``tests/cases/event_hold_bad.patch`` to a copy and fails on four flops,
since ``sts_tvalid`` no longer feeds the hold register's enable. All twelve runs pass on the new
RTL.

DR-15, long packets
-------------------

The framing run with 2,079 and 2,088 bytes, each with ``tlast`` on the last byte, passed on the
RTL of ``fb768a9``: two releases each, both with the framing flag, as the interface description
states. The reference model's new
``frame_stream`` gives the same split, and its self-test passes.
