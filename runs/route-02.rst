Routed layout at P = 4
======================

The Chien parallelism was set to 4 after ``route-01``, so we built the layout again from the
sources ``bef378e26dd8`` (sha256 of ``rtl/*.sv`` concatenated), through ``make route final
views``. Synthesis gave 33,293 cells with 8,826 flops, and the outline came to a core of
2,004.96 x 1,542.24 um.

The Chien array now has half the columns, and the hot spot of ``grt-01`` went with them. The
first build still carried the smaller reserve of ``grt-01`` and routed clean. A trial route of
its tree with the reserve of ``fastroute.tcl`` (Metal2 0.65, Metal3 0.5, 0.15 above) also
ended with no overflow, and the tightest area read 82 % of what detailed routing can fill. We
therefore went back to that reserve, and ``flow/global_route.tcl`` now only clears the old
congestion reports. The second build is the hand-off layout.

.. list-table:: Builds at P = 4
   :header-rows: 1

   * - Build
     - Reserve Metal2 / Metal3 / Metal4 / Metal5
     - Overflow
     - Router violations by iteration
     - Setup WNS, final (ns)
     - Hold WNS, final (ns)
     - Cell area (um2)
   * - first
     - 0.4 / 0.25 / 0.05 / 0.05
     - 0
     - 0 from the first
     - +0.79
     - +0.07
     - 903,355
   * - second (hand-off)
     - 0.65 / 0.5 / 0.15 / 0.15
     - 0
     - 195, 0
     - +0.52
     - +0.07
     - 896,424

.. list-table:: Hand-off build by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
   * - placement, ideal clocks
     - +0.66
     - 0
     -
     -
   * - clock tree, before repair
     - +0.12
     - 0
     - +0.04
     - 889,800
   * - clock tree, repaired
     - +0.51
     - 0
     - +0.10
     - 893,900
   * - global route, repaired
     - +0.50
     - 0
     - +0.10
     - 894,800
   * - final, extracted
     - +0.52
     - 0
     - +0.07
     - 896,424

The flow's setup figure is set by recovery paths from ``test_mode`` into reset pins
(``u_regs.irq_enable[1]`` the worst), since the flow leaves the test inputs free. After
detailed routing the antenna check found 214 nets over the ratio, and the repair added
jumpers and 26 diodes in all before a last clean routing pass. The layout has 41,822
standard cells without fill, 85 clock gates, 2,017 clock tree cells and 2.78 m of signal wire
on Metal2 to Metal5.

Clock tree
----------

.. list-table:: Clock structure
   :header-rows: 1

   * - Clock
     - Free flops
     - Gates on the free clock
     - Free tree cells
     - Flops behind gates
     - SRAMs behind gates
     - Gated tree cells
   * - ``clk``
     - 999
     - 83
     - 520
     - 7,356
     - 4
     - 1,397
   * - ``hclk``
     - 55
     - 2
     - 20
     - 416
     - 0
     - 80

.. list-table:: Latency at the register clock pins (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Latest
     - SRAM clock pins
   * - ``clk``
     - slow
     - 2.56
     - 2.62
     - 1.30 to 1.44
   * - ``clk``
     - fast
     - 1.18
     - 1.22
     - 0.63 to 0.71
   * - ``hclk``
     - slow
     - 0.84
     - 0.86
     -
   * - ``hclk``
     - fast
     - 0.38
     - 0.38
     -

The SRAMs are again clocked about 1.2 ns ahead of the registers at the slow corner and 0.5 ns
at the fast one.

Sign-off
--------

The layout groups of the sign-off passed on the hand-off DEF and GDS
(``--only slack,electrical,clocks,placement,routing,antenna,macros,grid``)::

    PASS  placement    3 of 3 items passed, 39 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 135 s
    PASS  macros       7 of 7 items passed, 240 s
    PASS  electrical   19 of 19 items passed, 377 s
    PASS  slack        36 of 36 items passed, 379 s
    PASS  clocks       16 of 16 items passed, 580 s
    PASS  routing      6 of 6 items passed, 606 s

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``
     - slow
     - +1.066
     - +0.238
   * - ``func``
     - typical
     - +2.267
     - +0.122
   * - ``func``
     - fast
     - +2.856
     - +0.045
   * - ``shift``
     - slow
     - +7.209
     - +0.238
   * - ``shift``
     - fast
     - +7.903
     - +0.045

The mean register latency of ``clk`` is 2.60 ns at the slow corner, the skew 0.17 ns, the
skew at the port registers 0.09 ns and the worst clock slew 60 ps. The figures cover 41,822
placed cells (896,424 um2), 48.4 % of the core with the SRAMs, and 2.78 m of wire with
323,693 vias.

Views
-----

``make views`` wrote the abstract LEF (2,024.16 x 1,557.36 um), the Liberty views at the slow
and fast corners, the netlist, the SPEF of each corner and the functional SDC into
``build/flow/views``. Each timing view was written with one corner loaded and from the SDC
without its driving cells. The kit's extraction rules hold a single model, so both SPEF files
carry the same RC.

Power and IR drop
-----------------

The power and IR groups of the sign-off (``--only ir,power``) also passed on this layout::

    PASS  power        4 of 4 items passed, 273 s
    PASS  ir           2 of 2 items passed, 448 s

Over the busy window of the sustained workload (195,828 to 749,972 ns, activity without cell
delays, so glitches are left out) the block draws 20.7 mW, of which 6.3 mW is in the clock
network and 11.7 mW in the flops. The static drop is 0.49 mV (0.04 %), with every TopMetal1
pin shape taken as an ideal supply, which is kinder than the chip's real feed points.

Not checked
-----------

DRC and LVS were not run. The idle figure was not taken from the workload's idle window. The
free clock still drives 999 flops on ``clk``, against about 150 in the specification's idle
power estimate, so the idle limit is at risk.
