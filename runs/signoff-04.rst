Sign-off from an empty build folder
===================================

``make signoff`` ran once from a fresh clone of ``a69990d`` with no ``build/`` folder, on 8
cores. It built every stage from synthesis to the hand-off views (about 2 minutes, with the
same stage hashes as the hand-off build), ran the whole sign-off with the capture mode in
about 70 minutes, and then the project's own checks, 94 minutes in all.

The final DEF and netlist are byte for byte those of the hand-off build. The two GDS files
differ as files, but KLayout's layout comparison (``LayoutDiff``) finds their cells, shapes and
layers identical.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        51 of 51 items passed, 342 s
   PASS  drc          3 of 3 items passed, 4200 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The check ``record`` compared every main figure with ``runs/signoff.csv`` of ``signoff-03``
and its capture renewal, and all 30 lay within 2 %. The lock comparison has nothing to read in a
clone outside the working tree and is not applicable there; in the working tree it passed in
``signoff-03``.

The own checks that ``make signoff`` runs afterwards gave the figures of ``signoff-03``: scan
shift 8 of 8 chains, and 6 of 8 with two scan inputs swapped; no unknown control output in the
four-state run, and the copy with a lost reset failed; idle power 9.93 % of busy (limit 15 %),
and the busy window given as the idle one failed.
