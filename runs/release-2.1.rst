Release 2.1: make signoff and the release run in fresh clones
==============================================================

Commit ``81bc9fc`` was cloned into a new folder with no ``build/`` folder, and ``make signoff``
ran there from 04:09 UTC. It first built the four layouts one after the other (release 1.0 at
8 threads, ECO 1 on it, release 2.0 and release 2.1 at 7 threads), in about 13 minutes. The
clone built the same layouts as the working tree, byte for byte: the routed DEF of every
release, the netlists of releases 2.0 and 2.1, and all 24 committed views of the four releases
(``views/``, ``views/1.1``, ``views/2.0``, ``views/2.1``). ``make release-sums``,
``p8-release-sums`` and ``spares-release-sums`` in the clone gave the sums that
``doc/release.rst`` lists for releases 1.0, 2.0 and 2.1.

The four sign-offs then ran side by side, 4 jobs each. During their DRC the machine's memory
ran out (46 of 47 GB in use), and at 04:52 the kernel stopped release 2.1's sign-off, which
ended the target with an error. Until then every check that had finished passed, 75 in all
across the four runs, and none had failed. ``make signoff`` now runs three sign-offs at a time,
5 jobs each (``e795e5b``). A whole ``make signoff`` of the four releases did not run again, so
this release has no clean ``make signoff`` on record.

Commit ``e795e5b`` was then cloned into another new folder with no ``build/`` folder. ``make
p8-views spares-views`` built releases 2.0 and 2.1 there (release 2.0's routed DEF is the
start of release 2.1's frozen check), and ``signoff run signoff/bch_decoder_spares.toml
--release -j 5`` ran from 05:05 in 23 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 282 s
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder_spares: 32 passed; not applicable: levels, faults

The release run applies the release bars. Its DRC left out the kit's extra rules, as the
sign-off does for a release of over 10,000 cells, and its coverage and mutants count the
design's own bench alone (99.4 % of lines, 28 of 30 and 18 of 20 mutants). Its record check
compared the clone's figures with those that ``runs/signoff.csv`` holds for release 2.1.

To check the own checks of the older releases with their new folders, ``make`` ran the own
checks of release 1.0 (``OWN_CHECKS``), ``eco1-own-checks`` and ``p8-own-checks`` side by side in
the working tree at ``9a9f43a``, from 05:48: all three ended with exit code 0 in 26 to 28
minutes, with the figures of their earlier runs (scan 8 of 8, idle power 9.74 % and 12.85 %,
396 slacks in the model check, the equivalence proofs) and every bad input failing.

Continuous integration (``bash .ci/run``, 20 steps, release 2.1's flow through placement and its
checks) passed in a fresh clone of ``e795e5b`` with an empty ``HOME``: 20 passed, 0 failed, in
19 minutes. A first CI run beside the four sign-offs was stopped for memory and left no result.
