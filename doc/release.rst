Release 1.0
===========

Release 1.0 of ``bch_decoder`` is commit ``2546a3b``. It holds the hard macro that ``make
views`` builds from the RTL of ``93763de`` through the timing ECO, and the views in ``views/``.
A fresh clone of that commit with an empty build folder passed ``make signoff`` and then
``signoff run signoff/bch_decoder.toml --release`` (``runs/release-1.0.rst``).

Views
-----

The views that integration takes are committed in ``views/``. The sign-off's rebuilt check
proves each equal to the one that ``make views`` builds, the Liberty figures within 1 %.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``views/bch_decoder.lef``
     - ``0e0d0994b603d048328e7e8a589018f415b820afc1348ceb1e91531dc8a8efae``
   * - ``views/bch_decoder_slow.lib``
     - ``f3e99b4b0a120ed0249c412d8b6ada1aa60dbba09a32efa0a6b2b392d99299eb``
   * - ``views/bch_decoder_fast.lib``
     - ``3b5a129b785b1cfa596c7efaddf7daf1dcc2e8365d1ec209d439a1029296756d``
   * - ``views/bch_decoder_func.sdc``
     - ``4143af623cdc79c57af3e483e121f57ca4a836888146ad2f4a8ac6cf49d4f336``
   * - ``views/bch_decoder_shift.sdc``
     - ``a6573582f87e63470ac544f5ceb15de8c5f06af1f7aaebcfdac899901a3ddd99``
   * - ``views/bch_decoder_capture.sdc``
     - ``1ba74dead3336fd41d9c271df9e322a748983d41f1239ff52bebf4461de01b69``

The GDS, the gate netlist and the SPEF stay build products. ``make release-sums`` gives their
SHA-256. The GDS and SPEF carry the date of each build, so their sums leave out the GDS date
records and the SPEF ``*DATE`` line, and two builds of the same layout give the same sums.

.. list-table::
   :header-rows: 1

   * - Build product
     - SHA-256, the same in the working tree and the fresh clone
   * - ``build/flow/eco/bch_decoder.gds``, date records zeroed
     - ``e5b251491befb58c0267d6c5eb394d79f21321e76e2bf21d28690204986e06f0``
   * - ``build/flow/views/bch_decoder.v``
     - ``645f17d919467bdf5a61cfc37eac9ea80ed332d188bd510ca0f9b655e9e2f06b``
   * - ``build/flow/views/bch_decoder_slow.spef``, without ``*DATE``
     - ``f24c440a12125930c10dbb7452d05fe01c6e22ab8fecd6c8ea20c69f5c759b0d``
   * - ``build/flow/views/bch_decoder_fast.spef``, without ``*DATE``
     - ``fea7ca6f632ec160da454b5f71899ee16a0fbf9eb68bac728b7122f509dd8ea6``

Sign-off runs
-------------

- ``runs/signoff-06.rst``: the whole sign-off with ``--record`` in the working tree, SIGNOFF
  PASS with 30 checks, and the idle window by the same power check.
- ``runs/release-1.0.rst``: ``make signoff`` in a fresh clone of ``2546a3b`` with an empty
  build folder (SIGNOFF PASS, 31 checks with the record, and every own check with its bad
  input, 70 minutes), and ``signoff run signoff/bch_decoder.toml --release`` after it (SIGNOFF
  PASS, 31 checks, 15 minutes).

Continuous integration (``bash .ci/run``, 14 steps) passed in a fresh clone with an empty
``HOME`` in 13 minutes on ``1bb6eef``, which adds only the MTBF decks to the release.

Open items
----------

No check of the sign-off is open, so ``signoff/pending`` and ``tb/pending`` are absent. These
points stay open, each with its reason:

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - five surviving mutants
     - Three of all and two of control survive. No port shows what they change, and the two
       that the bound unit checks catch live inside units, which the sign-off's flattened
       mutant copy does not keep (``doc/verification.rst``).
   * - configuration crossing after resets
     - After a core reset in mid-round, and with an ``hclk`` faster than ``clk`` after short
       fabric resets, the rounds run out of step. The enables still cross whole. No run covers
       ``hclk`` above ``clk`` (``doc/verification.rst``).
   * - synthesis warning FLOW-064
     - Clock gate enables are unknown in synthesis's own runs from power-up without a reset.
       No check runs the gates that way (``doc/verification.rst``).
   * - one RC model
     - The kit's extraction rules have one model, so the slow and fast SPEF carry the same RC
       with the capacitance scaled by 1.12 and 0.88.
   * - IR drop and power are estimates
     - The drop is the block's own share with ideal TopMetal1 feeds and the SRAMs as
       abstracts. Power figures come from activity without cell delays.
   * - no memory BIST
     - The SRAMs' BIST pins are tied off, and scan does not reach the arrays.
   * - size and parallelism
     - About 43,000 placed cells against the estimate of 30,000 set P = 4, which halves the
       throughput of the planned P = 8. The limits are written in terms of P and are met.
   * - floorplan changes
     - The changes that the worst paths suggest are described in the specification
       (Floorplan) and not made.
   * - lumped input wires in the Liberty views
     - ``scan_in[5]``, ``scan_in[6]`` and ``ch2_tlast`` carry up to 0.23 pF to their first
       buffer, which the views lump into the pin capacitance (``doc/integration.rst``).
