Whole sign-off with the final configuration
===========================================

After ``hresetn`` was taken as an input synchronous to ``hclk`` in the crossing entries
(``45a2622``), the whole ``signoff run signoff/bch_decoder.toml`` ran once more in the working
tree, on the hand-off layout of ``signoff-03`` and 8 cores, in 67 minutes. It compared its figures with ``runs/signoff.csv``
and did not write them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    8 of 8 items passed, 180 s
   PASS  slack        51 of 51 items passed, 486 s
   PASS  drc          3 of 3 items passed, 3994 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults

The crossing check no longer prints an entry as listed and not verified. The figures are those
of ``signoff-03``: setup +0.623 ns, hold +0.078 ns, mutants 27 of 30 and 18 of 20, with the same
five survivors.
