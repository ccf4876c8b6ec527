First whole sign-off
====================

The first whole ``signoff run signoff/bch_decoder.toml`` ran on the routed layout of
``route-02`` (sources ``bef378e26dd8``, P = 4, before the unit clock gates), with 6 cores. It
took 75 minutes, most of it the kit's DRC deck with the extra rules (4,468 s).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 520 s
   PASS  slack        36 of 36 items passed, 624 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  power        4 of 4 items passed, 911 s
   PASS  rtl          7 of 7 items passed, 1186 s
   PASS  gatesim      24 of 24 items passed, 1299 s
   PASS  lvs          10 of 10 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 2740 s
   PASS  drc          3 of 3 items passed, 4468 s
   FAIL  structure    4 of 6 items passed, 54 s
           fail constant_output: 7 constant outputs not listed under [[allow]] ...
           fail unread_input: 30 unread inputs not listed under [[allow]] ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bch_decoder: run once with --record, and commit it
   SIGNOFF FAIL bch_decoder (not signed off): 28 passed; failed: structure, record

Figures: setup slack 1.066 ns (func, slow), hold slack 0.045 ns (func, fast), power 20.7 mW
over the busy window, 33,293 synthesized cells, die 3.15 mm2, ``sector_cycles`` 4,156 and
``latency_cycles`` 4,417.

The structure check was right on both counts. The constant outputs are the reserved bits of
the status word (bits 7 and 15 to 10), and the unread inputs are ``ahb_haddr[1:0]``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:5]``, which the interface description leaves unused. They
are now listed under ``[[allow]]`` with that reason, and the check passes on the next layout.
The record check needs a run with ``--record``, which the next whole run makes.

Our own idle power check failed on this layout at 48.8 % (limit 15 %), so the RTL changed
before the next run (``idle-01``).
