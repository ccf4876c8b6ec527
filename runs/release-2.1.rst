Release 2.1: make signoff and the release run in fresh clones
==============================================================

Build 35 at ``e2806ba``: ``scan_en`` timed in capture
-----------------------------------------------------

Commit ``e2806ba`` (build 35's layout, release 2.1's new capture constraints and Liberty views,
and the record of ``runs/scan-enable.rst``) was cloned into a new folder with no ``build/``
folder, and ``make signoff`` ran there from 01:28:37 to about 03:22 UTC (6,825 s) and ended
without an error. It built the four layouts in 11 minutes. Each sign-off's rebuilt check found
its six committed views equal to the clone's, 24 in all, and ``make release-sums``,
``p8-release-sums`` and ``spares-release-sums`` in the clone gave the twelve sums of
``doc/release.rst``. The GDS, netlist and SPEF of release 2.1 are those of ``ef836f1``.

.. list-table:: make signoff in a fresh clone of ``e2806ba`` (01:28 to 03:22 UTC, 6,825 s)
   :header-rows: 1

   * - Release
     - Sign-off (started, ended)
     - DRC ended after
     - Own checks
   * - 1.0 (``bch_decoder``)
     - SIGNOFF PASS, 31 passed, record 30 of 30 (01:39, 02:10)
     - 1,890 s
     - passed, every bad input failing (idle 9.74 %)
   * - 1.1 (``bch_decoder_eco1``)
     - SIGNOFF PASS, 32 passed, record 30 of 30 (02:30, 03:02)
     - 1,901 s
     - passed, every bad input failing (idle 9.74 %, crossing checks)
   * - 2.0 (``bch_decoder_p8``)
     - SIGNOFF PASS, 31 passed, record 30 of 30 (01:39, 02:14)
     - 2,105 s
     - passed, every bad input failing (idle 12.85 %)
   * - 2.1 (``bch_decoder_spares``)
     - SIGNOFF PASS, 32 passed, record 30 of 30 (01:39, 02:15)
     - 2,134 s
     - passed, every bad input failing (idle 5.99 %, model check 400 slacks of 237 ports)

This machine's DRC ran about three times as fast as in the run of ``ef836f1`` below, which
makes most of the difference from its 16,531 s. Release 1.1's sign-off again waited for
release 1.0's own checks, 16 minutes after the first three sign-offs had ended.

``signoff run signoff/bch_decoder_spares.toml --release -j 5 --out build/signoff/release-2.1``
ran in the same clone from 02:34:01, beside the own checks and release 1.1's sign-off, in
1,020 s:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 758 s
   PASS  drc          3 of 3 items passed, 689 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder_spares: 32 passed; not applicable: levels, faults

Continuous integration (``bash .ci/run``) with an empty ``HOME`` passed in fresh clones of
``b76d238`` (20 passed, 0 failed, 819 s, beside the record sign-off) and of ``d19d5ec``, which
adds a line to the verification notes (20 passed, 0 failed, 758 s, beside release 1.1's
own checks).

Build 35 at ``ef836f1``: the release run
-----------------------------------------

Commit ``ef836f1`` (build 35, with ``b4cdf50``'s change to the own checks) was cloned into a new
folder with no ``build/`` folder, and ``make signoff`` ran there from 12:20:04 to 16:55:35 UTC
(16,531 s) and ended with exit code 0. It built the four layouts one after the other in 22
minutes. Each sign-off's rebuilt check compared its six committed views with the clone's, 24 in
all, and all were equal. ``make release-sums``, ``p8-release-sums`` and ``spares-release-sums``
in the clone afterwards gave the twelve sums that ``doc/release.rst`` lists for releases 1.0,
2.0 and 2.1.

The sign-offs ran three at a time, 5 jobs each, each followed by its release's own checks, which
now run one after another. Continuous integration ran beside them in a third fresh clone until
12:49, and the ``--release`` run (below) beside release 1.1's sign-off. The most memory seen in
use, sampled every 20 to 30 minutes, was 37 of 47 GB, during the DRC of the first three; the
16 GB swap file that was added again before the start was unused at every sample.

.. list-table:: make signoff in a fresh clone of ``ef836f1`` (12:20 to 16:55 UTC, 16,531 s)
   :header-rows: 1

   * - Release
     - Sign-off (started, ended)
     - DRC ended after
     - Own checks
   * - 1.0 (``bch_decoder``)
     - SIGNOFF PASS, 31 passed, record 30 of 30 (12:42, 14:22)
     - 6,032 s
     - passed, every bad input failing (idle 9.74 %); ended 15:05
   * - 1.1 (``bch_decoder_eco1``)
     - SIGNOFF PASS, 32 passed, record 30 of 30 (15:05, 16:20)
     - 4,507 s
     - passed, every bad input failing (idle 9.74 %, crossing checks); ended 16:55
   * - 2.0 (``bch_decoder_p8``)
     - SIGNOFF PASS, 31 passed, record 30 of 30 (12:42, 14:23)
     - 6,093 s
     - passed, every bad input failing (idle 12.85 %)
   * - 2.1 (``bch_decoder_spares``)
     - SIGNOFF PASS, 32 passed, record 30 of 30 (12:42, 14:28)
     - 6,388 s
     - passed, every bad input failing (idle 5.99 %, 1.543 of 25.766 mW)

The figures of every sign-off equal those of the earlier runs (release 2.1: setup +1.007 ns,
hold +0.076 ns, 25.175 mW busy, 965,745 um2 of cells), which the record checks confirm.
This is the first single run of ``make signoff`` that ended without an error.

It took 1.8 times as long as the run of ``387c7a6`` below (9,332 s), on a machine whose 15 cores
are 2.0 GHz Xeon processors. The DRC shows the difference: the DRC of the first three sign-offs ended 6,032 to 6,388 s after their start,
against 2,712 to 2,935 s in that run, with the same three sign-offs side by side at the same
job counts. The schedule also leaves cores idle at the end: release 1.1's sign-off waits for a
whole slot, that is for another release's sign-off and its own checks, so that in the last
part of the run only its 5 jobs and the own checks ran. Letting a sign-off start as soon as another sign-off
(not its own checks) ends would have started release 1.1's about 40 minutes earlier; the make
file was not changed, since no whole run has checked such a change.

``signoff run signoff/bch_decoder_spares.toml --release -j 7 --out build/signoff/release-2.1``
ran in the same clone from 15:38:14, beside release 1.1's sign-off, in 1,905 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 850 s
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  mutants      2 of 2 items passed, 1737 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder_spares: 32 passed; not applicable: levels, faults

Continuous integration (``bash .ci/run``) in another fresh clone of ``ef836f1`` with an empty
``HOME``, started a minute after ``make signoff`` and so beside its layouts and sign-offs: 20
passed, 0 failed, in 1,704 s. Its slowest steps were the unit benches (386 s) and the mutants
of release 2.0 (357 s). Beside the run of ``387c7a6`` below it had taken 1,098 s.

Build 35 at ``387c7a6``
-----------------------

Commit ``387c7a6`` (release 2.1's hand-off layout, build 35, with its record) was cloned into a
new folder with no ``build/`` folder, and ``make signoff`` ran there from 08:53 UTC. It built the
four layouts one after the other (release 1.0 at 8 threads, ECO 1 on it, release 2.0 and
release 2.1 at 7 threads) in 16 minutes. The clone built the same layouts as the working tree
and the second checkout, byte for byte: the routed DEF of releases 2.0 and 2.1, and the 24
committed views of the four releases, which each sign-off's rebuilt check compared. ``make
release-sums``, ``p8-release-sums`` and ``spares-release-sums`` in the clone gave the sums that
``doc/release.rst`` lists for releases 1.0, 2.0 and 2.1.

The sign-offs then ran three at a time, 5 jobs each, each followed by its release's own checks.
A 16 GB swap file was added to the machine once the first three were running, since four
sign-offs at once had run it out of memory before. The most memory seen in use, sampled every 10
to 15 minutes, was 38 of 47 GB during the DRC of the first three, and the swap file was unused at
every sample.

.. list-table:: make signoff in a fresh clone of ``387c7a6`` (08:53 to 11:29 UTC, 9,332 s)
   :header-rows: 1

   * - Release
     - Sign-off
     - DRC took
     - Own checks
   * - 1.0 (``bch_decoder``)
     - SIGNOFF PASS, 31 passed
     - 2,935 s
     - passed, every bad input failing
   * - 1.1 (``bch_decoder_eco1``)
     - SIGNOFF PASS, 32 passed, record 30 of 30
     - 2,712 s
     - stopped: ``idle-power-bad`` found no ``workload.log``
   * - 2.0 (``bch_decoder_p8``)
     - SIGNOFF PASS, 31 passed
     - 2,721 s
     - passed (idle 12.85 %), every bad input failing
   * - 2.1 (``bch_decoder_spares``)
     - SIGNOFF PASS, 32 passed, record 30 of 30
     - 2,806 s
     - passed (idle 5.99 %), every bad input failing

Every sign-off passed, and so did the own checks of releases 1.0, 2.0 and 2.1. The target still
ended with an error, in release 1.1's own checks, which started last and alone. The sub-make of
the own checks had inherited the job server of ``make -j 3``, so it ran its targets side by side,
and ``idle-power-bad``, which reads the busy window from the log that ``idle-power`` writes, ran
before that log existed:

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/power/eco1/workload.log'
   make[4]: *** [scripts/checks.mk:35: idle-power-bad] Error 1
   make: *** [Makefile:116: signoff] Error 2

In the first three releases the same race had gone the right way. Since ``b4cdf50`` every
release's own checks run one after another (``-j1``). With that, ``make -j 3 eco1-own-checks``
ran in the same clone at ``b4cdf50`` from 11:38 and passed in 21 minutes (1,283 s), with every
bad input failing (scan 8 of 8, idle power 9.74 %, 396 slacks in the model check, the
equivalence proofs and the crossing checks). A whole ``make signoff`` at ``b4cdf50`` has not
run, so no single run of the target has yet ended without an error.

Continuous integration (``bash .ci/run``, 20 steps, release 2.1's flow through placement and
its checks) ran beside it in another fresh clone of ``387c7a6`` with an empty ``HOME``: 20
passed, 0 failed, in 18 minutes (1,098 s).

After ``make signoff``, ``signoff run signoff/bch_decoder_spares.toml --release -j 7 --out
build/signoff/release-2.1`` ran in the same clone from 10:42, beside release 1.1's sign-off, in
18 minutes (1,051 s):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 1044 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder_spares: 32 passed; not applicable: levels, faults

The release run applies the release bars. Its DRC left out the kit's extra rules, as the
sign-off does for a release of over 10,000 cells, and its coverage and mutants count the
design's own bench alone (99.4 % of lines, 28 of 30 and 18 of 20 mutants). Its record check
compared the clone's figures with those that ``runs/signoff.csv`` holds for release 2.1, which
the working checkout's ``--record`` run of build 35 wrote.

Build 27
--------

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
build 27 has no clean ``make signoff`` on record.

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
