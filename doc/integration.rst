Integration notes
=================

``bch_decoder`` is a flat hard macro in IHP SG13G2 that corrects the 2 KB sectors of four NAND
channels and releases them on one 64-bit stream. It contains its logic, four 512x64 SRAMs (one
sector buffer per channel) and a power grid up to TopMetal1. From the chip it needs a core
clock of 120 MHz, a fabric clock of 60 MHz with an AHB-Lite bus on it, two resets, one supply
pair fed from TopMetal2, and its neighbours on the sides given below. Behaviour at the ports and
registers is given in the interface description.

The newest layout, and the one handed off, is release 2.1, and its views are in ``views/2.1``.
Release 2.0 runs the Chien search at the planned parallelism of 8 and so releases one corrected
sector every 2,078 cycles instead of 4,156. It is a layout of its own, in a larger outline than
release 1.x with the same pins in the same order, and its views are in ``views/2.0``. The
section Release 2.1 gives what differs for release 2.1 from release 2.0, and the section Release
2.0 what differs for release 2.0 from release 1.x. Everything else in these notes holds for
every release, and its figures come from the layout of release 1.0, built by ``make views``
through the timing ECO, and from the whole sign-off run recorded in ``runs/signoff-06.rst``,
unless another run is named. Release 1.1 is release 1.0 with ECO 1 on its routed layout (release
notes, section Release 1.1), which changed 30 cells of the configuration crossing and no pin,
moved the figures by at most 3 ps of slack (``runs/eco1-layout.rst``), and has its views in
``views/1.1``.

Release 2.1
-----------

Release 2.1 is release 2.0's netlist laid out again in the same outline with the same pins, so
its abstract drops in where release 2.0's was: the sign-off's frozen check holds the ports, pin
shapes, pin order and outline to release 2.0's routed layout. Its figures come from the layout
that ``make spares-views`` builds and from its whole sign-off (``runs/signoff-spares.rst``).

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.0
   * - die, core, pins and supply straps
     - the same as release 2.0
     - 2,043.84 x 1,572.48 um, as below
   * - ``clk`` pin capacitance, slow and fast
     - 23.6 fF, 25.9 fF
     - 23.2 fF, 25.6 fF
   * - ``hclk`` pin capacitance, slow and fast
     - 23.8 fF, 26.1 fF
     - 12.1 fF, 13.2 fF
   * - largest other input capacitance
     - 9.4 fF (``scan_en`` and ``test_mode``, slow)
     - 8.8 fF (``ch2_tdata[0]``, slow)
   * - ``clk`` insertion, earliest and latest sinks (Liberty, 0.1 ns slew), slow
     - 1.18 and 2.59 ns, mean at the registers 2.40 ns
     - 1.55 and 2.98 ns, mean 2.79 ns
   * - ``clk`` insertion, fast
     - 0.52 and 1.08 ns, mean 1.06 ns
     - 0.71 and 1.29 ns, mean 1.26 ns
   * - ``hclk`` insertion, slow and fast
     - 0.84 to 0.87 ns, 0.37 to 0.41 ns
     - 0.91 to 0.93 ns, 0.38 to 0.42 ns
   * - leakage, slow corner
     - 66.3 uW
     - 63.3 uW

The ``clk`` tree is about 0.4 ns shorter than release 2.0's, since every ``clk`` gate sits at one
hub between the solver and the Chien array and only the gated branches spread out, so the
chip's tree may lead the clock pin by that much less. The ``hclk`` root inverter is larger
(``sg13g2_inv_8``), which doubles the ``hclk`` pin capacitance, still within the 30 fF bound.

The macro holds 64 groups of spare cells for metal-only changes, on a 200 um grid over the
standard-cell area (1,152 cells, the list and the rules for using them are in the
specification's section on release 2.1). Their gates and ties are don't-touch, their outputs
are open, and their 128 scan flops are clocked by the nearest unit gate of ``clk`` and held off
the scan chains, so the chains keep release 2.0's lengths. A change that uses a spare flop
joins it to a chain of ``clk`` in the same change. The macro also holds 5,680 decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``), about 200 pF by an estimate from their gate area,
placed where the static drop is largest. Neither changes a port, a pin or a view's arcs.

Release 2.1's ``capture`` times ``scan_en``, which falls after the last shift edge and before
the capture edge of every pattern and rises after the capture edge. Its constraints leave
``scan_en`` free with an input delay of 0 to 3.8 ns against the mean arrival of each clock at
its registers, and bound crossings to one tester period (specification, Scan enable in
capture). The slow and fast Liberty views therefore carry setup and hold arcs of ``scan_en``
against ``clk`` and ``hclk``, and the chip turns them off in its functional mode by holding
``scan_en`` at 0. At 0.1 ns of slew on ``scan_en`` and on the clock pin the arcs read as
follows (views of release 2.1, interpolated in their tables).

.. list-table:: ``scan_en`` against the clock pins
   :header-rows: 1

   * - Arc
     - ``clk``, slow
     - ``clk``, fast
     - ``hclk``, slow
     - ``hclk``, fast
   * - setup, stable before the rising edge
     - 0.80 ns
     - 0.31 ns
     - 0.85 ns
     - 0.32 ns
   * - hold, stable after the rising edge
     - 1.77 ns
     - 0.77 ns
     - 0.13 ns
     - 0.08 ns

So ``scan_en`` may change from 1.77 ns after a rising edge of ``clk`` and 0.13 ns after one of
``hclk`` at the pins until 0.85 ns before the next rising edge of either. With both tester
clocks at 40 ns and aligned, that leaves about 37 ns. Where they are not aligned, each change
must fall in the window of both clocks. The hold against ``clk`` is long because the latest
``clk`` sinks are 2.59 ns (slow) behind the pin and the ``scan_en`` tree reaches the nearest
flops in less. The block's own sign-off timed 9,106 ``scan_en`` endpoints, every scan flop and
clock gate, with the 3.8 ns budget (``runs/scan-enable.rst``).

Over the busy window of the sustained workload the macro draws 25.18 mW at the typical corner
and 1.51 mW in the idle window, 6.0 % of busy, by the sign-off's power check. The grid holds the
static drop to 0.071 %. ``make model-check`` passes on release 2.1's views at both corners (400
slacks of 237 ports each, with ``scan_en`` timed as in ``capture``), and the worst synchronizer MTBF is 6.2e18 years
(``runs/signoff-spares.rst``).

Release 2.0
-----------

The macro grew with the Chien array. Release 2.0's figures come from its hand-off layout, built
by ``make p8-views`` from the RTL frozen at ``e627a8c``, and from its whole sign-off
(``runs/signoff-p8.rst``).

.. list-table:: Release 2.0 against release 1.x
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.x
   * - die (macro outline)
     - 2,043.84 x 1,572.48 um (3,213,898 um2)
     - 2,024.16 x 1,557.36 um
   * - core
     - 2,024.64 x 1,557.36 um at (9.6, 7.56), aspect 1.3000, 46.07 % at the floorplan (35,394
       synthesized cells and four SRAMs)
     - 2,004.96 x 1,542.24 um, 45.90 %
   * - north pins
     - x = 980.64 to 1,063.20, every 1.92
     - x = 971.04 to 1,053.60
   * - south pins
     - x = 939.36 to 1,104.48, every 1.92
     - x = 929.76 to 1,094.88
   * - west pins
     - y = 695.52 to 876.96, every 1.68
     - y = 687.96 to 869.40
   * - supply straps (TopMetal1, every 75.6 um)
     - 27 ``VDD`` from x = 59.4, 27 ``VSS`` from x = 21.6
     - 26 ``VDD``, 27 ``VSS``
   * - ``clk`` pin capacitance, slow and fast
     - 23.2 fF, 25.6 fF
     - 33.5 fF (slow)
   * - ``hclk`` pin capacitance, slow and fast
     - 12.1 fF, 13.2 fF
     - 23.0 fF (slow)
   * - largest other input capacitance
     - 8.8 fF (``ch2_tdata[0]``, slow)
     - 226 fF (``scan_in[6]``, slow)
   * - ``clk`` insertion, earliest and latest sinks (Liberty, 0.1 ns slew), slow
     - 1.55 and 2.98 ns, mean at the registers 2.79 ns
     - 0.96 and 2.38 ns, mean 2.24 ns
   * - ``clk`` insertion, fast
     - 0.71 and 1.29 ns, mean 1.26 ns
     - 0.43 and 1.01 ns, mean 0.99 ns
   * - ``hclk`` insertion, slow and fast
     - 0.91 to 0.93 ns, 0.38 to 0.42 ns
     - 0.79 to 0.82 ns, 0.34 to 0.38 ns
   * - leakage, slow corner
     - 63.3 uW
     - 61.2 uW

The pins keep release 1.1's order on every edge and shift with the wider gaps, so a chip that
routes to release 1.x reaches release 2.0 with the same order and a shift of about 10 um.

Every input but the clocks has a buffer of its own (``sg13g2_buf_4``) at the core edge beside
its pin, and each clock the root inverter of its tree. The Liberty views therefore hold no
long input wire. The bounds are 10 fF for every input and 30 fF for ``clk`` and ``hclk``, in
both views, and ``make p8-input-cap`` holds the views to them. The same check fails on release
1.0's views. The lumped wires of the known limits below concern release 1.x only.

The ``clk`` tree is about 0.55 ns longer at the slow corner than in release 1.x, because the
clock gates now sit with their registers and the free tree runs out to them. The chip's tree
must lead the macro's clock pins by that much more. The insertion delays above are the ones to
balance against.

Over the busy window of the sustained workload the macro draws 25.11 mW at the typical corner
(15.94 mW in release 1.x), since the array searches twice the sectors, and 3.21 mW in the idle
window, 12.8 % of busy, by the sign-off's power check. The grid holds the static drop to
0.041 % on ``VDD`` and 0.037 % on ``VSS``. ``make model-check`` passes on release 2.0's views at
both corners (396 slacks of 236 ports each, no input with a lumped wire), and the worst
synchronizer MTBF is 6.3e18 years, the same as release 1.x's (``runs/signoff-p8.rst``).

Outline and pins
----------------

The outline is fixed. Coordinates are in um from the macro origin at the lower left, in R0.

=============================  ==============================================================
die (macro outline)            2,024.16 x 1,557.36 um
core                           2,004.96 x 1,542.24 um at (9.6, 7.56), aspect 1.3000
utilization at the floorplan   45.90 % (33,377 synthesized cells and four SRAMs, at the RTL
                               freeze that fixed the outline)
SRAMs                          784.48 x 191.34 um in the core corners, R0 in the north row and
                               MX in the south row, with a 40 um halo on the pin side
=============================  ==============================================================

Every pin, with its layer and shape, is in the abstract ``views/bch_decoder.lef``. The table
gives the spans that the abstract holds. Pins are placed in the order given, at the pitch given,
from the first centre.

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
the chip's drop, since the drops of the two levels add. In ``signoff-06`` the macro drew
15.9 mW over the busy window of the sustained workload at the typical corner, and its static
drop stayed under 0.1 % on each rail (the run record gives both). That drop is an estimate,
since each TopMetal1 strap was taken as an ideal supply along its whole length and the SRAMs
are abstracts, so the drop inside them is not counted. If the chip holds the drop at the macro's
cells to 2 % overall, its grid may take up to about 23.5 mV per rail down to the macro's
straps. A chip that feeds the straps at a few points only must add the drop along them.

Clocks
------

``clk`` and ``hclk`` are asynchronous. The stream ports are synchronous to ``clk``, and the
AHB-Lite port, ``irq`` and scan chain 7 to ``hclk``. ``hclk`` must run at no less than one
eighth of the ``clk`` frequency, so that the event handshake keeps up with the release stream.
From release 1.1 it may run up to eight times the ``clk`` frequency, each clock within its
signed-off frequency, and the core's enables follow ``CTRL`` within 8 ``hclk`` plus 12 ``clk``
cycles.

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
as minimum and maximum clock tree paths, listed below at an input slew of 0.1 ns for the
rising edge. The means at the registers come from the report of the clock tree stage, which
estimates the wires before routing.

========  ======  ================  ================  ======================
Clock     Corner  Earliest sinks    Latest sinks      Mean at the registers
                  (Liberty, ns)     (Liberty, ns)     (tree report, ns)
========  ======  ================  ================  ======================
``clk``   slow    0.96              2.38              2.24
``clk``   fast    0.43              1.01              0.99
``hclk``  slow    0.79              0.82              0.81
``hclk``  fast    0.34              0.38              0.36
========  ======  ================  ================  ======================

The earliest ``clk`` sinks are the SRAM clock pins (0.97 to 1.19 ns at the slow corner) and
the 23 flops on the free clock (synchronizers and the crossings), about 1.2 ns ahead of the
rest. The SRAM lead helps their read path. Every clock gate sits in a cluster beside its clock
port, so the trees behind the gates carry most of the latency. If the chip ignores the
insertion delay, the channel inputs need hold after the pin edge for about the mean latency,
and the outputs lose the same time from their budgets. With the tree balanced, a NAND
interface register clocked at time T has 3.8 ns from T to ``ch0_tdata``.

Resets
------

``rst_n`` (core) and ``hresetn`` (fabric) are active low and asserted asynchronously.
``rst_n`` may be released at any time and goes through a two-flop synchronizer, and from
release 1.1 through a second one on ``hclk`` for the configuration crossing. It must stay low
for at least one cycle of the slower clock. ``hresetn``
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

``scan_en`` and ``test_mode`` are held constant in each mode, except ``scan_en`` in release
2.1's ``capture`` (see Release 2.1). ``rst_n`` is bounded to one core
period (8.333 ns) from the pin inside the macro, with no hold check, and ``hresetn`` has the
AHB-Lite input budget against ``hclk``.

With the Liberty views the chip times each full path through the macro's pin arcs, so no budget
has to be stated there. The macro was closed with the uncertainties above and a 5 % early and
late derate on cells and nets. The setup and hold arcs of the views already hold that derate on
the paths inside, while the clock-to-output arcs hold none, so the chip applies its own cell
derate to the macro's output arcs and no derate to its constraint arcs. The budgets matter where the neighbours are closed apart from the macro, and each side
must then fit its share.

For flat timing with the netlist and SPEF, the macro's exceptions go with it. Paths between
``clk`` and ``hclk`` are bounded to 8.333 ns with clock latency ignored and have no hold check,
and so do the paths from ``rst_n``. The path from ``hresetn`` into the ``clk`` domain is bounded
to 15.833 ns from the port, which includes its 7.5 ns input delay. Keep these bounds rather
than declaring the clocks asynchronous groups, so that the crossings stay timed. The hand-off
SDC of each mode (see Hand-off views) holds these exceptions with every value resolved.

Scan and test mode
------------------

All 8,847 flops are scan flops, stitched by location into eight chains. Chains 0 to 6 run on
``clk`` and chain 7 on ``hclk``, and no chain crosses between the clocks. Shift runs at 25 MHz
on both clocks with ``scan_en`` = ``test_mode`` = 1 and both resets held released (1). Capture
is the same with ``scan_en`` = 0. Chains shift on the rising edge of their clock, and the two
tester clocks need not be aligned.

=======  ========  =========================================
Chain    Clock     Length (stitching report of the layout)
=======  ========  =========================================
0 to 2   ``clk``   1,197 each
3 to 6   ``clk``   1,196 each
7        ``hclk``  472
=======  ========  =========================================

A full load takes 1,197 shift cycles, 47.88 us at 25 MHz. ``make scan-shift`` shifts a pattern
through all eight chains of the routed netlist.

``test_mode`` is static. It may change only while ``rst_n`` and ``hresetn`` are both low. In
test mode the reset synchronizers pass the raw resets through one multiplexer cell each, and
the clock gates pass the clock in shift through their test enable. ``test_mode`` also holds
``A_MEN`` of every SRAM low, so the SRAMs ignore the patterns and their contents are neither
read nor written by scan. Every ``A_BIST_*`` input of the SRAMs is tied to 0 inside the macro,
so the macro has no memory BIST and the chip cannot reach one. The SRAM arrays are therefore not
covered by scan, and a memory test needs the functional path (a sector written and read back
through the streams).

Power
-----

Both power figures come from the sustained workload of the testbench (``+test=workload``):
four channels at full rate with 16 errors in every sector, then a long idle stretch with the
channels enabled and no traffic. The busy window runs over the steady sectors and the idle
window over 21 us of the idle stretch.

.. list-table::
   :header-rows: 1

   * - Method
     - Corner
     - Busy
     - Idle
     - Idle / busy
   * - sign-off power check: final netlist with its extracted parasitics, activity from a run
       without cell delays (``runs/signoff-06.rst``)
     - typical, 1.20 V, 25 C
     - 15.94 mW
     - 1.56 mW
     - 9.8 %
   * - ``make idle-power``: standard cells only, zero-delay activity
     - typical, 1.20 V, 25 C
     - 16.33 mW
     - 1.59 mW
     - 9.7 %

The specification allows idle power of at most 15 % of busy, and both methods meet it. Neither
counts glitches, so both are estimates. The clock tree is most of the idle figure (1.33 mW of
1.56 mW), from the about 60 flops that stay on the free clocks and the roots of the gated trees.
Leakage is 61 uW at the slow corner and 28 uW at the fast one (Liberty views).

Synchronizer MTBF
-----------------

Every clock crossing and the release of each reset go through a two-flop synchronizer, and
every one of its flops is ``sg13g2_sdfrbpq_1``. We estimate each synchronizer's mean time
between failures as

   MTBF = exp(t_r / tau) / (T_w x f_clock x f_data)

where f_clock is the destination clock, f_data the rate of edges at the input, and t_r the
time the first stage may take beyond its normal clock-to-Q before the second stage samples it.

tau and T_w come from transient runs of the kit's flop netlist in ngspice at the slow corner
(``mos_ss`` models, 1.08 V, 125 C), loaded by a second stage, one scan input and 6.5 fF of wire,
the largest first-stage net in the SPEF. ``make mtbf`` bisects the data edge against the clock
edge down to 1e-19 s, sweeps the offset from that balance point, and fits
clock-to-Q = t0 - tau ln(offset) over offsets from 1e-16 to 1e-13 s. T_w is the window of
offsets that delays Q beyond its normal clock-to-Q, counted on both sides of the balance point,
which is pessimistic by at most a factor of two. Reset releases were swept in the same way on
``RESET_B`` with D high (``runs/mtbf-01.rst``).

=================  ==========  ========  =======  =======
Case               Normal tcq  tau       T_w      R2
=================  ==========  ========  =======  =======
D rises            336 ps      105.8 ps  46 ps    0.99999
D falls            335 ps      105.4 ps  72 ps    0.99996
reset release      337 ps      105.8 ps  46 ps    0.99999
=================  ==========  ========  =======  =======

t_r is one destination period less the second stage's setup time, the wire and the first
stage's clock-to-Q, from the slow Liberty on the routed netlist. The configuration handshake
repeats without pause, so its request and acknowledge change once every four ``hclk`` cycles
(15 M edges/s). Events are at least 256 core cycles apart and each makes two edges (0.94 M
edges/s). Reset releases are taken as one a second, far more often than a system resets.

===========================  ==========  ==========  ========  ===========
Synchronizer                 Clock       Edges/s     t_r       MTBF
===========================  ==========  ==========  ========  ===========
configuration request        ``clk``     1.5e7       7.65 ns   6e18 years
configuration acknowledge    ``hclk``    1.5e7       15.98 ns  2e53 years
event request                ``hclk``    9.4e5       15.98 ns  3e54 years
event acknowledge            ``clk``     9.4e5       7.65 ns   1e20 years
``rst_n`` into ``clk``       ``clk``     1           7.64 ns   1e26 years
``hresetn`` into ``clk``     ``clk``     1           7.65 ns   1e26 years
``hresetn`` into ``hclk``    ``hclk``    1           15.98 ns  5e60 years
``rst_n`` into ``hclk``      ``hclk``    1           15.98 ns  5e60 years
===========================  ==========  ==========  ========  ===========

The last row is release 1.1's new synchronizer (``make mtbf`` on the ECO layout, through ``make
eco1-own-checks``). Together the seven of release 1.0 give about 6e18 years, and so do the eight
of release 1.1. ``hresetn`` is released synchronously to ``hclk`` and
its recovery is timed, so its ``hclk`` synchronizer sees a metastable input only if the chip
breaks that rule.

A core reset asserted inside the setup window of a status acceptance can leave the event
request flop metastable. That flop has one core cycle to settle before the hold register and
its own feedback sample it (6.64 ns, 62.8 tau). Only one core cycle in 256 or fewer accepts a
status word, so the chance of a failure is 1.8e-32 per core reset.

The flop's netlist has no layout parasitics, and device mismatch, clock jitter and the skew
between the two stages were not simulated. The worst synchronizer still stays above 1,000
years up to a tau of 213 ps, twice the fitted value. Only the slow corner was run.

Hand-off views
--------------

``make views`` builds the layout through clock tree, routing, GDS and the timing ECO, then
writes the views, and reruns any earlier stage whose inputs have changed. It needs the
installed tools, the PDK in ``$PDK_ROOT`` and OpenROAD-flow-scripts in ``$FLOW_HOME``. ``make
release-views`` copies the views that integration takes into ``views/``, where they are
committed, and the sign-off proves them equal to the rebuilt ones. The GDS, netlist and SPEF
stay build products, and ``doc/release.rst`` gives their SHA-256.

==============================  ==============================================================
abstract LEF                    ``views/bch_decoder.lef``
Liberty, slow and fast          ``views/bch_decoder_slow.lib``, ``views/bch_decoder_fast.lib``
SDC of each mode                ``views/bch_decoder_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
GDS, merged with the SRAMs      ``build/flow/eco/bch_decoder.gds``
gate netlist, with scan         ``build/flow/views/bch_decoder.v``
SPEF, slow and fast             ``build/flow/views/bch_decoder_slow.spef``, ``_fast.spef``
==============================  ==============================================================

Release 1.1's views come from ``make eco1-views`` and ``make eco1-release-views``, in the same
files under ``views/1.1``, with the GDS in ``build/eco1/layout`` and the netlist and SPEF in
``build/eco1/views``. Its models also leave out the recovery checks of the new ``hclk`` reset
synchronizer, since ``rst_n`` is bounded inside the macro.

The slow view is at 1.08 V and 125 C, and the fast view at 1.32 V and -40 C, with the SRAM's
fast library at -55 C. Each Liberty view is written with one corner loaded and from the
functional SDC without its driving cells, which would otherwise be counted into each arc. The
SPEF files are extracted from the routed DEF with the kit's pattern rules, as the sign-off
extracts them, and carry the same RC with the capacitance scaled by 1.12 (slow) and 0.88 (fast)
in their ``*C_UNIT`` line, so the reading tool must honour a unit other than 1 pF.

.. list-table:: What the Liberty views hold
   :header-rows: 1

   * - Held
     - How
   * - setup and hold of each input
     - against its clock, 49 inputs on ``clk`` and 24 on ``hclk``. The release of ``hresetn`` at
       the ``hclk`` flops is its setup and hold. The values hold the 5 % derate of the paths inside.
   * - clock to output
     - 89 outputs on ``clk`` and 36 on ``hclk``, late and early tables, with no derate
   * - pin capacitance
     - rise and fall, each input's wire to its first buffer included (up to 0.226 pF at
       ``scan_in[6]``, slow)
   * - limits
     - input maximum transition about 2.5 ns, output maximum capacitance 0.3 or 0.6 pF
   * - clock insertion delay
     - earliest and latest sinks, as in the table under Clocks
   * - clock pins
     - minimum pulse width, and minimum period (``clk`` 6.92 ns slow and 2.82 ns fast, ``hclk``
       10.99 ns and 4.64 ns)
   * - area and leakage
     - the outline, 3,152,346 um2, and the leakage of the whole layout, 61.2 uW slow and 28.3 uW
       fast

.. list-table:: What the Liberty views leave out
   :header-rows: 1

   * - Left out
     - Reason
   * - ``rst_n`` and ``hresetn`` into ``clk``
     - Each reaches ``clk`` only through a two-flop reset synchronizer, and its bound from the
       pin is met inside the macro. The model's own constraints (``flow/model_exceptions.sdc``)
       turn off the recovery and removal checks of those synchronizers' flops, which would
       otherwise appear as setup and hold arcs against ``clk``.
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional mode. The test modes are timed flat with the netlist, the SPEF
       and their SDC. Release 2.1's views keep the arcs of ``scan_en`` (see Release 2.1).
   * - unused inputs, reserved outputs
     - ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:5]``, ``sts_tdata[7]`` and
       ``sts_tdata[15:10]`` have no path.
   * - paths inside
     - register paths and the ``clk`` and ``hclk`` crossings are signed off with the macro
   * - switching and internal power
     - the model writer gives none (see Power)
   * - typical corner
     - only slow and fast views are written
   * - wire resistance at the inputs
     - each input is one lumped capacitance. Where the wire is long the chip reads its arrival
       up to 111 ps late at the slow corner and 41 ps late at the fast corner (``scan_in[6]``),
       which is pessimistic for setup and optimistic for hold by the same amount.

``make model-check`` times each Liberty view as the one cell of a small wrapper, with the
specification's port budgets, drivers and loads, and compares the slack at every port with flat
timing of the routed layout at the same corner. The tolerance is 15 ps for the model's table
interpolation, plus 2.5 ns/pF2 times the square of the input net's capacitance for the lumped
input wire. Both corners pass (396 slacks at 236 ports each), and ``make model-check-bad``,
which gives the fast model at the slow corner, fails as it must.

``views/bch_decoder_func.sdc``, ``_shift.sdc`` and ``_capture.sdc`` are ``constraints/func.sdc``,
``shift.sdc`` and ``capture.sdc`` as the timer holds them on the routed layout with propagated
clocks, written back out by ``make views``. They contain the same clocks, uncertainties,
derates, case analysis, drivers, loads, port budgets and exceptions, with every value resolved.
Periods and budgets are plain numbers (the scan ports get 3.3332 ns in functional mode and
16 ns in shift), capture is shift with ``scan_en`` at 0 (in release 2.1 with ``scan_en``
timed and crossings bounded to 40 ns), and each port has a line of its own.
The mean clock arrival that the budgets count from is named as a reference pin, the clock pin
of the register nearest the mean at the slow corner. The files therefore apply to the macro's
netlist and SPEF, and need no script or installed file of this repository. They carry no
comments, so the reasons for the exceptions are those given in ``constraints/*.sdc``.
``constraints/flow.sdc`` serves the layout only and is not handed off. With the Liberty views
the chip needs none of these files.

Known limits
------------

- The kit's extraction rules hold one model, so the slow and fast SPEF files carry the same RC
  with the capacitance scaled. The chip must apply its own RC corners or a margin in flat
  timing.
- The IR drop is the macro's own share, with ideal TopMetal1 feeds and the SRAMs as abstracts.
- Power figures rest on activity without cell delays, so glitches are not counted.
- The macro has no memory BIST, and scan does not reach the SRAM arrays.
- In release 1.x the long input nets of ``scan_in[5]``, ``scan_in[6]`` and ``ch2_tlast`` are
  lumped into their pin capacitance in the Liberty views. Release 2.0 has a buffer at every
  input pin.

The sign-off status of the hand-off layout, and any open item, is given in the README and in
``doc/release.rst``.
