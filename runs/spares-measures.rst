Placement measures of release 2.1
=================================

``make spares-measures-placed`` and ``make spares-measures`` measure release 2.1's placed and
routed layouts (the hand-off build 35, ``runs/spares-floorplan.rst``) with
``scripts/layout_measures.tcl``, and hold them to four limits: every SRAM read register within
300 um of its pin, every ``rel_*`` and ``sts_*`` output register within 150 um of its port, and
for every channel both the straight distance of each wake source from its gate and the longest
wake path within 1.2 mm. Both end in ``MEASURES PASS``. ``make layout-measures-bad`` runs the
same check on release 2.0's routed layout, which fails with 160 misses (124 read registers, 27 output registers, 3 wake sources and 6 wake paths). The first hand-off layout
of release 2.1 (build 27) and release 2.0 were measured with ``make layout-measures`` on their
routed layouts. Distances are Manhattan, between pins.

.. list-table:: Registers at their pins and wake terms (um)
   :header-rows: 1

   * - Measure
     - 2.1 placed
     - 2.1 routed
     - 2.1 build 27 routed
     - 2.0 routed
   * - read registers to their SRAM pins, mean and largest, buffers 0 to 3
     - 53 / 64, 54 / 70, 52 / 65, 53 / 71
     - 53 / 64, 54 / 70, 52 / 63, 53 / 71
     - 54 / 68, 53 / 73, 52 / 64, 53 / 66
     - 987 / 1,517, 288 / 1,315, 186 / 684, 344 / 975
   * - output registers to their ports, mean and largest
     - 41 / 68
     - 41 / 67
     - 40 / 71
     - 243 / 1,105
   * - farthest wake source from its gate, channels 0 to 3
     - 875, 986, 926, 997
     - 887, 983, 934, 998
     - 923, 1,104, 952, 1,119
     - 968, 1,324, 1,778, 1,630
   * - longest wake path, channels 0 to 3
     - 982, 1,019, 1,058, 1,054
     - 981, 1,037, 1,062, 1,063
     - 1,581, 2,545, 2,363, 3,010
     - 1,240, 1,451, 2,420, 1,778
   * - farthest wake source and longest wake path, shared units
     - 810, 836
     - 823, 848
     - 1,167, 2,162
     - 1,446, 1,757
   * - farthest logic from a spare group
     - 212
     - 212
     - 213
     - no spares

A wake source is a start point outside the gate's own unit (a port or another unit's flop or
macro), and its distance is taken straight to the gate's enable pin. The wake path is the wire
along the logic from such a start to the enable, each net's pin-to-pin distance summed over the
stages, and the table gives the longest over every path. The enables from the gate's own unit
are listed beside them in the report and are not held to the limits. In build 27 every source
was within 1.2 mm, but the paths ran out to the units' input logic and back to the hub. With
the wake logic held at the hub and its nets split from the units' own loads (specification,
Clock gates and idle power), the longest path is at most 128 um more than the farthest source.
The timed paths from the channel pins to the syndrome unit gates span 844 to 912 um of wire
(``runs/paths-spares.rst``), against 1,931 to 2,540 um in build 27.

.. list-table:: Main buses, mean and largest link, and the distance between the units' register
   centres (um)
   :header-rows: 1

   * - Bus
     - Links
     - 2.1 routed
     - 2.1 build 27 routed
     - 2.0 routed
   * - channel 0, 1, 2, 3 pins to syndrome unit
     - 69 each
     - 1,032 / 1,150, 1,057 / 1,178, 1,324 / 1,450, 1,270 / 1,424
     - 1,016 / 1,110, 1,069 / 1,230, 1,482 / 1,627, 1,460 / 1,668
     - 885 / 1,074, 355 / 600, 1,715 / 1,990, 1,555 / 1,784
   * - syndrome unit to buffer, channels 0 to 3
     - 377 each
     - 398 / 769, 389 / 870, 352 / 485, 541 / 905
     - 359 / 723, 452 / 980, 267 / 475, 497 / 1,352
     - 371 / 783, 560 / 1,279, 129 / 318, 761 / 1,519
   * - syndrome unit to solver, channels 0 to 3
     - 195 each
     - 461 / 961, 1,078 / 2,049, 596 / 1,011, 1,254 / 2,012
     - 450 / 999, 1,055 / 1,948, 654 / 1,247, 1,304 / 2,132
     - 973 / 1,695, 664 / 1,205, 1,473 / 2,135, 1,391 / 1,910
   * - solver to Chien array
     - 4,029
     - 566 / 1,215 (centres 673)
     - 506 / 1,235 (centres 670)
     - 272 / 1,236 (centres 781)
   * - read registers to correction, buffers 0 to 3
     - 64 each
     - 1,706 / 2,355, 1,543 / 2,225, 779 / 1,434, 612 / 1,293
     - 1,729 / 2,200, 1,498 / 2,072, 812 / 1,263, 580 / 1,151
     - 578 / 945, 1,459 / 1,951, 483 / 877, 513 / 1,097
   * - correction to release
     - 209
     - 973 / 1,091 (centres 184)
     - 1,111 / 1,389 (centres 281)
     - 171 / 280 (centres 465)
   * - release to the south pins
     - 78
     - 41 / 67
     - 40 / 71
     - 243 / 1,105

Against the plan (specification, Placement along the data flow), which gives lengths between
unit centres, the measured centres are close for the streams (1,169 to 1,572 um against 1,240
and 1,590 planned) and the syndrome buses (938, 680, 1,171 and 928 um against 820 and 1,170),
and 150 um longer from the solver to the array (673 against 520), because the solver's locator
queues place in the south-east corner beside the array. The read registers of the north SRAMs
now send their words about 1.7 mm to the correction unit, where release 2.0 kept them near it
and far from their pins, and the correction-to-release links are longer because the release
registers sit at the south pins.
