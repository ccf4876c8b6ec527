Floorplan of release 2.0 at P = 8
=================================

Release 2.0's RTL (sources ``ff0d38098f9d``, sha256 of the patched copy's ``rtl/*.sv``
concatenated) was laid out with ``make p8-views`` at 7 threads, from synthesis through the
timing ECO and the views, about 4 minutes a build. Each build below changed one thing in
``flow/p8`` for a reason read from the one before. The route gate stops every build ahead of
detailed routing on any overflow left by the last incremental global route.

The first build fenced the Chien array at 55 % with release 1.x's placement density of 0.55.
The array placed as one block at the centre (``placement_units``), but global routing
overflowed by 221 tracks, all in a 270 x 115 um patch in the middle of the array. The markers
named the coefficient nets (``u_chien.coef[k][b]``) and the nets of their step multiplies and
load multiplexers. That patch is the hub where each of the 255 coefficient bits fans out to its
own step multiply and to about 18 inputs of the eight column trees. We gave the array room in
steps, and the overflow fell each time.

The review of the plan then found that the fence also took the solver's 255 queue select
multiplexers (DR-20). With them out, the overflow came back at 5 tracks in the same hub. The
markers showed two flops on most coefficient nets: the register and the next flop of its scan
chain. The chains are stitched by location after the first global placement, which had no
fence, so the array's flops were chained in an order that no longer matched their places
inside the fence. Creating the fence before that first placement shortened the scan links: the
overflow fell to 2 tracks, and setup after the tree rose from +0.26 to +0.68 ns. Giving the
array 30 % then cleared the last two tracks.

Two trials that we dropped: a routability target of 0.9 for the placer (overflow 7), and a
region adjustment meant to free Metal2 and Metal3 over the array, which the router applies as
a further cut (overflow 451).

.. list-table:: Builds, in order
   :header-rows: 1

   * - Build
     - Fence, placement density
     - Change
     - Overflow at the gate (tracks)
     - Setup after the tree (ns)
   * - 1
     - 55 %, 0.55
     - first
     - 127 (221 in the first route)
     - +0.71
   * - 2
     - 42 %, 0.45
     - room for the hub
     - 34
     - +0.55
   * - 3
     - 36 %, 0.42
     -
     - 1
     - +0.53
   * - 4
     - 33 %, 0.42
     -
     - 0, routed: setup +0.562, hold +0.081 at sign-off parasitics
     - +0.52
   * - 5
     - 33 %, 0.42
     - solver select out of the fence (DR-20)
     - 5
     - +0.26
   * - 6
     - 30 %, 0.42
     -
     - 3
     - +0.57
   * - 7
     - 33 %, 0.42
     - placer's routability target 0.9 (dropped)
     - 7
     - +0.38
   * - 8
     - 33 %, 0.42
     - region adjustment over the array (dropped)
     - 451
     - +0.26
   * - 9
     - 33 %, 0.42
     - fence before the first placement, so the chains are stitched inside it
     - 2
     - +0.68
   * - 10
     - 30 %, 0.42
     - as 9
     - stopped: the port buffer of ``ch2_tlast`` had been folded into its load
     -
   * - 11
     - 30 %, 0.42
     - a new buffer at the pin where the stock one is gone
     - 0, routed: setup +0.878, hold +0.079
     - +0.51
   * - 12
     - 30 %, 0.42
     - clock root inverters next to the clock pins, views with release 1.1's model exceptions
     - 0, routed: setup +1.078, hold +0.080
     - +0.59

Build 11 was built a second time after the outline was frozen in ``flow/p8/outline.mk``, and
its routed DEF came out the same byte for byte.

Build 12 is the layout that the sign-off judges. Its global route uses 39.2 % of Metal2 and
27.2 % of Metal3 after the reserve, and its tightest area reads 88 % of what detailed routing
can fill. Detailed routing went from 251 violations to 0 in three iterations, and antenna
repair left none. It has 42,314 cells at placement. In the sign-off's parasitics (``make
p8-views``, ``build/p8/flow/eco/eco.rpt``) setup is +1.078 ns in functional mode at the slow
corner and hold +0.080 ns at the fast corner, with no pin over a slew, capacitance or fanout
limit, so the timing ECO stage changed nothing.

.. code-block:: text

   mode     corner   setup before    setup after    hold before     hold after
   func     slow        1.078 (0)      1.078 (0)      0.265 (0)      0.265 (0)
   func     fast        2.832 (0)      2.832 (0)      0.080 (0)      0.080 (0)
   shift    slow        7.182 (0)      7.182 (0)      0.265 (0)      0.265 (0)
   shift    fast        7.886 (0)      7.886 (0)      0.080 (0)      0.080 (0)

The inputs of the views stay within the bounds of ``make p8-input-cap``: every data input at
most 0.0088 pF, ``hclk`` 0.013 pF and ``clk`` 0.026 pF at the fast corner (the root inverter
of its tree), where release 1.0's views carried up to 0.23 pF on ``scan_in[6]``.

Not checked at these builds: the whole sign-off and the project's own checks, which ran on the
frozen layout afterwards.
