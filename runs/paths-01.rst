Worst paths by class on the routed layout
=========================================

We timed the routed layout of ``ad38cb0`` (``build/flow/final``, which ``make final`` reported
current for that commit) with ``make worst-paths``. It extracts the DEF once with the kit's
pattern rules, scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one,
and times each mode in an openroad session of its own, with the mode's SDC, propagated clocks
and recovery, removal and gating checks. The worst path to each endpoint in each path group
goes into exactly one class, and the worst three of each class are reported in full (``build/paths/final``). The run took
2 min 41 s on 2 threads, of which each of the four timing sessions took 35 to 45 s.

The figures agree with a sign-off run on the same layout (``signoff run --only slack``, 4 min
17 s). The extracted SPEF files are the same byte for byte apart from their date, and the worst
setup slack is +1.212 ns and the worst hold slack +0.072 ns in both. Each listed path has the
sign-off's slack at its endpoint, except the crossing into ``u_cdc_config.enable_out[1]``, whose
endpoint is worse (+6.629 ns) through a path inside ``clk`` that belongs to the
register-to-register class.

Names below drop the synthesis suffix of the register (``$_DFFE_PN0P_`` and so on). Span is the
Manhattan distance from pin to pin along the data path. The net delays of the report are the RC
delays of the wires alone, at most 0.07 ns on any listed path, because the capacitance of a long
wire shows up in the delay of the cell that drives it. The span and the cell count therefore
show distance better than the net delays do.

.. list-table:: Worst slack by class (ns)
   :header-rows: 1

   * - Class
     - func setup slow
     - func hold fast
     - shift hold fast
     - capture hold fast
   * - input to register
     - +1.308
     - +0.076
     - +0.076
     - +0.076
   * - register to register
     - +1.416
     - +0.072
     - +0.072
     - +0.072
   * - register to output
     - +2.331
     - +0.117
     - +0.117
     - +0.117
   * - into the SRAMs
     - +4.769
     - +0.190
     - not timed
     - not timed
   * - out of the SRAMs
     - +1.701
     - +1.659
     - +1.659
     - +1.659
   * - clock-gate enables
     - +1.212
     - +0.238
     - +0.238
     - +0.238
   * - crossings
     - +5.767
     - not timed
     - not timed
     - not timed
   * - reset recovery and removal
     - +4.491
     - +0.196
     - not timed
     - not timed

Shift and capture at the fast corner give the same paths as functional mode, within 1 ps, in
every class they time. They time no SRAM input, because ``test_mode`` holds ``A_MEN`` low and
the SRAM's input checks apply only while it is high, and no reset path, because both resets
are held at 1 by case analysis. Hold is not checked across the two clocks in any mode.

Setup
-----

The worst class is the clock-gate enables, +1.212 ns. The wake term of each syndrome unit's
gate comes from its channel port on the north edge, which has already spent its 3.8 ns budget,
and crosses 1.5 to 1.8 mm in 8 cells to the gate cluster by the ``clk`` port on the west edge.
The gate is also clocked early: its clock pin sees 1.41 ns against 2.39 ns at the register that
the port budget counts from, so the enable loses another 1.0 to 1.4 ns.

``rel_tready`` is next, +1.308 ns. It fans out through 10 cells to the 64-bit skid and output
registers of the release unit, about 2 ns after its 4.2 ns budget. The worst register-to-register
path lies inside the solver (``u_solver.state[1][2]`` to the ``sigma`` registers): 23 cells, 6.1
ns of data over 1.3 mm, so logic depth limits it. Reads from the SRAMs take 6.78 ns from clock
to output at the slow corner and are met only because the SRAM clock pins are 1.2 ns early
(1.20 ns against 2.23 ns at the capturing register). The status outputs keep +2.331 ns, although
their paths run 0.8 to 0.9 mm to the south pins.

The crossings keep at least +5.767 ns. The worst is ``hresetn`` into the event crossing's reset
synchronizer, where 7.5 ns of the 15.833 ns bound lie outside. Reset recovery keeps +4.491 ns
through a buffer tree of 15 cells and 2 mm from ``u_core_reset`` to the far side of the solver.

Hold
----

The worst hold paths (+0.072 ns) are scan paths from one flop's output to the next flop's
``SCD`` pin, 17 to 54 um long, where the capturing clock arrives 0.12 to 0.14 ns later. The
``SCD`` check is timed in functional mode too, so the scan inputs also appear there. The SRAM
inputs keep +0.190 ns against a hold time of 0.34 to 0.36 ns, and removal keeps +0.196 ns at the
fabric registers that ``hresetn`` clears directly, with its minimum input delay of 0.

Paths by class
--------------

.. list-table:: Input to register
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``rel_tready``
     - ``u_release.skid_data[28]/D``
     - +1.308
     - 10
     - 452
     - port budget 4.20, capture clock 0.26 early
   * - setup
     - ``rel_tready``
     - ``u_release.skid_data[47]/D``
     - +1.319
     - 10
     - 455
     - port budget 4.20, capture clock 0.26 early
   * - setup
     - ``rel_tready``
     - ``u_release.skid_data[48]/D``
     - +1.331
     - 10
     - 453
     - port budget 4.20, capture clock 0.26 early
   * - hold
     - ``scan_in[2]``
     - ``u_release.g_entry[3].entry[10]/SCD``
     - +0.076
     - 1
     - 1130
     - capture clock 0.09 late
   * - hold
     - ``scan_in[1]``
     - ``g_channel[2].u_buffer.rd_data[36]/SCD``
     - +0.089
     - 1
     - 876
     - capture clock 0.09 late
   * - hold
     - ``sts_tready``
     - ``u_release.sts_tvalid/D``
     - +0.105
     - 3
     - 158
     - capture clock 0.09 late

.. list-table:: Register to register
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``u_solver.state[1][2]``
     - ``u_solver.g_context[0].sigma[17][2]/D``
     - +1.416
     - 23
     - 1296
     - logic depth, capture clock 0.20 early
   * - setup
     - ``u_solver.state[1][2]``
     - ``u_solver.g_context[0].sigma[17][5]/D``
     - +1.516
     - 23
     - 1235
     - logic depth
   * - setup
     - ``u_solver.state[1][2]``
     - ``u_solver.g_context[1].sigma[17][2]/D``
     - +1.521
     - 23
     - 1259
     - logic depth, capture clock 0.22 early
   * - hold
     - ``g_channel[1].u_syndrome.result_head[39]``
     - ``u_solver.g_context[0].rows[3][47]/SCD``
     - +0.072
     - 0
     - 22
     - capture clock 0.14 late
   * - hold
     - ``u_release.g_entry[4].entry[57]``
     - ``u_correct.slot_mask[0][10]/SCD``
     - +0.078
     - 0
     - 54
     - capture clock 0.12 late
   * - hold
     - ``u_chien.stage_coef[7][11]``
     - ``u_chien.coef[1][0]/SCD``
     - +0.082
     - 0
     - 17
     - capture clock 0.13 late

.. list-table:: Register to output
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``u_release.count[0]``
     - ``sts_tdata[0]``
     - +2.331
     - 1
     - 876
     - port budget 4.20
   * - setup
     - ``u_release.count[2]``
     - ``sts_tdata[2]``
     - +2.502
     - 1
     - 854
     - port budget 4.20
   * - setup
     - ``u_release.framing``
     - ``sts_tdata[6]``
     - +2.506
     - 1
     - 790
     - port budget 4.20
   * - hold
     - ``u_regs.hrdata[23]``
     - ``ahb_hrdata[23]``
     - +0.117
     - 1
     - 65
     - short path
   * - hold
     - ``u_regs.hrdata[25]``
     - ``ahb_hrdata[25]``
     - +0.118
     - 1
     - 45
     - short path
   * - hold
     - ``u_regs.hrdata[27]``
     - ``ahb_hrdata[27]``
     - +0.120
     - 1
     - 78
     - short path

.. list-table:: Into the SRAMs
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``g_channel[3].u_buffer.memory_enable``
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_MEN``
     - +4.769
     - 2
     - 899
     - capture clock 1.39 early
   * - setup
     - ``g_channel[1].u_buffer.memory_enable``
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_MEN``
     - +4.935
     - 3
     - 1119
     - capture clock 1.39 early
   * - setup
     - ``g_channel[2].u_buffer.memory_enable``
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_MEN``
     - +5.007
     - 1
     - 487
     - capture clock 1.47 early
   * - hold
     - ``g_channel[3].u_buffer.memory_din[5]``
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DIN[5]``
     - +0.190
     - 0
     - 118
     - SRAM hold time 0.36
   * - hold
     - ``g_channel[3].u_buffer.memory_din[0]``
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DIN[0]``
     - +0.194
     - 0
     - 97
     - SRAM hold time 0.34
   * - hold
     - ``g_channel[3].u_buffer.memory_din[2]``
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DIN[2]``
     - +0.196
     - 0
     - 84
     - SRAM hold time 0.34

.. list-table:: Out of the SRAMs
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[37]``
     - ``g_channel[1].u_buffer.rd_data[37]/D``
     - +1.701
     - 1
     - 281
     - SRAM clock to output 6.78
   * - setup
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[63]``
     - ``g_channel[1].u_buffer.rd_data[63]/D``
     - +1.741
     - 1
     - 262
     - SRAM clock to output 6.79
   * - setup
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[61]``
     - ``g_channel[1].u_buffer.rd_data[61]/D``
     - +1.748
     - 1
     - 195
     - SRAM clock to output 6.79
   * - hold
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[2]``
     - ``g_channel[2].u_buffer.rd_data[2]/D``
     - +1.659
     - 0
     - 65
     - capture clock 0.62 late
   * - hold
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[5]``
     - ``g_channel[2].u_buffer.rd_data[5]/D``
     - +1.660
     - 0
     - 59
     - capture clock 0.62 late
   * - hold
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[0]``
     - ``g_channel[2].u_buffer.rd_data[0]/D``
     - +1.661
     - 0
     - 85
     - capture clock 0.62 late

.. list-table:: Clock-gate enables
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``ch0_tvalid``
     - ``g_channel[0].u_syndrome.u_unit_gate.u_cell/GATE``
     - +1.212
     - 8
     - 1457
     - port budget 3.80, gate cluster clocked 0.98 ahead
   * - setup
     - ``ch3_tlast``
     - ``g_channel[3].u_syndrome.u_unit_gate.u_cell/GATE``
     - +1.218
     - 8
     - 1849
     - port budget 3.80, gate cluster clocked 1.14 ahead
   * - setup
     - ``ch1_tlast``
     - ``g_channel[1].u_syndrome.u_unit_gate.u_cell/GATE``
     - +1.232
     - 8
     - 1844
     - port budget 3.80, gate cluster clocked 1.36 ahead
   * - hold
     - ``g_channel[2].u_syndrome.result_clock_on``
     - ``g_channel[2].u_syndrome.u_head_gate.u_cell/GATE``
     - +0.238
     - 0
     - 44
     - short path
   * - hold
     - ``ahb_hwrite``
     - ``u_regs.u_read_gate.u_cell/GATE``
     - +0.381
     - 3
     - 334
     - port minimum delay 0
   * - hold
     - ``u_regs.busy``
     - ``u_regs.u_unit_gate.u_cell/GATE``
     - +0.393
     - 1
     - 192
     - short path

.. list-table:: Crossings
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``hresetn``
     - ``u_cdc_event.u_fabric_reset_sync.u_sync.q/RESET_B``
     - +5.767
     - 4
     - 359
     - port budget 7.50 of the 15.833 bound
   * - setup
     - ``hresetn``
     - ``u_cdc_event.u_fabric_reset_sync.u_sync.meta/RESET_B``
     - +5.767
     - 4
     - 318
     - port budget 7.50 of the 15.833 bound
   * - setup
     - ``u_cdc_config.hold[1]``
     - ``u_cdc_config.enable_out[1]/D``
     - +7.100
     - 2
     - 56
     - bound 8.333, data 0.90

.. list-table:: Reset recovery and removal
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Span (um)
     - Limit
   * - setup
     - ``u_core_reset.u_sync.q``
     - ``u_solver.g_context[1].sigma[13][10]/RESET_B``
     - +4.491
     - 15
     - 2017
     - buffer chain over 2017 um
   * - setup
     - ``u_core_reset.u_sync.q``
     - ``u_solver.g_context[1].sigma[14][4]/RESET_B``
     - +4.497
     - 15
     - 2034
     - buffer chain over 2034 um
   * - setup
     - ``u_core_reset.u_sync.q``
     - ``u_solver.g_context[0].sigma[10][10]/RESET_B``
     - +4.518
     - 15
     - 1968
     - buffer chain over 1968 um
   * - hold
     - ``hresetn``
     - ``u_regs.phase_index[9]/RESET_B``
     - +0.196
     - 2
     - 78
     - port minimum delay 0
   * - hold
     - ``hresetn``
     - ``u_regs.phase_index[6]/RESET_B``
     - +0.197
     - 2
     - 91
     - port minimum delay 0
   * - hold
     - ``hresetn``
     - ``u_regs.phase_index[7]/RESET_B``
     - +0.197
     - 2
     - 96
     - port minimum delay 0

Bad input
---------

``make worst-paths-bad`` times functional setup again with ``sg13g2_lgcp_1`` named as the
clock-gate cell, which the layout does not hold. The gating endpoints then fall into other
classes, the clock-gate class is empty, and the formatter fails (40 s)::

    worst_paths: func setup slow: no path of class 'clock-gate enables'
    WORST PATHS FAIL: 1 problem

A report with a line that the formatter cannot read fails in the same way
(``unparsed line: garbled line here``), and a layout folder without a DEF stops the run before
the extraction (``worst-paths: no layout build/flow/eco/bch_decoder.def``).

Pictures
--------

``make unit-image`` and ``make heat-maps`` drew ``doc/images/placement_units.png``,
``placement_density.png`` and ``routing_congestion.png`` from the same DEF (14 s and 17 s).
The unit picture colours 40,079 instances by unit. Registers, clock gates and macros carry
their path in their names, and logic takes the unit of the register that it feeds, or else of
the register that feeds it. Of the 2,796 cells left grey, all but seven are clock tree cells. The
congestion map is a fresh global route of the DEF's nets with the flow's layer reserve, which
ended without overflow at 49.6 % of Metal2, 39.1 % of Metal3, 16.8 % of Metal4 and 8.1 % of
Metal5.

Not run
-------

The typical corner, setup in shift and capture (the sign-off gives +7.100 ns there, at 40 ns),
setup at the fast corner and hold at the slow one were not run.
