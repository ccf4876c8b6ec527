Worst paths of release 2.1 by class
===================================

We timed release 2.1's routed layout (``build/spares/flow/eco``, built by ``make spares-views``
from release 2.0's netlist, build 35 of ``runs/spares-floorplan.rst``) with ``make
worst-paths`` as part of ``make spares-own-checks``, in the same way as release 2.0's
(``runs/paths-p8.rst``). The worst setup slack (+1.007 ns) and hold slack (+0.076 ns) equal
those of the sign-off's slack check on the same layout (``runs/signoff-spares.rst``). ``make
worst-paths-bad`` fails as it must. The pictures of the layout are
``doc/images/2.1/placement_units.png`` (with the spare groups and the clock gates marked),
``placement_density.png`` and ``routing_congestion.png`` (``make unit-image heat-maps`` with
``PATHS_DEF=build/spares/flow/eco/bch_decoder.def`` and, for the congestion map, release 2.1's
layer reserve in ``HEAT_MAP_FASTROUTE=flow/spares/fastroute.tcl``).

Against release 2.0, the reads out of the SRAMs gained 0.86 ns (+2.080 against +1.222 ns, and
release 1.0's +1.70 ns), because each read register now sits 71 um or less from its pin. The
worst setup path is a clock-gate enable (+1.007 ns), since every ``clk`` gate sits at the hub
and is clocked about 1.1 to 1.2 ns ahead of its registers. With the wake logic beside the hub,
the three worst enable paths from the channel pins span 837 to 891 um of wire, where the first
hand-off layout (build 27) had 1,931 to 2,540 um and +0.800 ns. A channel's ``tvalid`` now
reaches its syndrome unit's byte counter by way of the hub (+1.148 ns, 1,492 um), and register
to register paths keep +1.195 ns.

.. list-table:: Worst slack by class (ns)
   :header-rows: 1

   * - Class
     - func setup slow
     - func hold fast
     - shift hold fast
     - capture hold fast
   * - input to register
     - +1.148
     - +0.076
     - +0.076
     - +0.076
   * - register to register
     - +1.195
     - +0.086
     - +0.086
     - +0.086
   * - register to output
     - +2.521
     - +0.154
     - +0.154
     - +0.154
   * - into the SRAMs
     - +4.271
     - +0.195
     - not timed
     - not timed
   * - out of the SRAMs
     - +2.080
     - +1.658
     - +1.658
     - +1.658
   * - clock-gate enables
     - +1.007
     - +0.294
     - +0.294
     - +0.294
   * - crossings
     - +5.973
     - not timed
     - not timed
     - not timed
   * - reset recovery and removal
     - +4.293
     - +0.245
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
     - ``ch2_tvalid``
     - ``g_channel[2].u_syndrome.byte_count[11]/D``
     - +1.148
     - 12
     - 2.51
     - 1492
     - port budget 3.80, capture clock 0.23 early
   * - func setup slow
     - ``rel_tready``
     - ``u_release.rel_tdata[47]/D``
     - +1.151
     - 13
     - 2.08
     - 432
     - port budget 4.20, capture clock 0.26 early
   * - func setup slow
     - ``rel_tready``
     - ``u_release.rel_tdata[15]/D``
     - +1.160
     - 13
     - 2.07
     - 369
     - port budget 4.20, capture clock 0.27 early
   * - func hold fast
     - ``scan_in[7]``
     - ``u_regs.corrected[122]/SCD``
     - +0.076
     - 1
     - 0.08
     - 440
     - port minimum delay 0
   * - func hold fast
     - ``scan_in[2]``
     - ``g_channel[2].u_buffer.rd_data[62]/SCD``
     - +0.109
     - 2
     - 0.18
     - 1223
     - capture clock 0.11 late
   * - func hold fast
     - ``ch1_tdata[2]``
     - ``g_channel[1].u_syndrome.in_data[2]/D``
     - +0.111
     - 3
     - 0.16
     - 916
     - capture clock 0.09 late
   * - shift hold fast
     - ``scan_in[7]``
     - ``u_regs.corrected[122]/SCD``
     - +0.076
     - 1
     - 0.08
     - 440
     - port minimum delay 0
   * - shift hold fast
     - ``scan_in[2]``
     - ``g_channel[2].u_buffer.rd_data[62]/SCD``
     - +0.109
     - 2
     - 0.18
     - 1223
     - capture clock 0.11 late
   * - shift hold fast
     - ``ch1_tdata[2]``
     - ``g_channel[1].u_syndrome.in_data[2]/D``
     - +0.111
     - 3
     - 0.16
     - 916
     - capture clock 0.09 late
   * - capture hold fast
     - ``scan_in[7]``
     - ``u_regs.corrected[122]/SCD``
     - +0.076
     - 1
     - 0.08
     - 440
     - port minimum delay 0
   * - capture hold fast
     - ``scan_in[2]``
     - ``g_channel[2].u_buffer.rd_data[62]/SCD``
     - +0.109
     - 2
     - 0.18
     - 1223
     - capture clock 0.11 late
   * - capture hold fast
     - ``ch1_tdata[2]``
     - ``g_channel[1].u_syndrome.in_data[2]/D``
     - +0.111
     - 3
     - 0.16
     - 916
     - capture clock 0.09 late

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
     - ``u_release.read_pointer[2]``
     - ``u_release.rel_tdata[43]/D``
     - +1.195
     - 11
     - 6.38
     - 2119
     - logic depth, capture clock 0.24 early
   * - func setup slow
     - ``u_chien.coef[12][10]``
     - ``u_chien.column[4][14]/D``
     - +1.308
     - 9
     - 6.35
     - 670
     - logic depth, capture clock 0.22 early
   * - func setup slow
     - ``u_release.read_pointer[2]``
     - ``u_release.rel_tdata[57]/D``
     - +1.347
     - 11
     - 6.18
     - 1757
     - logic depth, capture clock 0.24 early
   * - func hold fast
     - ``u_release.g_entry[3].entry[53]``
     - ``u_release.skid_data[50]/SCD``
     - +0.086
     - 0
     - 0.14
     - 45
     - capture clock 0.14 late
   * - func hold fast
     - ``u_release.g_entry[4].entry[21]``
     - ``u_release.g_entry[2].entry[21]/SCD``
     - +0.086
     - 0
     - 0.14
     - 31
     - capture clock 0.15 late
   * - func hold fast
     - ``u_solver.g_context[1].previous[12][6]``
     - ``u_solver.g_context[0].previous[15][6]/SCD``
     - +0.087
     - 0
     - 0.13
     - 16
     - capture clock 0.15 late
   * - shift hold fast
     - ``u_release.g_entry[3].entry[53]``
     - ``u_release.skid_data[50]/SCD``
     - +0.086
     - 0
     - 0.14
     - 45
     - capture clock 0.14 late
   * - shift hold fast
     - ``u_release.g_entry[4].entry[21]``
     - ``u_release.g_entry[2].entry[21]/SCD``
     - +0.086
     - 0
     - 0.14
     - 31
     - capture clock 0.15 late
   * - shift hold fast
     - ``u_solver.g_context[1].previous[12][6]``
     - ``u_solver.g_context[0].previous[15][6]/SCD``
     - +0.087
     - 0
     - 0.13
     - 16
     - capture clock 0.15 late
   * - capture hold fast
     - ``u_release.g_entry[3].entry[53]``
     - ``u_release.skid_data[50]/SCD``
     - +0.086
     - 0
     - 0.14
     - 45
     - capture clock 0.14 late
   * - capture hold fast
     - ``u_release.g_entry[4].entry[21]``
     - ``u_release.g_entry[2].entry[21]/SCD``
     - +0.086
     - 0
     - 0.14
     - 31
     - capture clock 0.15 late
   * - capture hold fast
     - ``u_solver.g_context[1].previous[12][6]``
     - ``u_solver.g_context[0].previous[15][6]/SCD``
     - +0.087
     - 0
     - 0.13
     - 16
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
     - ``g_channel[3].u_buffer.rd_data[62]``
     - ``scan_out[6]``
     - +2.521
     - 3
     - 2.19
     - 2496
     - port budget 3.33
   * - func setup slow
     - ``g_channel[1].u_buffer.rd_data[20]``
     - ``scan_out[4]``
     - +2.536
     - 3
     - 2.25
     - 2361
     - port budget 3.33
   * - func setup slow
     - ``g_channel[1].u_syndrome.s_tready``
     - ``ch1_tready``
     - +2.560
     - 3
     - 1.66
     - 1139
     - port budget 3.80
   * - func hold fast
     - ``u_regs.hrdata[23]``
     - ``ahb_hrdata[23]``
     - +0.154
     - 1
     - 0.22
     - 296
     - short path
   * - func hold fast
     - ``u_regs.hrdata[1]``
     - ``ahb_hrdata[1]``
     - +0.160
     - 1
     - 0.23
     - 277
     - short path
   * - func hold fast
     - ``u_release.channel[0]``
     - ``sts_tdata[8]``
     - +0.162
     - 1
     - 0.23
     - 47
     - short path
   * - shift hold fast
     - ``u_regs.hrdata[23]``
     - ``ahb_hrdata[23]``
     - +0.154
     - 1
     - 0.22
     - 296
     - short path
   * - shift hold fast
     - ``u_regs.hrdata[1]``
     - ``ahb_hrdata[1]``
     - +0.160
     - 1
     - 0.23
     - 277
     - short path
   * - shift hold fast
     - ``u_release.channel[0]``
     - ``sts_tdata[8]``
     - +0.162
     - 1
     - 0.23
     - 47
     - short path
   * - capture hold fast
     - ``u_regs.hrdata[23]``
     - ``ahb_hrdata[23]``
     - +0.154
     - 1
     - 0.22
     - 296
     - short path
   * - capture hold fast
     - ``u_regs.hrdata[1]``
     - ``ahb_hrdata[1]``
     - +0.160
     - 1
     - 0.23
     - 277
     - short path
   * - capture hold fast
     - ``u_release.channel[0]``
     - ``sts_tdata[8]``
     - +0.162
     - 1
     - 0.23
     - 47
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
     - ``g_channel[2].u_buffer.memory_enable``
     - ``g_channel[2].u_buffer.u_sram.u_macro/A_MEN``
     - +4.271
     - 2
     - 1.96
     - 412
     - capture clock 1.48 early
   * - func setup slow
     - ``g_channel[0].u_buffer.memory_enable``
     - ``g_channel[0].u_buffer.u_sram.u_macro/A_MEN``
     - +4.418
     - 2
     - 1.90
     - 581
     - capture clock 1.43 early
   * - func setup slow
     - ``g_channel[3].u_buffer.memory_enable``
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_MEN``
     - +5.111
     - 3
     - 1.02
     - 1146
     - capture clock 1.53 early
   * - func hold fast
     - ``g_channel[0].u_buffer.memory_din[12]``
     - ``g_channel[0].u_buffer.u_sram.u_macro/A_DIN[12]``
     - +0.195
     - 0
     - 0.16
     - 80
     - SRAM hold time 0.37
   * - func hold fast
     - ``g_channel[0].u_buffer.memory_din[1]``
     - ``g_channel[0].u_buffer.u_sram.u_macro/A_DIN[1]``
     - +0.210
     - 0
     - 0.16
     - 78
     - SRAM hold time 0.36
   * - func hold fast
     - ``g_channel[1].u_buffer.memory_din[45]``
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DIN[45]``
     - +0.222
     - 0
     - 0.16
     - 102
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
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[57]``
     - ``g_channel[1].u_buffer.rd_data[57]/D``
     - +2.080
     - 0
     - 6.79
     - 54
     - SRAM clock to output 6.79
   * - func setup slow
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[46]``
     - ``g_channel[1].u_buffer.rd_data[46]/D``
     - +2.080
     - 0
     - 6.79
     - 53
     - SRAM clock to output 6.79
   * - func setup slow
     - ``g_channel[1].u_buffer.u_sram.u_macro/A_DOUT[63]``
     - ``g_channel[1].u_buffer.rd_data[63]/D``
     - +2.081
     - 0
     - 6.79
     - 50
     - SRAM clock to output 6.79
   * - func hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[33]``
     - ``g_channel[3].u_buffer.rd_data[33]/D``
     - +1.658
     - 0
     - 2.21
     - 49
     - capture clock 0.63 late
   * - func hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[37]``
     - ``g_channel[3].u_buffer.rd_data[37]/D``
     - +1.659
     - 0
     - 2.21
     - 49
     - capture clock 0.63 late
   * - func hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[34]``
     - ``g_channel[3].u_buffer.rd_data[34]/D``
     - +1.659
     - 0
     - 2.22
     - 54
     - capture clock 0.63 late
   * - shift hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[33]``
     - ``g_channel[3].u_buffer.rd_data[33]/D``
     - +1.658
     - 0
     - 2.21
     - 49
     - capture clock 0.63 late
   * - shift hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[37]``
     - ``g_channel[3].u_buffer.rd_data[37]/D``
     - +1.659
     - 0
     - 2.21
     - 49
     - capture clock 0.63 late
   * - shift hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[34]``
     - ``g_channel[3].u_buffer.rd_data[34]/D``
     - +1.659
     - 0
     - 2.22
     - 54
     - capture clock 0.63 late
   * - capture hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[33]``
     - ``g_channel[3].u_buffer.rd_data[33]/D``
     - +1.658
     - 0
     - 2.21
     - 49
     - capture clock 0.63 late
   * - capture hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[37]``
     - ``g_channel[3].u_buffer.rd_data[37]/D``
     - +1.659
     - 0
     - 2.21
     - 49
     - capture clock 0.63 late
   * - capture hold fast
     - ``g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[34]``
     - ``g_channel[3].u_buffer.rd_data[34]/D``
     - +1.659
     - 0
     - 2.22
     - 54
     - capture clock 0.63 late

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
     - ``ch1_tlast``
     - ``g_channel[1].u_syndrome.u_unit_gate.u_cell/GATE``
     - +1.007
     - 10
     - 1.83
     - 891
     - port budget 3.80, gate cluster clocked 1.24 ahead
   * - func setup slow
     - ``ch0_tvalid``
     - ``g_channel[0].u_syndrome.u_unit_gate.u_cell/GATE``
     - +1.057
     - 13
     - 1.90
     - 864
     - port budget 3.80, gate cluster clocked 1.13 ahead
   * - func setup slow
     - ``ch3_tlast``
     - ``g_channel[3].u_syndrome.u_unit_gate.u_cell/GATE``
     - +1.284
     - 10
     - 1.69
     - 837
     - port budget 3.80, gate cluster clocked 1.11 ahead
   * - func hold fast
     - ``u_regs.busy``
     - ``u_regs.u_unit_gate.u_cell/GATE``
     - +0.294
     - 1
     - 0.18
     - 44
     - short path
   * - func hold fast
     - ``ahb_hwrite``
     - ``u_regs.u_read_gate.u_cell/GATE``
     - +0.337
     - 3
     - 0.20
     - 475
     - port minimum delay 0
   * - func hold fast
     - ``u_release.active``
     - ``u_release.u_data_gate.u_cell/GATE``
     - +0.469
     - 1
     - 0.18
     - 81
     - short path
   * - shift hold fast
     - ``u_regs.busy``
     - ``u_regs.u_unit_gate.u_cell/GATE``
     - +0.294
     - 1
     - 0.18
     - 44
     - short path
   * - shift hold fast
     - ``ahb_hwrite``
     - ``u_regs.u_read_gate.u_cell/GATE``
     - +0.337
     - 3
     - 0.20
     - 475
     - port minimum delay 0
   * - shift hold fast
     - ``u_release.active``
     - ``u_release.u_data_gate.u_cell/GATE``
     - +0.469
     - 1
     - 0.18
     - 81
     - short path
   * - capture hold fast
     - ``u_regs.busy``
     - ``u_regs.u_unit_gate.u_cell/GATE``
     - +0.294
     - 1
     - 0.18
     - 44
     - short path
   * - capture hold fast
     - ``ahb_hwrite``
     - ``u_regs.u_read_gate.u_cell/GATE``
     - +0.337
     - 3
     - 0.20
     - 475
     - port minimum delay 0
   * - capture hold fast
     - ``u_release.active``
     - ``u_release.u_data_gate.u_cell/GATE``
     - +0.469
     - 1
     - 0.18
     - 81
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
     - +5.973
     - 6
     - 1.19
     - 447
     - port budget 7.50 of the 15.833 bound
   * - func setup slow
     - ``hresetn``
     - ``u_cdc_event.u_fabric_reset_sync.u_sync.q/RESET_B``
     - +5.974
     - 6
     - 1.19
     - 457
     - port budget 7.50 of the 15.833 bound
   * - func setup slow
     - ``u_cdc_event.hold_count[0]``
     - ``u_cdc_event.fab_evt_count[0]/D``
     - +7.171
     - 2
     - 0.84
     - 94
     - bound 8.333, data 0.84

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
     - ``u_correct.cor_wdata[31]/RESET_B``
     - +4.293
     - 16
     - 3.42
     - 1845
     - buffer chain over 1845 um
   * - func setup slow
     - ``u_core_reset.u_sync.q``
     - ``u_correct.cor_wdata[9]/RESET_B``
     - +4.294
     - 16
     - 3.42
     - 1867
     - buffer chain over 1867 um
   * - func setup slow
     - ``u_core_reset.u_sync.q``
     - ``u_correct.cor_wdata[5]/RESET_B``
     - +4.294
     - 16
     - 3.42
     - 1861
     - buffer chain over 1861 um
   * - func hold fast
     - ``u_cdc_config.u_core_reset_sync.u_sync.q``
     - ``u_cdc_config.request/RESET_B``
     - +0.245
     - 1
     - 0.23
     - 49
     - short path
   * - func hold fast
     - ``u_cdc_config.u_core_reset_sync.u_sync.q``
     - ``u_cdc_config.u_acknowledge_sync.meta/RESET_B``
     - +0.246
     - 1
     - 0.23
     - 79
     - short path
   * - func hold fast
     - ``u_cdc_config.u_core_reset_sync.u_sync.q``
     - ``u_cdc_config.u_acknowledge_sync.q/RESET_B``
     - +0.246
     - 1
     - 0.23
     - 62
     - short path
