Cells by unit at P = 8
======================

Release 2.0 runs the decoder at Chien parallelism 8. We counted its cells by unit in two ways,
on the patched copy of the RTL under ``build/p8/src`` (sources hash ``ff0d38098f9d``), and set
them beside the estimates in the specification (Units and pipeline).

``make p8-unit-cells`` synthesizes the copy with the libraries, dont-use list and register
policy of the flow's synthesis, but keeps each unit as a module of its own
(``tools/synth_units.tcl``, 4 threads, 10 s). Each ``u_buffer`` holds its SRAM wrapper, and the
two reset synchronizers of the top stay in the top-level glue. The script checks that its units
add up to the cell and register counts of the synthesis report.

``make p8-placed-units`` counts the cells of the placed DEF of ``make p8-place`` at the RTL
freeze (``e627a8c``, SHA-256 ``7ee61c0f6d7b``) with the rule of the unit picture (``scripts/placed_units.tcl``, 9 s). A cell
whose name keeps an instance path belongs to that unit (registers, clock gates, macros, the
reset bypass multiplexers, and tie cells, which the layout names after their loads). Every other
cell takes the unit of a register that it feeds. The walk runs backwards from all of them at
once, so a cell that feeds several units goes to the first one that reaches it. A cell that
feeds no register takes the unit of the register that feeds it. Repair and input buffers
therefore count with the unit they feed, and output buffers with the unit that drives them.
There is no clock tree at this stage. Both columns count standard cells only, without the four
SRAM macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - hierarchical synthesis
     - placed
     - estimate
   * - ``u_syndrome`` (4 channels)
     - 10,901
     - 11,844
     - 7,600
   * - ``u_solver``
     - 9,168
     - 9,963
     - 6,500
   * - ``u_chien``
     - 7,471
     - 9,097
     - 11,000
   * - ``u_buffer`` (4 channels, SRAM wrappers included)
     - 2,754
     - 3,932
     -
   * - ``u_correct``
     - 2,043
     - 2,195
     -
   * - ``u_release``
     - 2,015
     - 2,588
     -
   * - buffers, correction and release
     - 6,812
     - 8,715
     - 3,500
   * - ``u_regs``
     - 2,295
     - 2,530
     -
   * - ``u_cdc_config`` and ``u_cdc_event``
     - 112
     - 135
     -
   * - registers and crossings
     - 2,407
     - 2,665
     - 1,500
   * - top level (two reset synchronizers, ties, glue)
     - 76
     - 30
     -
   * - total
     - 36,835
     - 42,314
     - 30,100

.. code-block:: text

   unit                       module              cells registers  gates macros
   u_chien                    bch_chien            7471      1383     36      0
   u_solver                   bch_solver           9168      2861     11      0
   total                                          36835      9008     98      4

   unit                          cells registers  gates    logic macros
   u_chien                        9097      1383     36     7678      0
   u_solver                       9963      2861     11     7091      0
   total                         42314      9008     98    33208      4

The flat synthesis of the same RTL (``make p8-synth``) has 35,394 standard cells. Keeping the
hierarchy costs 1,441 more. Of these, 512 are inverters, in pairs on the 64 read-data outputs of
each SRAM wrapper, where the flat netlist feeds the macro straight into the capture flops. The
placed layout has 6,920 cells more than the flat netlist, net of the synthesis buffers that the
layout takes out, mostly repair, fanout and port buffers. Per channel the placed buffers differ
(899 to 1,096), partly because the reset and scan-enable buffers go to whichever unit the walk
reaches first. The placements written while the floorplan settings changed
(``runs/p8-floorplan.rst``) gave totals from 41,799 to 42,731 cells.

The Chien array is the one unit below its estimate. It synthesizes to 1,383 flops and about
3,200 XOR and XNOR cells, for its columns and coefficient step together, and stays under 11,000
after placement too (9,097). The solver is 41 % over its estimate, because its two interleaved
sector contexts, their syndrome rows and the two-entry locator queue hold 2,861 flops, nearly
half of the 6,500 on their own. The syndrome units, the buffers with correction and release,
and the registers are over as well, and the block holds 9,008 flops against the 7,100 that the
specification counts. In all it places at 42,314 cells, 41 % over the 30,100 of the estimates
and 19 % over the 36,000 that the specification expects for the first placed netlist.

The clock tree, hold repair and routing come later and are not in these counts. A trial that
also kept the two reset synchronizers as modules gave 37,428 cells (593 more, spread over the
units), so a difference of a few hundred cells in the synthesis column is within what the
choice of kept modules alone moves.
