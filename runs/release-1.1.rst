Release 1.1: make signoff and the release run in a fresh clone
===============================================================

Release 1.1 is commit ``bc9c586``. It was cloned into a new folder beside the locked files,
with no ``build/`` folder, and ``make signoff`` ran there from 17:13 UTC: release 1.0 from the
RTL to its views, its whole sign-off and its own checks, then ECO 1 from the patch to release
1.1's views, its whole sign-off and its own checks. ``signoff run
signoff/bch_decoder_eco1.toml --release`` followed on the same build, beside the ECO's own
checks. ``make signoff`` took 135 minutes on 8 threads (release 1.0 about 70, ECO 1's build a
few, its sign-off 41 and its own checks about 25), and the release run 15.

.. code-block:: text

   SIGNOFF PASS bch_decoder: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS bch_decoder_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS bch_decoder_eco1: 32 passed; not applicable: levels, faults   (--release)

Both whole runs passed their record check (30 of 30 figures within 2 % of
``runs/signoff.csv``). The ECO run passed the frozen check against the release 1.0 layout
that the same clone had just built, with the same frozen figures as ``signoff-eco1`` (14
cells added, 16 removed, 0 resized and moved, 56 nets rerouted).

The clone built the same layouts as the working tree, byte for byte: release 1.0's DEF,
netlist and views (the sums of ``doc/release.rst``), and release 1.1's database, DEF and
netlist, and its six views equal to those committed in ``views/1.1``. ``make
eco1-release-sums`` gave the sums that ``doc/release.rst`` lists for release 1.1.

Every own check passed on both layouts and failed on its bad input: lint, the event holding
register, floorplan and scan targets, scan shift through all eight chains (8 passed; 6 passed
and 2 failed with two scan inputs swapped), the four-state reset check, idle power (9.74 % on
both layouts; 100 % with the busy window given as the idle one), the model check at both
corners (396 slacks of 236 ports; the fast model at slow fails), the worst paths, and the
MTBF. On the ECO layout they also ran the equivalence of the routed netlist with the patched
RTL (EQUIVALENT; release 1.0's netlist NOT-EQUIVALENT) and the crossing tests (all three
settings pass on release 1.1 and fail on release 1.0's RTL).

The release run applies the release bars. Its DRC left out the kit's extra rules, as the
sign-off does for a release of over 10,000 cells, and its coverage and mutants count the
design's own bench alone: 99.4 % of lines, 28 of 30 and 18 of 20 mutants (93.3 % and 90 %).
``make eco1-unit``, the patched unit benches of the register bank and the crossings, was added
after this commit and did not run in the clone; it passes in the working tree.

Continuous integration (``bash .ci/run``, 15 steps with ``eco1-bench``) passed in a fresh
clone of ``bc9c586`` with an empty ``HOME`` (15 passed, 0 failed, 15 minutes with 6 jobs,
while the release run was going on).
