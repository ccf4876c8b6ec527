Worst paths of release 2.1 by class
===================================

We timed release 2.1's routed layout (``build/spares/flow/eco``, built by ``make spares-views``
from release 2.0's netlist) with ``make worst-paths`` as part of ``make spares-own-checks``, in
the same way as release 2.0's (``runs/paths-p8.rst``). The worst setup slack (+0.800 ns) and
hold slack (+0.075 ns) equal those of the sign-off's slack check on the same layout
(``runs/signoff-spares.rst``). ``make worst-paths-bad`` fails as it must. The pictures of the
layout are ``doc/images/2.1/placement_units.png`` (with the spare groups and the clock gates
marked), ``placement_density.png`` and ``routing_congestion.png`` (``make unit-image
heat-maps`` with ``PATHS_DEF=build/spares/flow/eco/bch_decoder.def`` and, for the congestion
map, release 2.1's layer reserve in ``HEAT_MAP_FASTROUTE=flow/spares/fastroute.tcl``).

Against release 2.0, the reads out of the SRAMs gained 0.89 ns (+2.114 against +1.222 ns, and
release 1.0's +1.70 ns), because each read register now sits 73 um or less from its pin. The
worst setup path is now a clock-gate enable (+0.800 ns), since every ``clk`` gate sits at the
hub and is clocked about 1.2 ns ahead of its registers, and register to register paths keep
+0.993 ns.

.. list-table:: Worst slack by class (ns)
   :header-rows: 1

   * - Class
     - func setup slow
     - func hold fast
     - shift hold fast
     - capture hold fast
   * - input to register
     - +1.137
     - +0.093
     - +0.093
     - +0.093
   * - register to register
     - +0.993
     - +0.074
     - +0.074
     - +0.074
   * - register to output
     - +2.376
     - +0.148
     - +0.148
     - +0.148
   * - into the SRAMs
     - +4.100
     - +0.209
     - not timed
     - not timed
   * - out of the SRAMs
     - +2.114
     - +1.642
     - +1.642
     - +1.642
   * - clock-gate enables
     - +0.800
     - +0.306
     - +0.306
     - +0.306
   * - crossings
     - +5.833
     - not timed
     - not timed
     - not timed
   * - reset recovery and removal
     - +4.276
     - +0.130
     - not timed
     - not timed

.. list-table:: Input to register
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``rel_tready``
     - ``u_release.rel_tdata[25]/D``
     - +1.137
     - 12
     - 2.10
     - 411
     - port budget 4.20, capture clock 0.27 early
   * - func setup slow
     - ``ch3_tvalid``
     - ``g_channel[3].u_syndrome.byte_count[11]/D``
     - +1.149
     - 16
     - 2.55
     - 1785
     - port budget 3.80, capture clock 0.22 early
   * - func setup slow
     - ``rel_tready``
     - ``u_release.rel_tdata[6]/D``
     - +1.149
     - 10
     - 2.07
     - 341
     - port budget 4.20, capture clock 0.29 early
   * - func hold fast
     - ``scan_in[3]``
     - ``u_release.skid_data[47]/SCD``
     - +0.093
     - 1
     - 0.13
     - 1569
     - capture clock 0.11 late
   * - func hold fast
     - ``scan_in[0]``
     - ``g_channel[2].u_buffer.rd_data[0]/SCD``
     - +0.102
     - 2
     - 0.16
     - 481
     - capture clock 0.10 late
   * - func hold fast
     - ``ch0_tdata[1]``
     - ``g_channel[0].u_syndrome.in_data[1]/D``
     - +0.105
     - 3
     - 0.16
     - 847
     - capture clock 0.10 late
   * - shift hold fast
     - ``scan_in[3]``
     - ``u_release.skid_data[47]/SCD``
     - +0.093
     - 1
     - 0.13
     - 1569
     - capture clock 0.11 late
   * - shift hold fast
     - ``scan_in[0]``
     - ``g_channel[2].u_buffer.rd_data[0]/SCD``
     - +0.102
     - 2
     - 0.16
     - 481
     - capture clock 0.10 late
   * - shift hold fast
     - ``ch0_tdata[1]``
     - ``g_channel[0].u_syndrome.in_data[1]/D``
     - +0.105
     - 3
     - 0.16
     - 847
     - capture clock 0.10 late
   * - capture hold fast
     - ``scan_in[3]``
     - ``u_release.skid_data[47]/SCD``
     - +0.093
     - 1
     - 0.13
     - 1569
     - capture clock 0.11 late
   * - capture hold fast
     - ``scan_in[0]``
     - ``g_channel[2].u_buffer.rd_data[0]/SCD``
     - +0.102
     - 2
     - 0.16
     - 481
     - capture clock 0.10 late
   * - capture hold fast
     - ``ch0_tdata[1]``
     - ``g_channel[0].u_syndrome.in_data[1]/D``
     - +0.105
     - 3
     - 0.16
     - 847
     - capture clock 0.10 late

.. list-table:: Register to register
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``u_correct.write_pending``
     - ``u_release.rel_req[2]/D``
     - +0.993
     - 26
     - 6.61
     - 3195
     - logic depth, capture clock 0.23 early
   * - func setup slow
     - ``u_solver.state[0][0]``
     - ``u_solver.g_context[0].sigma[15][2]/D``
     - +1.059
     - 23
     - 6.43
     - 1589
     - logic depth
   * - func setup slow
     - ``u_correct.write_pending``
     - ``u_release.rel_req[3]/D``
     - +1.119
     - 24
     - 6.44
     - 2354
     - logic depth, capture clock 0.20 early
   * - func hold fast
     - ``u_chien.stage_half``
     - ``u_chien.list_degree[1][3]/SCD``
     - +0.074
     - 0
     - 0.15
     - 36
     - capture clock 0.18 late
   * - func hold fast
     - ``u_solver.g_context[0].window[8][3]``
     - ``u_solver.g_context[1].window[16][4]/SCD``
     - +0.079
     - 0
     - 0.13
     - 12
     - capture clock 0.15 late
   * - func hold fast
     - ``u_solver.g_context[1].previous[7][4]``
     - ``u_solver.g_context[1].window[2][13]/SCD``
     - +0.081
     - 0
     - 0.13
     - 3
     - capture clock 0.15 late
   * - shift hold fast
     - ``u_chien.stage_half``
     - ``u_chien.list_degree[1][3]/SCD``
     - +0.074
     - 0
     - 0.15
     - 36
     - capture clock 0.18 late
   * - shift hold fast
     - ``u_solver.g_context[0].window[8][3]``
     - ``u_solver.g_context[1].window[16][4]/SCD``
     - +0.079
     - 0
     - 0.13
     - 12
     - capture clock 0.15 late
   * - shift hold fast
     - ``u_solver.g_context[1].previous[7][4]``
     - ``u_solver.g_context[1].window[2][13]/SCD``
     - +0.081
     - 0
     - 0.13
     - 3
     - capture clock 0.15 late
   * - capture hold fast
     - ``u_chien.stage_half``
     - ``u_chien.list_degree[1][3]/SCD``
     - +0.074
     - 0
     - 0.15
     - 36
     - capture clock 0.18 late
   * - capture hold fast
     - ``u_solver.g_context[0].window[8][3]``
     - ``u_solver.g_context[1].window[16][4]/SCD``
     - +0.079
     - 0
     - 0.13
     - 12
     - capture clock 0.15 late
   * - capture hold fast
     - ``u_solver.g_context[1].previous[7][4]``
     - ``u_solver.g_context[1].window[2][13]/SCD``
     - +0.081
     - 0
     - 0.13
     - 3
     - capture clock 0.15 late

.. list-table:: Register to output
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``g_channel[3].u_buffer.rd_data[37]``
     - ``scan_out[5]``
     - +2.376
     - 2
     - 2.37
     - 2196
     - port budget 3.33
   * - func setup slow
     - ``g_channel[2].u_buffer.rd_data[61]``
     - ``scan_out[1]``
     - +2.388
     - 2
     - 2.29
     - 1253
     - port budget 3.33
   * - func setup slow
     - ``g_channel[1].u_buffer.rd_data[20]``
     - ``scan_out[4]``
     - +2.471
     - 2
     - 2.32
     - 2624
     - port budget 3.33
   * - func hold fast
     - ``u_release.count[2]``
     - ``sts_tdata[2]``
     - +0.148
     - 1
     - 0.23
     - 25
     - short path
   * - func hold fast
     - ``u_release.count[4]``
     - ``sts_tdata[4]``
     - +0.151
     - 1
     - 0.24
     - 33
     - short path
   * - func hold fast
     - ``u_release.count[3]``
     - ``sts_tdata[3]``
     - +0.153
     - 1
     - 0.24
     - 29
     - short path
   * - shift hold fast
     - ``u_release.count[2]``
     - ``sts_tdata[2]``
     - +0.148
     - 1
     - 0.23
     - 25
     - short path
   * - shift hold fast
     - ``u_release.count[4]``
     - ``sts_tdata[4]``
     - +0.151
     - 1
     - 0.24
     - 33
     - short path
   * - shift hold fast
     - ``u_release.count[3]``
     - ``sts_tdata[3]``
     - +0.153
     - 1
     - 0.24
     - 29
     - short path
   * - capture hold fast
     - ``u_release.count[2]``
     - ``sts_tdata[2]``
     - +0.148
     - 1
     - 0.23
     - 25
     - short path
   * - capture hold fast
     - ``u_release.count[4]``
     - ``sts_tdata[4]``
     - +0.151
     - 1
     - 0.24
     - 33
     - short path
   * - capture hold fast
     - ``u_release.count[3]``
     - ``sts_tdata[3]``
     - +0.153
     - 1
     - 0.24
     - 29
     - short path

.. list-table:: Into the SRAMs
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``g_channel[0].u_buffer.memory_enable``
     - ``g_channel[0].u_buffer.u_sram.u_macro/A_MEN``
     - +4.100
     - 2
     - 2.15
     - 818
     - capture clock 1.53 early
   * - func setup slow
     - ``g_channel[2].u_buffer.memory_enable``
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_MEN``
     - +4.411
     - 2
     - 1.79
     - 348
     - capture clock 1.51 early
   * - func setup slow
     - ``g_channel[3].u_buffer.memory_enable``
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_MEN``
     - +4.656
     - 2
     - 1.63
     - 447
     - capture clock 1.47 early
   * - func hold fast
     - ``g_channel[0].u_buffer.memory_din[9]``
     - ``g_channel[0].u_buffer.u_sram.u_macro/A_DIN[9]``
     - +0.209
     - 0
     - 0.16
     - 80
     - SRAM hold time 0.37
   * - func hold fast
     - ``g_channel[0].u_buffer.memory_din[2]``
     - ``g_channel[0].u_buffer.u_sram.u_macro/A_DIN[2]``
     - +0.209
     - 0
     - 0.16
     - 110
     - SRAM hold time 0.37
   * - func hold fast
     - ``g_channel[0].u_buffer.memory_din[7]``
     - ``g_channel[0].u_buffer.u_sram.u_macro/A_DIN[7]``
     - +0.214
     - 0
     - 0.16
     - 103
     - SRAM hold time 0.37

.. list-table:: Out of the SRAMs
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[16]``
     - ``g_channel[1].u_buffer.rd_data[16]/D``
     - +2.114
     - 0
     - 6.80
     - 61
     - SRAM clock to output 6.80
   * - func setup slow
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[59]``
     - ``g_channel[1].u_buffer.rd_data[59]/D``
     - +2.115
     - 0
     - 6.79
     - 57
     - SRAM clock to output 6.79
   * - func setup slow
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[50]``
     - ``g_channel[1].u_buffer.rd_data[50]/D``
     - +2.115
     - 0
     - 6.80
     - 53
     - SRAM clock to output 6.80
   * - func hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[48]``
     - ``g_channel[2].u_buffer.rd_data[48]/D``
     - +1.642
     - 0
     - 2.21
     - 48
     - capture clock 0.64 late
   * - func hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[53]``
     - ``g_channel[2].u_buffer.rd_data[53]/D``
     - +1.643
     - 0
     - 2.21
     - 46
     - capture clock 0.64 late
   * - func hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[57]``
     - ``g_channel[2].u_buffer.rd_data[57]/D``
     - +1.643
     - 0
     - 2.21
     - 46
     - capture clock 0.64 late
   * - shift hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[48]``
     - ``g_channel[2].u_buffer.rd_data[48]/D``
     - +1.642
     - 0
     - 2.21
     - 48
     - capture clock 0.64 late
   * - shift hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[53]``
     - ``g_channel[2].u_buffer.rd_data[53]/D``
     - +1.643
     - 0
     - 2.21
     - 46
     - capture clock 0.64 late
   * - shift hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[57]``
     - ``g_channel[2].u_buffer.rd_data[57]/D``
     - +1.643
     - 0
     - 2.21
     - 46
     - capture clock 0.64 late
   * - capture hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[48]``
     - ``g_channel[2].u_buffer.rd_data[48]/D``
     - +1.642
     - 0
     - 2.21
     - 48
     - capture clock 0.64 late
   * - capture hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[53]``
     - ``g_channel[2].u_buffer.rd_data[53]/D``
     - +1.643
     - 0
     - 2.21
     - 46
     - capture clock 0.64 late
   * - capture hold fast
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_DOUT[57]``
     - ``g_channel[2].u_buffer.rd_data[57]/D``
     - +1.643
     - 0
     - 2.21
     - 46
     - capture clock 0.64 late

.. list-table:: Clock-gate enables
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``ch2_tvalid``
     - ``g_channel[2].u_syndrome.u_unit_gate.u_cell/GATE``
     - +0.800
     - 15
     - 2.16
     - 2343
     - port budget 3.80, gate cluster clocked 1.07 ahead
   * - func setup slow
     - ``ch1_tvalid``
     - ``g_channel[1].u_syndrome.u_unit_gate.u_cell/GATE``
     - +0.874
     - 13
     - 1.99
     - 1931
     - port budget 3.80, gate cluster clocked 1.18 ahead
   * - func setup slow
     - ``ch3_tvalid``
     - ``g_channel[3].u_syndrome.u_unit_gate.u_cell/GATE``
     - +0.959
     - 11
     - 1.82
     - 2540
     - port budget 3.80, gate cluster clocked 1.29 ahead
   * - func hold fast
     - ``u_regs.busy``
     - ``u_regs.u_unit_gate.u_cell/GATE``
     - +0.306
     - 1
     - 0.18
     - 66
     - short path
   * - func hold fast
     - ``ahb_hwrite``
     - ``u_regs.u_read_gate.u_cell/GATE``
     - +0.361
     - 3
     - 0.20
     - 501
     - port minimum delay 0
   * - func hold fast
     - ``u_release.active``
     - ``u_release.u_data_gate.u_cell/GATE``
     - +0.477
     - 0
     - 0.15
     - 59
     - short path
   * - shift hold fast
     - ``u_regs.busy``
     - ``u_regs.u_unit_gate.u_cell/GATE``
     - +0.306
     - 1
     - 0.18
     - 66
     - short path
   * - shift hold fast
     - ``ahb_hwrite``
     - ``u_regs.u_read_gate.u_cell/GATE``
     - +0.361
     - 3
     - 0.20
     - 501
     - port minimum delay 0
   * - shift hold fast
     - ``u_release.active``
     - ``u_release.u_data_gate.u_cell/GATE``
     - +0.477
     - 0
     - 0.15
     - 59
     - short path
   * - capture hold fast
     - ``u_regs.busy``
     - ``u_regs.u_unit_gate.u_cell/GATE``
     - +0.306
     - 1
     - 0.18
     - 66
     - short path
   * - capture hold fast
     - ``ahb_hwrite``
     - ``u_regs.u_read_gate.u_cell/GATE``
     - +0.361
     - 3
     - 0.20
     - 501
     - port minimum delay 0
   * - capture hold fast
     - ``u_release.active``
     - ``u_release.u_data_gate.u_cell/GATE``
     - +0.477
     - 0
     - 0.15
     - 59
     - short path

.. list-table:: Crossings
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``hresetn``
     - ``u_cdc_event.u_fabric_reset_sync.u_sync.meta/RESET_B``
     - +5.833
     - 5
     - 1.24
     - 506
     - port budget 7.50 of the 15.833 bound
   * - func setup slow
     - ``hresetn``
     - ``u_cdc_event.u_fabric_reset_sync.u_sync.q/RESET_B``
     - +5.835
     - 5
     - 1.24
     - 521
     - port budget 7.50 of the 15.833 bound
   * - func setup slow
     - ``u_cdc_event.hold_count[0]``
     - ``u_cdc_event.fab_evt_count[0]/D``
     - +7.215
     - 2
     - 0.77
     - 101
     - bound 8.333, data 0.77

.. list-table:: Reset recovery and removal
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Cells
     - Data (ns)
     - Span (um)
     - Limit
   * - func setup slow
     - ``u_core_reset.u_sync.q``
     - ``u_chien.coef[16][3]/RESET_B``
     - +4.276
     - 16
     - 3.34
     - 1938
     - buffer chain over 1938 um, capture clock 0.25 early
   * - func setup slow
     - ``u_core_reset.u_sync.q``
     - ``u_chien.column[3][8]/RESET_B``
     - +4.293
     - 16
     - 3.35
     - 2090
     - buffer chain over 2090 um, capture clock 0.23 early
   * - func setup slow
     - ``u_core_reset.u_sync.q``
     - ``u_chien.column[3][6]/RESET_B``
     - +4.293
     - 16
     - 3.35
     - 2082
     - buffer chain over 2082 um, capture clock 0.23 early
   * - func hold fast
     - ``hresetn``
     - ``u_regs.hrdata[7]/RESET_B``
     - +0.130
     - 2
     - 0.13
     - 237
     - port minimum delay 0
   * - func hold fast
     - ``hresetn``
     - ``u_regs.hresp/RESET_B``
     - +0.157
     - 2
     - 0.13
     - 226
     - port minimum delay 0
   * - func hold fast
     - ``hresetn``
     - ``u_regs.phase_index[9]/RESET_B``
     - +0.161
     - 2
     - 0.14
     - 231
     - port minimum delay 0
