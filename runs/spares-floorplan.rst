Floorplan of release 2.1
========================

Release 2.1 is release 2.0's synthesized netlist (sources ``ff0d38098f9d``) laid out again with
``make spares-views`` at 7 threads, from the floorplan through the timing ECO and the views. A
build took 1 to 4 minutes, so every change was judged on global routing and, once it was
clean, on the routed layout. The route gate stops a build ahead of detailed routing on any
overflow left by the last incremental global route. Builds 1 to 27 ran in the working tree,
and builds T1 to T10 in a second checkout beside it, two at a time, each with 7 threads.

The first build already had the plan's main parts: the four syndrome units, the solver and the
Chien array fenced along the data flow, every SRAM register and output register moved to its
pin after global placement, the spare grid and the clock gates at one hub. It overflowed by
11 tracks, 8 of them in the west half of the Chien array, and the read paths were slow for a
reason of their own: timing-driven global placement had buffered each read net while its
register still sat far away, and moving the register afterwards left an inverter pair
1 mm off the path. From build 1b on, the registers are placed at their pins before the first
global placement and held there through it (``pin_registers.tcl``), so placement and its
buffering see them where they end up.

The next builds moved the overflow around rather than removing it. A correction fence across
the whole south band overflowed at its east edge (builds 4, 6 and 8, 5 to 26 tracks on Metal3),
because the read words of buffers 1 and 3 enter a 71 um edge. Holding the buffers' write
registers at the SRAM pins as well filled the rows under the south SRAMs to three quarters and
overflowed there (build 8). The Chien array overflowed at its centre whenever its fence held
more than about 28 % (builds 5, 7, 11, M21, T1 to T4). The nets named in the route guides at
those gcells were the array's own coefficient and column nets, not clock or scan wires.

Build 9 also found a timing fault that sign-off would have shared: the recovery path from the
reset bypass to the release output registers ran through 78 buffers, 60 of them ``rebuffer``
cells a few microns apart that timing-driven placement had strung along the reset network
(-2.04 ns after the tree, 8 ns of buffers). From build 10 on, ``post_global_place.tcl``
removes every ``rebuffer`` cell of the reset network (1,777 to 1,907 cells) and repair builds
the network's tree again. The test-mode path to the same registers then had +0.5 ns after the
tree.

The review of the plan (DR-26) moved the clock gates to their hub slots before the first
global placement (from build 9), so their enable logic places on the way to the hub. The
first fully routed build (T6: no solver or correction fence, array at 26.5 %) put the
correction unit in the south-east corner, and three buffer gates' wake terms from it then ran
1.24 to 1.37 mm, 2.4 mm from the syndrome units that also wake them. The correction unit has to
sit in the middle, so its fence came back, narrower (800 um) and taller (91 um), below an array
fenced at 27 % over the full width between the side fences. The Metal2 and Metal3 reserves of
global routing were lowered by 10 points to 0.55 and 0.4, since every remaining edge over the
reserve still had free tracks (GRT-9010) and detailed routing takes seconds. With that, build
T10 passed the gate, and two wake terms were still 1.23 and 1.26 mm. Build 26 fills the hub's
columns from the west by each buffer's SRAM side, so each buffer's gates sit nearest their
enables, and every wake term is within 1.2 mm.

.. list-table:: Builds that decided something
   :header-rows: 1

   * - Build
     - Change
     - Overflow at the gate (tracks)
     - Setup after the tree (ns)
     - Free tree cells
   * - 1
     - fences for syndrome units, solver and array; registers moved after placement; hub at
       the core's centre
     - 11 (array 8, hub 2)
     - +0.01
     - 87
   * - 2
     - correction fence; hub in a channel above the array
     - 1
     - +0.40
     - 97
   * - 4
     - 80 um channel west of the array
     - 7 (correction's east edge)
     - +0.51
     - not kept
   * - 5
     - array 32 %, hub channel 30 um
     - 16
     - -3.78 (reset chain)
     - 181
   * - 8
     - write registers held too
     - 26 (under the south-east SRAM)
     - +0.32
     - 96
   * - 9
     - only read registers held; gates held at the hub
     - 7
     - -2.04 (reset chain)
     - 133
   * - 10
     - rebuffer cells of the reset network removed
     - 6 (array)
     - +0.51
     - 86
   * - T6
     - no solver or correction fence; array 26.5 %; reserve 0.6 and 0.45
     - 0
     - +0.79
     - 131
   * - T10
     - correction fence 800 x 91 um; array 27 %; reserve 0.55 and 0.4
     - 0
     - +0.54
     - 133
   * - 26
     - hub columns by SRAM side
     - 0
     - +0.61
     - 113
   * - 27
     - input buffers held at their size (hand-off layout)
     - 0
     - +0.58
     - 112

Build 26 passed every measure, but the own input capacitance check failed on its views:
``test_mode`` and ``hresetn`` had 10.1 and 11.8 fF against 10 fF, because with the rebuffer
chains gone, placement repair had sized their pin buffers up to ``sg13g2_buf_8`` to drive the
reset networks. Build 27 holds every input's pin buffer at its size from global placement on,
so repair buffers behind it, and the largest input is 9.3 fF. Build 27 routed with no violation
from the router. Its timing ECO resized one buffer for hold: at the sign-off's parasitics setup is
+0.800 ns (func, slow) and hold +0.075 ns (func, fast, +0.064 ns before the ECO). It holds
5,735 decap cells (200.0 pF by the estimate) and 1,152 spare cells in 64 groups. T6 and build
27 rebuilt in the working tree gave the same DEF byte for byte as in the second checkout.

The two guards of the flow were each seen to stop once: ``spare_cells.tcl`` with a 150 um grid
(100 groups, FLP 992 in the log as UKN-0992) and ``route_start.tcl`` with a target of 5,000 pF
(4,000.7 pF inserted in the free sites, FLW-0951). The same trial showed that the spares'
supply pins had not been joined to the grid, which the script now does.

The wake logic at the hub (builds 28 to 35)
-------------------------------------------

Build 27 kept every wake source within 1.2 mm of its gate by straight distance, but its wake
terms ran through logic at the far side of their units. The layout measures now also give each
gate's longest wake path: the wire along the logic from a start outside the unit (a port or
another unit's flop) to the gate's enable, pin to pin, summed over the stages, held to 1.2 mm
for every channel. By that measure build 27's channels had 1,581, 2,545, 2,363 and 3,010 um, and
release 2.0's 1,240, 1,451, 2,420 and 1,778 um. Builds 28 to 35 ran in a second checkout, one at a
time with 7 threads, from build 27's floorplan.

.. list-table:: Builds of the wake logic (routed figures; setup at the slow corner and hold at
   the fast corner, at the sign-off's parasitics)
   :header-rows: 1

   * - Build
     - Change
     - Longest channel wake path (um)
     - Setup / hold (ns)
   * - 28
     - the gates between a channel's ports and its syndrome unit gate held on the straight line
       from the pins to the gate; judged at placement only
     - 1,801 to 2,860 placed (from the register bank and the correction unit)
     - not routed
   * - 29
     - every gate on a path from a start outside the unit to a hub gate's enable (185 gates)
       held in a block north of its gate's hub column
     - 1,058 placed; 1,522 to 2,487 routed
     - +0.813 / +0.084
   * - 30
     - each net between that logic and its unit's loads split at its driver by a buffer
     - 1,295 to 2,472
     - +0.925 / +0.071
   * - 31
     - nets of the wake logic held as they are
     - stopped: a net was held before the split buffer was joined to it (ODB-0373)
     - none
   * - 32
     - held after the splits
     - 1,006 to 1,082 (the Chien array's gate 2,211 from the solver)
     - +0.873 / +0.082
   * - 33
     - a net that another cell drives split into two buffers, one for the wake logic and one
       for the rest, and held at its driver
     - 1,006 to 1,085 (the Chien array's gate 2,223)
     - +0.957 / +0.078
   * - 34
     - the wake logic found again after global placement, and logic rewired into it (59 gates)
       joined to it
     - 982 to 1,083 (shared units 853)
     - +1.072 / +0.048
   * - 35
     - a cone ends at an input port's buffer; nets with a port not held; split buffers at the
       driver's pin (hand-off layout)
     - 981 to 1,063 (shared units 848)
     - +1.008 / +0.076

In builds 29 and 30 the placed wake paths were short, but repair built one buffer tree for each
net that fed both the wake logic and its unit, and hung the wake logic at the far end: the byte
transfer of syndrome unit 1 left the hub, ran 650 um east to the unit through four buffers, and
came back to the hub's gates (2,487 um from ``ch1_tvalid``). In build 30 timing repair also
rebuffered the nets that the split buffers had just separated. Holding every net that the wake
logic drives, and from build 33 the short net at each other driver with its two buffers, leaves
repair only the buffers' sizes there. The Chien array's path in builds 32 and 33 ran from the
solver's ``queue_read`` through the locator queues in the south-east corner and back, through
an inverter that timing-driven global placement had put in the wake logic's place
(``wake_nets.tcl`` now finds the wake logic again after global placement).

Build 34 met every measure, but its second query had taken the input buffers of the channels'
``tvalid`` and ``tlast`` for wake logic and moved them from their pins to the hub, so the port
nets ran 680 um unbuffered and ``ch1_tvalid`` had 95.7 fF of input capacitance in the views
(bound 10 fF). A whole sign-off of build 34 was stopped after 28 checks, all passing, since
none of them bounds an input's capacitance. From build 35 a cone ends at an input port's buffer,
as it ends at a flop.

Build 35 routed with no violation from the router and no overflow (setup +0.79 ns after the
tree). It holds 236 gates of wake logic at the hub (185 held from the start and 51 joined after
global placement), 382 split buffers and 342 held nets, 5,680 decap cells (200.0 pF by the
estimate) and the same 1,152 spare cells. Its largest input is 9.4 fF (``scan_en`` and
``test_mode``). Its free clock tree has 115 cells (build 27: 112). Idle power, the timed wake
paths and the sign-off are in ``runs/signoff-spares.rst`` and ``runs/paths-spares.rst``.
