Worst paths of release 2.0 by class
===================================

We timed release 2.0's routed layout (``build/p8/flow/eco``, built by ``make p8-views`` from
the RTL frozen at ``e627a8c``) with ``make worst-paths`` as part of ``make p8-own-checks``. It
extracts the DEF with the kit's pattern rules, scales the capacitance by 1.12 for the slow
corner and 0.88 for the fast one, as the sign-off does, and times each mode in a session of its
own. The worst setup slack (+1.078 ns) and hold slack (+0.080 ns) equal those of the sign-off's
slack check on the same layout (``runs/signoff-p8.rst``). ``make worst-paths-bad`` fails as it
must. The pictures of the layout are ``doc/images/2.0/placement_units.png``,
``placement_density.png`` and ``routing_congestion.png`` (``make unit-image heat-maps`` with
``PATHS_LAYOUT=build/p8/flow/eco``).

.. list-table:: Worst slack by class (ns)
   :header-rows: 1

   * - Class
     - func setup slow
     - func hold fast
     - shift hold fast
     - capture hold fast
   * - input to register
     - +1.249
     - +0.093
     - +0.093
     - +0.093
   * - register to register
     - +1.078
     - +0.080
     - +0.080
     - +0.080
   * - register to output
     - +2.271
     - +0.140
     - +0.140
     - +0.140
   * - into the SRAMs
     - +3.734
     - +0.213
     - not timed
     - not timed
   * - out of the SRAMs
     - +1.222
     - +1.681
     - +1.681
     - +1.681
   * - clock-gate enables
     - +1.296
     - +0.244
     - +0.244
     - +0.244
   * - crossings
     - +5.856
     - not timed
     - not timed
     - not timed
   * - reset recovery and removal
     - +4.662
     - +0.130
     - not timed
     - not timed

Against release 1.0 (``runs/paths-01.rst``) three things changed.

- The worst setup path is now inside the Chien array: a coefficient bit through a column tree
  into a column register, 6.40 ns of data in 6 cells over 728 um, +1.078 ns. The plan put this
  path at about 2.9 ns (DR-24). The gates are as planned, but the array spreads over
  829 x 638 um at 30 % so that its hub routes, and the tree's wires cross most of it. The
  step multiply of the coefficient loop does not appear among the worst paths.
- The clock-gate enables from the channel ports were the worst paths of release 1.0
  (+1.212 ns, 1.5 to 1.8 mm to the gate cluster at the west edge). With the gates beside their
  syndrome units they run 0.6 to 1.1 mm for channels 0 and 1 and +1.296 ns is the worst.
  Channel 2's unit sits at the west edge, so its wake term still crosses 2.4 mm (+1.369 ns).
  The report's label "gate cluster clocked ahead" names the gate's own early clock.
- Reads from the SRAMs lost 0.48 ns (+1.222 ns), because some read registers of buffer 0 now
  sit up to 1 mm from the macro's pins, where release 1.0 kept them within 0.3 mm. We did not
  look further into why the placer moved them.

The worst three paths of each class, at the sign-off corners:

.. code-block:: text

   == func setup slow
   input to register               391 endpoints, worst +1.249 ns
        +1.2492  rel_tready -> u_release.skid_data[48]/D  [cells 14, data 2.00, nets 0.02, 394 um: port budget 4.20, capture clock 0.31 early]
        +1.2539  rel_tready -> u_release.skid_data[35]/D  [cells 12, data 1.97, nets 0.01, 296 um: port budget 4.20, capture clock 0.31 early]
        +1.2684  rel_tready -> u_release.skid_data[1]/D  [cells 14, data 1.98, nets 0.02, 403 um: port budget 4.20, capture clock 0.31 early]
   register to register          17360 endpoints, worst +1.078 ns
        +1.0780  u_chien.coef[1][14] -> u_chien.column[4][4]/D  [cells 6, data 6.40, nets 0.06, 728 um: logic depth, capture clock 0.24 early]
        +1.3525  u_chien.coef[13][14] -> u_chien.column[7][1]/D  [cells 9, data 6.19, nets 0.04, 729 um: logic depth, capture clock 0.25 early]
        +1.4995  u_chien.coef[1][13] -> u_chien.column[3][2]/D  [cells 8, data 6.00, nets 0.03, 512 um: logic depth, capture clock 0.27 early]
   register to output              125 endpoints, worst +2.271 ns
        +2.2709  u_release.channel[0] -> sts_tdata[8]  [cells 2, data 1.59, nets 0.07, 1091 um: port budget 4.20]
        +2.2828  u_release.channel[0] -> rel_tid[0]  [cells 2, data 1.58, nets 0.07, 1068 um: port budget 4.20]
        +2.3453  u_release.uncorrectable -> sts_tdata[5]  [cells 2, data 1.50, nets 0.03, 982 um: port budget 4.20]
   into the SRAMs                  304 endpoints, worst +3.734 ns
        +3.7336  g_channel[1].u_buffer.memory_enable -> g_channel[1].u_buffer.u_sram.u_macro/A_MEN  [cells 2, data 2.49, nets 0.09, 1551 um: capture clock 1.51 early]
        +4.5235  g_channel[3].u_buffer.memory_enable -> g_channel[3].u_buffer.u_sram.u_macro/A_MEN  [cells 2, data 1.80, nets 0.06, 1309 um: capture clock 1.42 early]
        +4.8569  g_channel[3].u_buffer.memory_addr[4] -> g_channel[3].u_buffer.u_sram.u_macro/A_ADDR[4]  [cells 3, data 2.54, nets 0.06, 1460 um: buffer chain over 1460 um, capture clock 1.43 early]
   out of the SRAMs                256 endpoints, worst +1.222 ns
        +1.2222  g_channel[0].u_buffer.u_sram.u_macro/A_DOUT[43] -> g_channel[0].u_buffer.rd_data[43]/D  [cells 1, data 7.43, nets 0.06, 1015 um: SRAM clock to output 6.83]
        +1.2565  g_channel[0].u_buffer.u_sram.u_macro/A_DOUT[57] -> g_channel[0].u_buffer.rd_data[57]/D  [cells 1, data 7.34, nets 0.02, 643 um: SRAM clock to output 6.83]
        +1.3617  g_channel[0].u_buffer.u_sram.u_macro/A_DOUT[45] -> g_channel[0].u_buffer.rd_data[45]/D  [cells 1, data 7.31, nets 0.05, 1017 um: SRAM clock to output 6.80]
   clock-gate enables               98 endpoints, worst +1.296 ns
        +1.2955  ch1_tlast -> g_channel[1].u_syndrome.u_unit_gate.u_cell/GATE  [cells 9, data 1.93, nets 0.02, 621 um: port budget 3.80, gate cluster clocked 0.84 ahead]
        +1.3689  ch2_tvalid -> g_channel[2].u_syndrome.u_unit_gate.u_cell/GATE  [cells 12, data 1.77, nets 0.10, 2412 um: port budget 3.80, gate cluster clocked 0.95 ahead]
        +1.5187  ch0_tvalid -> g_channel[0].u_syndrome.u_unit_gate.u_cell/GATE  [cells 9, data 1.71, nets 0.06, 1115 um: port budget 3.80, gate cluster clocked 0.83 ahead]
   crossings                        23 endpoints, worst +5.856 ns
        +5.8562  hresetn -> u_cdc_event.u_fabric_reset_sync.u_sync.meta/RESET_B  [cells 6, data 1.28, nets 0.01, 423 um: port budget 7.50 of the 15.833 bound]
        +5.8562  hresetn -> u_cdc_event.u_fabric_reset_sync.u_sync.q/RESET_B  [cells 6, data 1.28, nets 0.01, 424 um: port budget 7.50 of the 15.833 bound]
        +7.1822  u_cdc_event.hold_count[1] -> u_cdc_event.fab_evt_count[1]/D  [cells 1, data 0.82, nets 0.01, 48 um: bound 8.333, data 0.82]
   reset recovery and removal     8982 endpoints, worst +4.662 ns
        +4.6620  u_core_reset.u_sync.q -> u_correct.slot_mask[0][6]/RESET_B  [cells 11, data 2.94, nets 0.08, 1549 um: buffer chain over 1549 um, capture clock 0.22 early]
        +4.6645  u_core_reset.u_sync.q -> u_correct.slot_mask[0][7]/RESET_B  [cells 11, data 2.94, nets 0.08, 1538 um: buffer chain over 1538 um, capture clock 0.21 early]
        +4.6668  u_core_reset.u_sync.q -> u_correct.slot_mask[0][0]/RESET_B  [cells 11, data 2.94, nets 0.08, 1535 um: buffer chain over 1535 um, capture clock 0.21 early]
   == func hold fast
   input to register               142 endpoints, worst +0.093 ns
        +0.0935  scan_in[3] -> u_release.rel_tdata[11]/SCD  [cells 2, data 0.18, nets 0.04, 1535 um: capture clock 0.13 late]
        +0.1006  scan_in[4] -> u_release.g_entry[1].entry[52]/SCD  [cells 2, data 0.20, nets 0.06, 1568 um: capture clock 0.14 late]
        +0.1048  scan_in[1] -> g_channel[2].u_buffer.rd_data[32]/SCD  [cells 2, data 0.18, nets 0.02, 813 um: capture clock 0.12 late]
   register to register          17609 endpoints, worst +0.080 ns
        +0.0801  u_chien.mask_base[7] -> u_chien.g_list[0].g_entry[10].bit_index[7]/D  [cells 0, data 0.14, nets 0.00, 27 um: capture clock 0.17 late]
        +0.0816  g_channel[3].u_syndrome.shift_count[0] -> g_channel[3].u_syndrome.result_rest[132]/SCD  [cells 0, data 0.15, nets 0.00, 18 um: capture clock 0.17 late]
        +0.0822  u_chien.g_list[0].g_entry[1].root_mask[0] -> u_chien.g_list[0].g_entry[9].bit_index[10]/SCD  [cells 0, data 0.14, nets 0.00, 51 um: capture clock 0.17 late]
   register to output              125 endpoints, worst +0.140 ns
        +0.1399  u_regs.irq -> irq  [cells 1, data 0.20, nets 0.00, 130 um: short path]
        +0.1402  u_regs.hrdata[12] -> ahb_hrdata[12]  [cells 1, data 0.19, nets 0.00, 41 um: short path]
        +0.1415  u_regs.hrdata[18] -> ahb_hrdata[18]  [cells 1, data 0.19, nets 0.00, 43 um: short path]
   into the SRAMs                  304 endpoints, worst +0.213 ns
        +0.2132  g_channel[2].u_buffer.memory_din[15] -> g_channel[2].u_buffer.u_sram.u_macro/A_DIN[15]  [cells 0, data 0.15, nets 0.00, 100 um: SRAM hold time 0.36]
        +0.2189  g_channel[2].u_buffer.memory_din[25] -> g_channel[2].u_buffer.u_sram.u_macro/A_DIN[25]  [cells 0, data 0.16, nets 0.00, 113 um: SRAM hold time 0.37]
        +0.2201  g_channel[2].u_buffer.memory_din[36] -> g_channel[2].u_buffer.u_sram.u_macro/A_DIN[36]  [cells 0, data 0.16, nets 0.00, 83 um: SRAM hold time 0.37]
   out of the SRAMs                256 endpoints, worst +1.681 ns
        +1.6807  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[26] -> g_channel[3].u_buffer.rd_data[26]/D  [cells 0, data 2.22, nets 0.00, 80 um: capture clock 0.64 late]
        +1.6813  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[31] -> g_channel[3].u_buffer.rd_data[31]/D  [cells 0, data 2.22, nets 0.00, 81 um: capture clock 0.64 late]
        +1.6827  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[32] -> g_channel[3].u_buffer.rd_data[32]/D  [cells 0, data 2.22, nets 0.00, 92 um: capture clock 0.64 late]
   clock-gate enables               98 endpoints, worst +0.244 ns
        +0.2436  g_channel[2].u_syndrome.result_clock_on -> g_channel[2].u_syndrome.u_head_gate.u_cell/GATE  [cells 0, data 0.15, nets 0.00, 81 um: short path]
        +0.2721  g_channel[2].u_syndrome.word_clock_on -> g_channel[2].u_syndrome.u_word_gate.u_cell/GATE  [cells 0, data 0.14, nets 0.00, 89 um: short path]
        +0.3062  u_release.entry_clock_on[3] -> u_release.g_entry[3].u_entry_gate.u_cell/GATE  [cells 0, data 0.18, nets 0.00, 272 um: short path]
   crossings                    not timed: set_false_path -hold between clk and hclk
   reset recovery and removal     8980 endpoints, worst +0.130 ns
        +0.1300  hresetn -> u_regs.hrdata[8]/RESET_B  [cells 2, data 0.14, nets 0.00, 69 um: port minimum delay 0]
        +0.1305  hresetn -> u_regs.hrdata[6]/RESET_B  [cells 2, data 0.14, nets 0.00, 71 um: port minimum delay 0]
        +0.1306  hresetn -> u_regs.hrdata[9]/RESET_B  [cells 2, data 0.14, nets 0.00, 63 um: port minimum delay 0]
   == shift hold fast
   input to register               142 endpoints, worst +0.093 ns
        +0.0935  scan_in[3] -> u_release.rel_tdata[11]/SCD  [cells 2, data 0.18, nets 0.04, 1535 um: capture clock 0.13 late]
        +0.1006  scan_in[4] -> u_release.g_entry[1].entry[52]/SCD  [cells 2, data 0.20, nets 0.06, 1568 um: capture clock 0.14 late]
        +0.1048  scan_in[1] -> g_channel[2].u_buffer.rd_data[32]/SCD  [cells 2, data 0.18, nets 0.02, 813 um: capture clock 0.12 late]
   register to register          17609 endpoints, worst +0.080 ns
        +0.0801  u_chien.mask_base[7] -> u_chien.g_list[0].g_entry[10].bit_index[7]/D  [cells 0, data 0.14, nets 0.00, 27 um: capture clock 0.17 late]
        +0.0816  g_channel[3].u_syndrome.shift_count[0] -> g_channel[3].u_syndrome.result_rest[132]/SCD  [cells 0, data 0.15, nets 0.00, 18 um: capture clock 0.17 late]
        +0.0822  u_chien.g_list[0].g_entry[1].root_mask[0] -> u_chien.g_list[0].g_entry[9].bit_index[10]/SCD  [cells 0, data 0.14, nets 0.00, 51 um: capture clock 0.17 late]
   register to output              125 endpoints, worst +0.140 ns
        +0.1399  u_regs.irq -> irq  [cells 1, data 0.20, nets 0.00, 130 um: short path]
        +0.1402  u_regs.hrdata[12] -> ahb_hrdata[12]  [cells 1, data 0.19, nets 0.00, 41 um: short path]
        +0.1415  u_regs.hrdata[18] -> ahb_hrdata[18]  [cells 1, data 0.19, nets 0.00, 43 um: short path]
   into the SRAMs               not timed: test_mode holds A_MEN low, and every SRAM input check applies only while A_MEN is high
   out of the SRAMs                256 endpoints, worst +1.681 ns
        +1.6807  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[26] -> g_channel[3].u_buffer.rd_data[26]/D  [cells 0, data 2.22, nets 0.00, 80 um: capture clock 0.64 late]
        +1.6813  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[31] -> g_channel[3].u_buffer.rd_data[31]/D  [cells 0, data 2.22, nets 0.00, 81 um: capture clock 0.64 late]
        +1.6827  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[32] -> g_channel[3].u_buffer.rd_data[32]/D  [cells 0, data 2.22, nets 0.00, 92 um: capture clock 0.64 late]
   clock-gate enables               98 endpoints, worst +0.244 ns
        +0.2436  g_channel[2].u_syndrome.result_clock_on -> g_channel[2].u_syndrome.u_head_gate.u_cell/GATE  [cells 0, data 0.15, nets 0.00, 81 um: short path]
        +0.2721  g_channel[2].u_syndrome.word_clock_on -> g_channel[2].u_syndrome.u_word_gate.u_cell/GATE  [cells 0, data 0.14, nets 0.00, 89 um: short path]
        +0.3062  u_release.entry_clock_on[3] -> u_release.g_entry[3].u_entry_gate.u_cell/GATE  [cells 0, data 0.18, nets 0.00, 272 um: short path]
   crossings                    not timed: set_false_path -hold between clk and hclk
   reset recovery and removal   not timed: rst_n and hresetn held at 1 by case analysis
   == capture hold fast
   input to register               142 endpoints, worst +0.093 ns
        +0.0935  scan_in[3] -> u_release.rel_tdata[11]/SCD  [cells 2, data 0.18, nets 0.04, 1535 um: capture clock 0.13 late]
        +0.1006  scan_in[4] -> u_release.g_entry[1].entry[52]/SCD  [cells 2, data 0.20, nets 0.06, 1568 um: capture clock 0.14 late]
        +0.1048  scan_in[1] -> g_channel[2].u_buffer.rd_data[32]/SCD  [cells 2, data 0.18, nets 0.02, 813 um: capture clock 0.12 late]
   register to register          17609 endpoints, worst +0.080 ns
        +0.0801  u_chien.mask_base[7] -> u_chien.g_list[0].g_entry[10].bit_index[7]/D  [cells 0, data 0.14, nets 0.00, 27 um: capture clock 0.17 late]
        +0.0816  g_channel[3].u_syndrome.shift_count[0] -> g_channel[3].u_syndrome.result_rest[132]/SCD  [cells 0, data 0.15, nets 0.00, 18 um: capture clock 0.17 late]
        +0.0822  u_chien.g_list[0].g_entry[1].root_mask[0] -> u_chien.g_list[0].g_entry[9].bit_index[10]/SCD  [cells 0, data 0.14, nets 0.00, 51 um: capture clock 0.17 late]
   register to output              125 endpoints, worst +0.140 ns
        +0.1399  u_regs.irq -> irq  [cells 1, data 0.20, nets 0.00, 130 um: short path]
        +0.1402  u_regs.hrdata[12] -> ahb_hrdata[12]  [cells 1, data 0.19, nets 0.00, 41 um: short path]
        +0.1415  u_regs.hrdata[18] -> ahb_hrdata[18]  [cells 1, data 0.19, nets 0.00, 43 um: short path]
   into the SRAMs               not timed: test_mode holds A_MEN low, and every SRAM input check applies only while A_MEN is high
   out of the SRAMs                256 endpoints, worst +1.681 ns
        +1.6807  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[26] -> g_channel[3].u_buffer.rd_data[26]/D  [cells 0, data 2.22, nets 0.00, 80 um: capture clock 0.64 late]
        +1.6813  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[31] -> g_channel[3].u_buffer.rd_data[31]/D  [cells 0, data 2.22, nets 0.00, 81 um: capture clock 0.64 late]
        +1.6827  g_channel[3].u_buffer.u_sram.u_macro/A_DOUT[32] -> g_channel[3].u_buffer.rd_data[32]/D  [cells 0, data 2.22, nets 0.00, 92 um: capture clock 0.64 late]
   clock-gate enables               98 endpoints, worst +0.244 ns
        +0.2436  g_channel[2].u_syndrome.result_clock_on -> g_channel[2].u_syndrome.u_head_gate.u_cell/GATE  [cells 0, data 0.15, nets 0.00, 81 um: short path]
        +0.2721  g_channel[2].u_syndrome.word_clock_on -> g_channel[2].u_syndrome.u_word_gate.u_cell/GATE  [cells 0, data 0.14, nets 0.00, 89 um: short path]
        +0.3062  u_release.entry_clock_on[3] -> u_release.g_entry[3].u_entry_gate.u_cell/GATE  [cells 0, data 0.18, nets 0.00, 272 um: short path]
   crossings                    not timed: set_false_path -hold between clk and hclk
   reset recovery and removal   not timed: rst_n and hresetn held at 1 by case analysis
   WORST PATHS PASS: 4 analyses, every class timed where the mode times it
