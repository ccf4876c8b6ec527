Release 1.0 from a fresh clone
==============================

Commit ``2546a3b`` was cloned into a new folder whose ``build`` was an empty folder, and two
runs followed there on 8 cores.

``make signoff`` rebuilt every stage from synthesis through the timing ECO and the views, ran
the whole sign-off and then the project's own checks with their bad inputs, in 70 minutes. The
DEF and netlist of the ECO stage and all six views came out the same, byte for byte, as those of
the working tree, and the rebuilt check compared the views with the committed ones. The
sign-off compared its figures with ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 2396 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder: 31 passed; not applicable: frozen, levels, faults

Every own check passed and every bad input failed as it must::

   EVENT HOLD CHECK PASS
   scan: 8 passed, 0 failed
   scan: 6 passed, 2 failed              (scan_in[2] and scan_in[6] swapped)
   XCHECK PASS: 1410 samples of the control outputs, none unknown
   idle_power: idle / busy = 9.74 % (limit 15 %)
   MODEL CHECK PASS: 396 slacks of 236 ports           (slow, then fast)
   MODEL CHECK FAIL: 463 mismatches in 236 ports       (fast model at the slow corner)
   WORST PATHS PASS: 4 analyses, every class timed where the mode times it
   WORST PATHS FAIL: 1 problem                         (a clock-gate cell the layout lacks)

Lint, the floorplan check and the MTBF script passed too, and their bad inputs failed, as in
``runs/signoff-06.rst``.

``signoff run signoff/bch_decoder.toml --release`` then ran on the same build in 15 minutes. At
a release of over 10,000 cells the DRC leaves out the kit's extra rules, which the whole run
before it had passed, and the coverage and mutant checks count the design's own bench alone::

   PASS  slack        51 of 51 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  drc          3 of 3 items passed, 763 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bch_decoder: 31 passed; not applicable: frozen, levels, faults

Both runs gave the figures of the README (setup +1.212 ns, hold +0.072 ns, 15.94 mW busy,
27 of 30 and 18 of 20 mutants), within the 2 % of the record check. ``make release-sums`` in the
clone gave the sums that ``doc/release.rst`` lists for the working tree's build.
