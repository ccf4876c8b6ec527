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
