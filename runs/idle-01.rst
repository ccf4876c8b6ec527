Idle power
==========

The specification limits standard-cell power with every channel idle to 15 % of the busy
figure of the sustained workload, the clock tree included. ``make idle-power`` runs the
workload on the routed netlist in Verilator, takes the activity of the busy window
(195,828 to 749,972 ns) and of the idle window at its end (993,434 to 1,014,434 ns), and reports
power at the typical corner with the extracted parasitics.

On the first routed layout at P = 4 (``route-02``) the check failed at 48.8 %. In the idle
window 1,054 of 8,826 flops were still clocked, the control flops of every unit, and to reach
them the free clock tree ran across the whole die.

.. code-block:: text

   idle_power: busy standard cells   21.146 mW (clock 6.557, sequential 11.763, combinational 2.826)
   idle_power: idle standard cells   10.311 mW (clock 4.999, sequential 5.307, combinational 0.006)
   idle_power: 1054 of 8826 flops are clocked in the idle window: u_solver 220, u_chien 130, ...

The first fix was in the RTL. Every unit now puts its control flops behind one unit clock gate,
enabled by the unit's busy flop or by a wake term from its inputs, and only the crossings, the
reset synchronizers and the AHB-Lite port flops stay on the free clocks (62 flops). The
testbench passed unchanged, and each gated unit ran beside the ungated RTL without an output
difference. Idle power fell to 22.4 %. The idle clock was still 3.8 mW, because the tree
builder had moved the gates to places of its own and padded the ungated branches up to the
latency of the gated ones, 358 tree cells in all.

The second fix was in the layout. ``flow/clock_gates.tcl`` places every gate, the SRAM gates
too, in a loose cluster beside its clock port and holds it there, so only the short root net
and its 88 tree cells are ungated. The first cluster, 12 um apart, left 188 tracks of global
route overflow around it; at 60 by 30 um the route is clean. The tree builder still clocks the
SRAMs about 1.2 ns ahead of the registers (1.07 to 1.18 ns against a mean of 2.34 ns at the
slow corner), which their read path needs.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flops on the free clocks
     - Ungated tree cells (clk)
     - Busy (mW)
     - Idle (mW)
     - Idle clock (mW)
     - Ratio
   * - ``route-02``, before the unit gates
     - 1,054
     - 520
     - 21.15
     - 10.31
     - 5.00
     - 48.8 %
   * - unit gates, gates placed by the tree builder
     - 62
     - 358
     - 17.92
     - 4.02
     - 3.79
     - 22.4 %
   * - unit gates, gates clustered by the clock port
     - 62
     - 88
     - 16.24
     - 1.66
     - 1.43
     - 10.2 %

The idle figure is now mostly the root net and the gates' own clock pins. The SRAMs' own power
(0.046 mW busy) comes from their Liberty and is left out of the ratio. The figures rest on a
gate-level run without cell delays, so glitch power is not counted.
