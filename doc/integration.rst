Integration notes
=================

``bch_decoder`` is a flat hard macro in IHP SG13G2 that corrects the 2 KB sectors of four NAND
channels and releases them on one 64-bit stream. It contains its logic, four 512x64 SRAMs (one
sector buffer per channel) and a power grid up to TopMetal1. From the chip it needs a core
clock of 120 MHz, a fabric clock of 60 MHz with an AHB-Lite bus on it, two resets, one supply
pair fed from TopMetal2, and its neighbours on the sides given below. Behaviour at the ports and
registers is given in the interface description.

Figures come from the hand-off build at commit ``6b08824`` (RTL frozen at ``c70a7cf``) and from
the whole sign-off run of ``runs/signoff-02.rst``, unless another run is named.

Outline and pins
----------------

The outline is fixed. Coordinates are in um from the macro origin at the lower left, in R0.

=============================  ==============================================================
die (macro outline)            2,024.16 x 1,557.36 um
core                           2,004.96 x 1,542.24 um at (9.6, 7.56), aspect 1.3000
utilization at the floorplan   45.90 % (33,377 synthesized cells and four SRAMs)
SRAMs                          784.48 x 191.34 um in the core corners, R0 in the north row and
                               MX in the south row, with a 40 um halo on the pin side
=============================  ==============================================================

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pin centres (um)
   * - north
     - ``ch0_*`` to ``ch3_*``, channel 0 westmost
     - 44
     - Metal4
     - x = 971.04 to 1,053.60, every 1.92
   * - south
     - ``rel_*``, then ``sts_*``, west to east
     - 87
     - Metal4
     - x = 929.76 to 1,094.88, every 1.92
   * - west
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``hclk``,
       ``hresetn``, ``irq``, then the AHB-Lite bus, south to north
     - 109
     - Metal3
     - y = 687.96 to 869.40, every 1.68
   * - east
     - none
     - 0
     -
     -

Each pin is a 0.2 x 0.72 um shape on the outline. The north pins face the NAND interface block,
the south pins the host buffer and the west pins the register fabric. The LEF gives the antenna
gate and diffusion areas of the pins for the chip's antenna check.

Signals inside the macro use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps over
the SRAMs and TopMetal1 straps over the whole core. The abstract blocks Metal1 to TopMetal1
over the whole outline, so the chip routes nothing across the macro below TopMetal2, which
belongs to the chip. The macro keeps its cells 9.6 um inside the east and west edges and
7.56 um inside the north and south edges, so the chip needs no halo for the macro's sake and may
place cells against the outline. The strips in front of the three pin spans must stay free of
blockages on Metal3 (west) and Metal4 (north and south), so that the router can reach each pin
straight on.

Supplies and IR drop
--------------------

The macro has one supply pair, ``VDD`` and ``VSS``. Inside, the SRAM periphery (``VDD!``) and
array (``VDDARRAY!``) supplies are tied to ``VDD``, and ``VSS!`` to ``VSS``. The supply pins
are vertical TopMetal1 straps, 3.2 um wide, over the full core height. There are 26 for ``VDD``
(the first starting at x = 59.4) and 27 for ``VSS`` (from x = 21.6), and each net repeats every
75.6 um, so ``VDD`` and ``VSS`` alternate 37.8 um apart. The chip must run TopMetal2 straps
across the macro and drop vias onto each strap of both nets, at intervals along its length.

The specification gives the macro 2 % static drop per rail, 24 mV at 1.2 V, as its share of
the chip's drop, since the drops of the two levels add. In ``signoff-02`` the macro drew 15.8 mW
over the busy window of the sustained workload at the typical corner, and its static drop was
0.45 mV (0.04 %) on ``VSS`` and 0.41 mV (0.03 %) on ``VDD``. That drop is an estimate, since each
TopMetal1 strap was taken as an ideal supply along its whole length and the SRAMs are
abstracts, so the drop inside them is not counted. If the chip holds the drop at the macro's
cells to 2 % overall, its grid may take up to about 23.5 mV per rail down to the macro's
straps. A chip that feeds the straps at a few points only must add the drop along them.

Clocks
------

``clk`` and ``hclk`` are asynchronous. The stream ports are synchronous to ``clk``, and the
AHB-Lite port, ``irq`` and scan chain 7 to ``hclk``. ``hclk`` must run at no less than one
eighth of the ``clk`` frequency, so that the event handshake keeps up with the release stream.

========  ==========  ======  ===========  ===========  =====================
Port      Functional  Shift   Setup        Hold         Pin capacitance
          period      period  uncertainty  uncertainty  (slow)
========  ==========  ======  ===========  ===========  =====================
``clk``   8.333 ns    40 ns   250 ps       50 ps        33.5 fF
``hclk``  16.666 ns   40 ns   450 ps       50 ps        23.0 fF
========  ==========  ======  ===========  ===========  =====================

Each port budget counts from the mean arrival of the clock at the macro's registers, not from
the clock pin. The chip's clock tree must therefore reach the macro's clock pins earlier than
the registers that talk to the macro, by the macro's insertion delay. The Liberty views give it
as minimum and maximum clock tree paths, listed below at an input slew of about 0.1 ns for the
rising edge. The means come from the report of the clock tree stage.

========  ======  ================  ================  ======================
Clock     Corner  Earliest sinks    Latest sinks      Mean at the registers
                  (Liberty, ns)     (Liberty, ns)     (tree report, ns)
========  ======  ================  ================  ======================
``clk``   slow    1.00              2.34              2.34
``clk``   fast    0.44              1.02              1.03
``hclk``  slow    0.82              0.89              0.90
``hclk``  fast    0.37              0.40              0.40
========  ======  ================  ================  ======================

The earliest ``clk`` sinks are the SRAM clock pins (1.07 to 1.18 ns at the slow corner) and
the few flops on the free clock (synchronizers and the crossings), about 1.2 ns ahead of the
rest. The SRAM lead helps their read path. Every clock gate sits in a cluster beside its clock
port, so the trees behind the gates carry most of the latency. If the chip ignores the
insertion delay, the channel inputs need hold after the pin edge for about the mean latency,
and the outputs lose the same time from their budgets. With the tree balanced, a NAND interface register clocked at time T has
3.8 ns from T to ``ch0_tdata``.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and asserted asynchronously.
``rst_n`` may be released at any time and goes through a two-flop synchronizer. ``hresetn``
also clears the AHB-Lite port flops directly, so it must be released synchronously to ``hclk``,
just after a rising edge, as an AHB-Lite system does, from a flop of the fabric's reset
controller. It has the AHB-Lite input budget of 7.5 ns, and the macro's recovery and removal
checks at those flops are met against it. The Liberty views time its release against ``hclk``.

A core reset alone drops every sector in flight and holds ``chN_tready``, ``rel_tvalid`` and
``sts_tvalid`` low, and it leaves the fabric registers and counters as they are. A fabric reset
alone returns the registers and counters to their reset values, and the core finishes the
sectors it has accepted. The channel sources and stream receivers are expected on the core
reset. The full rules, with the cycles after each reset, are in the interface description under
Resets.

Port budgets
------------

The macro is constrained with these outside delays. Each is the chip's share of the path, from the
launching register's clock to the macro pin or from the macro pin to the capturing register,
with the clock taken at the macro's mean register arrival. The minimum delay is 0 throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Driver or load
   * - ``chN_tdata``, ``chN_tvalid``, ``chN_tlast``
     - ``clk``
     - 3.8 ns
     - ``sg13g2_buf_4``
   * - ``chN_tready``
     - ``clk``
     - 3.8 ns
     - 10 fF
   * - ``rel_tdata``, ``rel_tvalid``, ``rel_tlast``, ``rel_tid``, ``sts_tdata``, ``sts_tvalid``
     - ``clk``
     - 4.2 ns
     - 30 fF
   * - ``rel_tready``, ``sts_tready``
     - ``clk``
     - 4.2 ns
     - ``sg13g2_buf_4``
   * - AHB-Lite inputs
     - ``hclk``
     - 7.5 ns
     - ``sg13g2_buf_4``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - ``hclk``
     - 6.7 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40 % of the period (3.33 ns, 16 ns in shift)
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 40 % of the period (6.67 ns, 16 ns in shift)
     - ``sg13g2_buf_4``, 10 fF

``scan_en`` and ``test_mode`` are held constant in each mode. The resets are bounded to one
core period (8.333 ns) from the pin inside the macro, with no hold check.

With the Liberty views the chip times each full path through the macro's pin arcs, so no budget
has to be stated there. The macro was closed with the uncertainties above and a 5 % early and
late derate on cells and nets, and the chip should time the paths through its pins with no
less. The budgets matter where the neighbours are closed apart from the macro, and each side
must then fit its share.

For flat timing with the netlist and SPEF, the macro's exceptions go with it. Paths between
``clk`` and ``hclk`` are bounded to 8.333 ns with clock latency ignored and have no hold check,
and so do the paths from ``rst_n``. The path from ``hresetn`` into the ``clk`` domain is bounded
to 15.833 ns from the port, which includes its 7.5 ns input delay. Keep these bounds rather
than declaring the clocks asynchronous groups, so that the crossings stay timed. The hand-off
SDC holds the functional constraints as written on the built tree. Its port delays refer to an
internal register's clock pin for the mean arrival, so it applies only with the macro's
netlist. The scan modes are ``constraints/shift.sdc`` and ``constraints/capture.sdc``.

Scan
----

All 8,838 flops are scan flops, stitched by location into eight chains. Chains 0 to 6 run on
``clk`` and chain 7 on ``hclk``, and no chain crosses between the clocks. Shift runs at 25 MHz
on both clocks with ``scan_en`` = ``test_mode`` = 1 and both resets held released (1). In test
mode the reset synchronizers pass the raw resets and the SRAMs are held disabled. Chains shift
on the rising edge of their clock, and the two tester clocks need not be aligned.

=======  ========  =================================
Chain    Clock     Length (stitching report)
=======  ========  =================================
0        ``clk``   1,196
1 to 6   ``clk``   1,195 each
7        ``hclk``  472
=======  ========  =================================

A full load takes 1,196 shift cycles, 47.84 us at 25 MHz.

Hand-off views
--------------

``make final views`` builds the clock tree, routing and GDS, then writes the views, and reruns
any earlier stage whose inputs have changed. It needs the installed tools, the PDK in
``$PDK_ROOT`` and OpenROAD-flow-scripts in ``$FLOW_HOME``.

==========================  ==============================================================
GDS, merged with the SRAMs  ``build/flow/final/bch_decoder.gds``
abstract LEF                ``build/flow/views/bch_decoder.lef``
Liberty                     ``build/flow/views/bch_decoder_slow.lib``, ``bch_decoder_fast.lib``
gate netlist, with scan     ``build/flow/views/bch_decoder.v``
SPEF                        ``build/flow/views/bch_decoder_slow.spef``, ``bch_decoder_fast.spef``
functional SDC              ``build/flow/views/bch_decoder.sdc``
==========================  ==============================================================

Each Liberty view is written with one corner loaded and from the SDC without its driving cells,
which would otherwise be counted into each arc. The slow view is at 1.08 V and 125 C, and the
fast view at 1.32 V and -40 C, with the SRAM's fast library at -55 C.

Known limits
------------

- The kit's extraction rules hold one model, so the slow and fast SPEF files carry the same
  RC. The chip must apply its RC corners or a margin in flat timing.
- Only the functional and shift modes are timed. A capture cycle with ``test_mode`` high and
  ``scan_en`` low is not among them.

The sign-off status of the hand-off layout, and any open item, is given in the README.
