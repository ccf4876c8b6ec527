Choice of the Chien parallelism
===============================

The specification sets P at the first synthesis to the value from 4 to 16 whose placed cell
count (repair buffers included, clock tree, fill and taps left out) comes nearest 30,000. We
built the same RTL (sources hash ``e1d10b8857b4``) twice through placement, once with
``CHIEN_PAR`` = 8 and once with 4, with the flow of ``make place`` at 4 threads
(``FLOW_BUILD=build/sizing/pP``).

.. list-table::
   :header-rows: 1

   * - P
     - synthesized cells
     - flops
     - placed cells
     - core (um)
     - clk setup WNS at placement (ns)
   * - 8
     - 35,058
     - 8,987
     - 41,364
     - 2,024.6 x 1,557.4
     - +0.219
   * - 4
     - 32,955
     - 8,826
     - 38,999
     - 2,000.2 x 1,538.5
     - +0.187

Placed cells by unit. The flat netlist keeps only the flops' hierarchical names, so the
combinational cells of every unit count under the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - flops at P = 8
     - flops at P = 4
   * - ``u_chien``
     - 1,418
     - 1,257
   * - ``u_solver``
     - 2,870
     - 2,870
   * - ``u_syndrome`` (each of 4)
     - 631
     - 631
   * - ``u_buffer`` (each of 4)
     - 378
     - 378
   * - ``u_release``
     - 720
     - 720
   * - ``u_correct``
     - 361
     - 361
   * - ``u_regs``
     - 449
     - 449
   * - combinational and repair cells
     - 31,458
     - 29,254

Cells by unit at the first synthesis (P = 8), from a separate synthesis run that kept the
hierarchy, on the RTL as it stood before the sizing builds above:

.. list-table::
   :header-rows: 1

   * - Unit
     - cells
     - estimate
   * - ``u_syndrome`` (4 channels, about 2,620 each)
     - 10,483
     - 7,600
   * - ``u_solver``
     - 8,472
     - 6,500
   * - ``u_chien``
     - 7,545
     - 11,000
   * - ``u_buffer`` (4 channels, about 450 each, and 33 in each SRAM wrapper), ``u_correct`` and ``u_release``
     - about 7,170
     - 3,500
   * - ``u_regs`` and the crossings
     - 2,348
     - 1,500
   * - top level
     - 250
     -

Both counts lie above 30,000. We did not build P = 5 to 7 or P above 8, because each of them
only adds Chien columns to the P = 4 design, so P = 4 is the value nearest the target. We set ``CHIEN_PAR`` = 4. A search then takes 4,156 cycles, so the
throughput limit becomes 4,178 cycles per sector and the latency limit 4,526 cycles. The
array is 2,365 placed cells smaller, about 6 % of the block, and its coefficient loop and
column trees get easier to route.

The solver and the registers are larger than their estimates (about 8,500 and 2,250 cells in
a hierarchical synthesis of the P = 8 RTL, against 6,500 and 1,500). With the Chien array
at its smallest the block still places at about 39,000 cells, 30 % over the estimate.
