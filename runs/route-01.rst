First routed layout
===================

This is the first build of ``bch_decoder`` that went through detailed routing, fill and GDS
(``make route final views``). It used the sources ``599ec0ffca40``, still at a Chien
parallelism of 8, and ``route-02`` replaces it at P = 4. It kept the tree of that
build's clock tree stage, with the smaller global route reserve of ``grt-01`` (Metal2 0.4,
Metal3 0.25, Metal4 and Metal5 0.05).

Global route left no overflow, and setup slack after the tree was +0.69 ns, so the route gate
let detailed routing start. The router reached zero violations in its fifth iteration (377,
80, 58, 24, 1, 0). The antenna check after routing found 145 nets over the ratio, which the
repair mended with 150 jumpers and 10 diodes, and a last routing pass left no violation and
no antenna fault. Signals stay on Metal2 to Metal5.

.. list-table:: Figures of the build
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
     - Cell area (um2)
   * - placement
     - +0.38
     - 0
     -
     -
     -
     - 897,600
   * - clock tree, repaired
     - +0.69
     - 0
     - +0.10
     -
     -
     - 933,200
   * - global route, repaired
     - +0.85
     - 0
     - +0.10
     - 0
     -
     - 936,100
   * - final, extracted
     - +0.84
     - 0
     - +0.05
     - 0
     - 0
     - 936,239

Slack is taken with both corners loaded, so setup is the slow corner's and hold the fast
one's. Cell area leaves out the SRAMs (600,410 um2) and the fill. The block has 43,519
standard cells without fill, 85 clock gates, 2,341 clock tree cells and 21 antenna diodes,
and 2.98 m of signal wire. Utilization of the core is 48.7 % with the SRAMs and 36.7 % of
standard cells alone.

Clock tree
----------

The tree is that of ``cts-01``, built again for these sources.

.. list-table:: Latency at the register clock pins (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Spread of the registers
     - SRAM clock pins
   * - ``clk``
     - slow
     - 2.69
     - 0.11
     - 1.37 to 1.57
   * - ``clk``
     - fast
     - 1.21
     - 0.04
     - 0.65 to 0.74
   * - ``hclk``
     - slow
     - 0.82
     - 0.02
     -
   * - ``hclk``
     - fast
     - 0.37
     - 0.02
     -

On the free clock ``clk`` drives 1,005 flops and 83 gates through 759 tree cells, and 7,512
flops and the four SRAMs sit behind the gates, with 1,485 tree cells. On ``hclk`` the figures
are 55 flops and 2 gates through 26 cells, and 416 flops behind the gates with 71 cells.

Views
-----

The timing views were written one corner to a session, from the functional constraints
without their driving cells. With only the fast corner loaded, that session reads a hold
slack of -0.01 ns, where the flow with both corners and the driving cells read +0.05 ns. Sign-off,
one corner at a time on its own extraction, reads +0.045 ns at the fast corner. The kit's extraction rules hold one
model, so the slow and fast SPEF files carry the same RC.

Sign-off
--------

The layout groups of the sign-off passed on the final DEF and GDS
(``--only slack,electrical,clocks,placement,routing,antenna,macros,grid``)::

    PASS  placement    3 of 3 items passed, 32 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  macros       7 of 7 items passed, 197 s
    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  clocks       16 of 16 items passed, 546 s
    PASS  routing      6 of 6 items passed, 597 s

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``
     - slow
     - +1.600
     - +0.195
   * - ``func``
     - typical
     - +2.554
     - +0.102
   * - ``func``
     - fast
     - +3.009
     - +0.045
   * - ``shift``
     - slow
     - +7.257
     - +0.195
   * - ``shift``
     - fast
     - +7.918
     - +0.045

Sign-off holds ``scan_en`` and ``test_mode`` in each mode, so the recovery paths from
``test_mode`` that set the flow's own setup figure (+0.84 ns) are not timed there. The mean
register latency of ``clk`` is 2.70 ns at the slow corner, the skew 0.24 ns, the skew at the
port registers 0.14 ns and the worst clock slew 51 ps. Cell area is 936,239 um2 in 43,519
placed cells, and 2.98 m of wire with 339,408 vias.

Not checked
-----------

DRC and LVS were not run. Idle and workload power were not measured.
