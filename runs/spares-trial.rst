Metal-only trial of release 2.1's spare cells
============================================

``make spares-trial`` copies release 2.1's routed database (the timing ECO's output of
``make spares-views``) into ``build/spares/trial``, puts one spare cell into a live net with
metal-only steps (``tests/spare_trial/spare_trial.tcl``), streams the result to GDS, and runs
the sign-off's frozen, routing, antenna and placement checks on it against the unchanged
layout (``tests/spare_trial/trial.toml``). Nothing of it is released. It ran on release 2.1's
hand-off layout (build 35 of ``runs/spares-floorplan.rst``) in 10 minutes, most of it the
routing check.

The spare buffer ``spare_4_4_buf`` (at 930.24, 903.42 um, next to the hub) went into net
``_05543_`` (driver ``_31812_/Y``, ``sg13g2_nor2_1``) ahead of one of its two loads,
``_51906_/B2``, so the function is unchanged. Its input was cut from its group's tie net
``spare_4_4_low_3``, which keeps 7 pins, and its output drives the new net
``_05543__spare``. The steps were:

1. clear the don't-touch flag of the buffer and of the tie net, cut the input from the tie,
   connect input and output, and set both flags again;
2. ``global_route -start_incremental``, destroy the wires of the three touched nets,
   ``global_route -end_incremental``, then ``detailed_route``;
3. ``check_antennas`` only, since antenna repair would add diode cells.

No detailed placement, fill, repair or resizing ran.

.. code-block:: text

   Trial: spare_4_4_buf between _05543_ and _51906_/B2, tie spare_4_4_low_3 keeps 7 pins
   Trial: 3 nets to route again: _05543_, _05543__spare, spare_4_4_low_3
   Trial: router violations 0, antenna violations 0
   Trial: cells before 176857, after 176857, changed 0
   PASS  placement    3 of 3 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  frozen       9 of 9 items passed, 106 s
   PASS  routing      6 of 6 items passed, 496 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The frozen check kept ports, pins, pin order, outline and ``base_layers`` (every cell, fill and
decap included, in the same place), and held TopVia1, TopMetal1, TopVia2 and TopMetal2
unchanged. ``layers`` names the layers that must not change.

On the first hand-off layout (build 27) the same change stayed in Metal1 to Metal4, and the
trial also held Via4 and Metal5. On build 35, where the wake logic fills the rows north of the
hub, the router took one Via4 and a Metal5 segment for ``_05543__spare`` (at 993.6, 904.68 um),
and the frozen check failed on those two layers only. Routing the trial with the top routing
layer set to Metal4 instead removed 6,584 Via4 cuts of other nets, since the setting stays in
the database, and a global routing reserve of 100 % on Metal5 did not keep the detailed router
off it. The trial therefore holds only the top metals now, so a fix of this kind near the hub
can change the masks of Metal1 to Metal5 and Via1 to Via4.

An earlier run of the same steps on the layout before the input buffers were held at their size
(the same spare, net and load) was timed in functional mode with the flow's extraction: worst
setup and hold unchanged, and 0.17 ns less setup slack at ``_51906_/B2`` (3.18 to 3.01 ns) for
the buffer. It was not repeated on build 35. The sign-off's own OpenROAD cannot read the
router's database (schema 0.139 against 0.129), so the trial's configuration names the DEF, as
the release's does. Not run on the trial: equivalence, timing in every mode, DRC and LVS.
