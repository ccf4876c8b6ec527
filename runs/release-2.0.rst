Release 2.0: make signoff and the release run in a fresh clone
===============================================================

Release 2.0 is commit ``99a22b5``. It was cloned into a new folder with no ``build/`` folder,
and ``make signoff`` ran there from 22:03 UTC. It built the three layouts one after the other
(release 1.0 at 8 threads, ECO 1 on it, release 2.0 at 7 threads, 11 minutes in all), then
signed off releases 1.0 and 1.1 beside release 2.0 and its own checks, 7 jobs each, and ran
the own checks of releases 1.0 and 1.1 last. It ended with exit code 0 after 138 minutes:

.. list-table::
   :header-rows: 1

   * - Part
     - From, to (UTC)
   * - three layouts, views included
     - 22:03 to 22:13
   * - sign-off of release 1.0, then of release 1.1
     - 22:13 to 22:52, 22:52 to 23:29
   * - sign-off of release 2.0, then its own checks
     - 22:13 to 22:57, 22:57 to 23:23
   * - own checks of releases 1.0 and 1.1
     - 23:29 to 00:21

``signoff run signoff/bch_decoder_p8.toml --release`` ran on the same build from 23:31, beside
the own checks of releases 1.0 and 1.1, in 15 minutes.

.. code-block:: text

   SIGNOFF PASS bch_decoder: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS bch_decoder_p8: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS bch_decoder_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bch_decoder_p8: 31 passed; not applicable: frozen, levels, faults   (--release)

Each whole run passed its record check (30 of 30 figures within 2 % of ``runs/signoff.csv``),
release 2.0's against ``signoff-p8`` and release 1.1's frozen check against the release 1.0
layout that the same clone had just built. Two sign-offs side by side at 7 jobs each took about
as long as one alone at 8 (39 and 44 minutes).

The clone built the same layouts as the working tree, byte for byte: release 1.0's and release
1.1's DEF, and release 2.0's DEF and netlist. Release 2.0's six views equal those committed in
``views/2.0``, and ``make p8-release-sums`` in the clone gave the sums that ``doc/release.rst``
lists for release 2.0.

Every own check passed on all three layouts and failed on its bad input. On release 2.0: lint
of the P = 8 RTL, scan shift through all eight chains (8 passed; 6 passed and 2 failed with two
scan inputs swapped), the four-state reset check, idle power (12.85 %; 100 % with the busy
window given as the idle one), the model check at both corners (396 slacks of 236 ports; the
fast model at slow fails with 444 mismatches), the worst paths, the MTBF, the floorplan
targets with release 1.1's pin order (two pins swapped fail), the input capacitance (release
1.0's views fail), and equivalence of the routed netlist with the P = 8 RTL (EQUIVALENT;
release 1.1's netlist NOT-EQUIVALENT). On releases 1.0 and 1.1 the same checks as in
``runs/release-1.1.rst``, with the same figures (idle power 9.74 %), and on release 1.1 the
equivalence, unit benches and crossing tests (all three settings pass, and fail on release
1.0's RTL).

The release run applies the release bars. Its DRC left out the kit's extra rules, as the
sign-off does for a release of over 10,000 cells, and its coverage and mutants count the
design's own bench alone: 99.4 % of lines, 28 of 30 and 18 of 20 mutants (93.3 % and 90 %).

Continuous integration (``bash .ci/run``, 18 steps) passed in a fresh clone of ``99a22b5``
with an empty ``HOME`` (18 passed, 0 failed, 16 minutes, beside the first part of this run).
