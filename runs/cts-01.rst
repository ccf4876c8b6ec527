Clock tree with the gates at their registers
============================================

The clock tree stage now builds on the placement of ``make place`` and repairs timing on the
built tree (``make cts``). The run used the sources with hash ``7579046c4dbb`` (sha256 of
``rtl/*.sv`` concatenated). A second build of the same stage from ``12ef735ac0c6`` gave the
same slack and the same tree, and its figures are the ones below.

Clock gates
-----------

Every ``sg13g2_slgcp_1`` is driven straight from the clock port net, so each gate is a sink of
the top level of the tree. The placer had left the gates near the logic that makes their
enables, a median of 252 um and up to 1,400 um from the registers that they clock (the
capture gate of channel 0 sat in the middle of the die, its 64 registers along the SRAM pins).
A gated branch would have carried that distance as buffered wire on the gated side.

We move each gate to the centroid of its registers, and an SRAM's gate to the SRAM's clock
pin, before the tree is built (``flow/clock_gates.tcl``). The free-running flops turned out to
lie in every unit (220 in the solver, 135 in the Chien array, 83 in each syndrome unit, 40 in
each buffer), so the free tree has to reach every unit anyway, and a gate placed there adds
only a short stub to it. Pulling the gates to the clock pin on the west edge would not shorten
the idle tree, but it would stretch every gated branch across the die.

Tree and repair
---------------

.. list-table:: Clock structure after the tree (``4_clock_tree.rpt``)
   :header-rows: 1

   * - Clock
     - Free flops
     - Gates on the free clock
     - Free tree cells
     - Flops behind gates
     - SRAMs behind gates
     - Gated tree cells
   * - ``clk``
     - 1,004
     - 83
     - 623
     - 7,512
     - 4
     - 1,506
   * - ``hclk``
     - 55
     - 2
     - 21
     - 416
     - 0
     - 71

.. list-table:: Register clock latency (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, earliest
     - Mean
     - Latest
     - SRAM clock pins
   * - ``clk``
     - slow
     - 2.62
     - 2.67
     - 2.74
     - 1.39 to 1.57
   * - ``clk``
     - fast
     -
     - 1.21
     - 1.25
     - 0.66 to 0.74
   * - ``hclk``
     - slow
     - 0.88
     - 0.89
     - 0.90
     -
   * - ``hclk``
     - fast
     - 0.38
     - 0.40
     - 0.40
     -

The registers of ``clk`` arrive within 0.11 ns of each other at the slow corner, and those of
``hclk`` within 17 ps. The SRAMs are clocked about 1.2 ns ahead of the registers at the slow
corner and 0.5 ns at the fast one, because a gate with a single sink needs no leaf levels. This
is the early SRAM clock that the plan asks for. It gives the read path that time, and it covers
most of the SRAM input hold (about 1.0 ns slow and 0.4 ns fast). The skew report of the tree
step reads 1.9 ns for ``clk`` only because it pairs a register with a clock gate's own clock pin.

The tree for ``clk`` is 23 to 34 cells deep. Two registers differ by 20 cells in depth, since
the free branches are padded with delay to meet the gated ones. Timing by the library tables
takes this as it is.

.. list-table:: Timing after the tree
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
   * - placement, ideal clocks
     - +0.22
     - 0
     -
     -
   * - tree built, before repair
     - -0.40
     - -0.7
     - +0.04
     - 932,700
   * - after ``repair_timing`` and detailed placement
     - +0.39
     - 0
     - +0.10
     - 936,500

Before repair, four recovery paths from ``test_mode`` into the reset pins of the SRAM capture
registers (``g_channel[1].u_buffer.rd_data[46]`` the worst) missed by up to 0.40 ns. Sizing
2,678 cells and 192 buffers mended them. Hold repair then added 101 buffers to meet the margin
of 0.1 ns at every corner. Cell area leaves out the four SRAMs (600,410 um2).

Open points
-----------

The free clock drives 1,004 flops on ``clk`` and 55 on ``hclk``, against about 150 and a
ceiling of 250 in the specification's idle power estimate. The idle figure will miss unless
more registers go behind gates in the RTL. It was not measured here, because the workload's
activity was not available.
