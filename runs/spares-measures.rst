Placement measures of release 2.1
=================================

``make spares-measures-placed`` and ``make spares-measures`` measure release 2.1's placed and
routed layouts (the hand-off build, ``runs/spares-floorplan.rst``) with
``scripts/layout_measures.tcl``, and hold them to three limits: every SRAM read register within
300 um of its pin, every ``rel_*`` and ``sts_*`` output register within 150 um of its port, and
every channel's wake term within 1.2 mm. Both end in ``MEASURES PASS``. ``make
layout-measures-bad`` runs the same check on release 2.0's routed layout, which fails with 154
misses (124 read registers, 27 output registers, 3 wake terms). Release 2.0's figures below come
from ``make layout-measures`` on its routed layout. Distances are Manhattan, between pins.

.. list-table:: Registers at their pins and wake terms (um)
   :header-rows: 1

   * - Measure
     - 2.1 placed
     - 2.1 routed
     - 2.0 routed
   * - read registers to their SRAM pins, mean and largest, buffers 0 to 3
     - 54 / 67, 53 / 73, 51 / 65, 53 / 66
     - 54 / 68, 53 / 73, 52 / 64, 53 / 66
     - 987 / 1,517, 288 / 1,315, 186 / 684, 344 / 975
   * - output registers to their ports, mean and largest
     - 41 / 71
     - 40 / 71
     - 243 / 1,105
   * - largest wake term, channels 0 to 3
     - 918, 1,091, 932, 1,115
     - 923, 1,104, 952, 1,119
     - 968, 1,324, 1,778, 1,630
   * - largest wake term, shared units
     - 1,148
     - 1,167
     - 1,446
   * - farthest logic from a spare group
     - 213
     - 213
     - no spares

A wake term here is the distance from a start point outside the gate's own unit (a port or
another unit's register) to the gate's enable pin. The enables from the gate's own unit are
listed beside them in the report and are not held to the limit. By that measure every channel
is within 1.2 mm. The timed paths of the same terms are longer, because they pass through the
unit's input logic: the path from ``ch2_tvalid`` to syndrome unit 2's gate spans 2,343 um of
pin-to-pin wire in release 2.1 against 2,412 um in release 2.0, and those of channels 1 and 3
1,931 and 2,540 um (``runs/paths-spares.rst``). That path measure misses the plan's 1.2 mm, and
it stands open in ``signoff/pending``.

.. list-table:: Main buses, mean and largest link, and the distance between the units' register
   centres (um)
   :header-rows: 1

   * - Bus
     - Links
     - 2.1 routed
     - 2.0 routed
   * - channel 0, 1, 2, 3 pins to syndrome unit
     - 69 each
     - 1,016 / 1,110, 1,069 / 1,230, 1,482 / 1,627, 1,460 / 1,668
     - 885 / 1,074, 355 / 600, 1,715 / 1,990, 1,555 / 1,784
   * - syndrome unit to buffer, channels 0 to 3
     - 377 each
     - 359 / 723, 452 / 980, 267 / 475, 497 / 1,352
     - 371 / 783, 560 / 1,279, 129 / 318, 761 / 1,519
   * - syndrome unit to solver, channels 0 to 3
     - 195 each
     - 450 / 999, 1,055 / 1,948, 654 / 1,247, 1,304 / 2,132
     - 973 / 1,695, 664 / 1,205, 1,473 / 2,135, 1,391 / 1,910
   * - solver to Chien array
     - 4,029
     - 506 / 1,235 (centres 670)
     - 272 / 1,236 (centres 781)
   * - read registers to correction, buffers 0 to 3
     - 64 each
     - 1,729 / 2,200, 1,498 / 2,072, 812 / 1,263, 580 / 1,151
     - 578 / 945, 1,459 / 1,951, 483 / 877, 513 / 1,097
   * - correction to release
     - 209
     - 1,111 / 1,389 (centres 281)
     - 171 / 280 (centres 465)
   * - release to the south pins
     - 78
     - 40 / 71
     - 243 / 1,105

Against the plan (specification, Placement along the data flow), which gives lengths between
unit centres, the measured centres are close for the streams (1,173 to 1,582 um against 1,240
and 1,590 planned) and the syndrome buses (917, 675, 1,188 and 958 um against 820 and 1,170),
and 150 um longer from the solver to the array (670 against 520), because the solver's locator
queues place in the south-east corner beside the array. The read registers of the north SRAMs
now send their words about 1.7 mm to the correction unit, where release 2.0 kept them near it
and far from their pins, and the correction-to-release links are longer because the release
registers sit at the south pins.
