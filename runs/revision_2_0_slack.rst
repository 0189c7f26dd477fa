Revision 2.0 slack against release 1.0
======================================

Written by ``scripts/slack_table.py`` from the sign-off reports of release 1.0 (its layout, signed off in the release 1.1 complete run) (PASS)
and revision 2.0 (the release 2.0 complete run) (PASS). Slack is in ps, the worst of each check in each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 10 10 8 40

   * - Mode
     - Corner
     - Check
     - Before
     - After
     - Change
     - Worst path after
   * - func
     - SS
     - setup
     - 0.0
     - 0.0
     - +0.0
     - scan_in[23] to scan_lockup_23_0/D
   * - func
     - SS
     - hold
     - 15.8
     - 15.0
     - -0.8
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - func
     - SS
     - output setup
     - 281.9
     - 262.3
     - -19.5
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - func
     - SS
     - output hold
     - 90.9
     - 80.1
     - -10.8
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - func
     - SS
     - recovery
     - 4847.5
     - 4818.7
     - -28.8
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - func
     - TT
     - setup
     - 0.0
     - 0.7
     - +0.7
     - scan_in[23] to scan_lockup_23_0/D
   * - func
     - TT
     - hold
     - 12.7
     - 12.7
     - -0.1
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - func
     - TT
     - output setup
     - 378.9
     - 375.7
     - -3.2
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - func
     - TT
     - output hold
     - 57.2
     - 49.1
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - func
     - TT
     - recovery
     - 4896.7
     - 4878.5
     - -18.2
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - func
     - FF
     - setup
     - 7.3
     - 24.5
     - +17.2
     - scan_in[23] to scan_lockup_23_0/D
   * - func
     - FF
     - hold
     - 5.3
     - 5.2
     - -0.1
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - func
     - FF
     - output setup
     - 433.9
     - 433.9
     - -0.1
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - func
     - FF
     - output hold
     - 37.5
     - 29.5
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - func
     - FF
     - recovery
     - 4918.8
     - 4913.7
     - -5.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - shift
     - SS
     - setup
     - 432.8
     - 454.6
     - +21.8
     - rst_n to u_front.u_capture.beat_count[3]$_SDFF_PP0_/D
   * - shift
     - SS
     - hold
     - 15.8
     - 15.0
     - -0.8
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - shift
     - SS
     - output setup
     - 421.9
     - 384.0
     - -37.9
     - scan_lockup_22_1/Q to scan_out[22]
   * - shift
     - SS
     - output hold
     - 90.9
     - 80.1
     - -10.8
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - shift
     - SS
     - recovery
     - 4847.5
     - 4818.7
     - -28.8
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - shift
     - TT
     - setup
     - 697.1
     - 692.4
     - -4.7
     - rst_n to u_track.u_recip.stage_valid[3]$_SDFF_PP0_/D
   * - shift
     - TT
     - hold
     - 12.7
     - 12.7
     - -0.1
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - shift
     - TT
     - output setup
     - 441.0
     - 412.5
     - -28.5
     - scan_lockup_22_1/Q to scan_out[22]
   * - shift
     - TT
     - output hold
     - 57.2
     - 49.1
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - shift
     - TT
     - recovery
     - 4896.7
     - 4878.5
     - -18.2
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - shift
     - FF
     - setup
     - 844.9
     - 819.0
     - -25.9
     - rst_n to u_track.u_recip.stage_valid[3]$_SDFF_PP0_/D
   * - shift
     - FF
     - hold
     - 5.3
     - 5.2
     - -0.1
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - shift
     - FF
     - output setup
     - 455.1
     - 430.1
     - -24.9
     - scan_lockup_22_1/Q to scan_out[22]
   * - shift
     - FF
     - output hold
     - 37.5
     - 29.5
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - shift
     - FF
     - recovery
     - 4918.8
     - 4913.7
     - -5.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - capture
     - SS
     - setup
     - 0.0
     - 0.0
     - +0.0
     - scan_in[23] to scan_lockup_23_0/D
   * - capture
     - SS
     - hold
     - 15.8
     - 15.0
     - -0.8
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - capture
     - SS
     - output setup
     - 281.9
     - 262.3
     - -19.5
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - capture
     - SS
     - output hold
     - 90.9
     - 80.1
     - -10.8
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - capture
     - SS
     - recovery
     - 4847.5
     - 4818.7
     - -28.8
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - capture
     - TT
     - setup
     - 0.0
     - 0.7
     - +0.7
     - scan_in[23] to scan_lockup_23_0/D
   * - capture
     - TT
     - hold
     - 12.7
     - 12.7
     - -0.1
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - capture
     - TT
     - output setup
     - 378.9
     - 375.7
     - -3.2
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - capture
     - TT
     - output hold
     - 57.2
     - 49.1
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - capture
     - TT
     - recovery
     - 4896.7
     - 4878.5
     - -18.2
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - capture
     - FF
     - setup
     - 7.3
     - 24.5
     - +17.2
     - scan_in[23] to scan_lockup_23_0/D
   * - capture
     - FF
     - hold
     - 5.3
     - 5.2
     - -0.1
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - capture
     - FF
     - output setup
     - 433.9
     - 433.9
     - -0.1
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - capture
     - FF
     - output hold
     - 37.5
     - 29.5
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - capture
     - FF
     - recovery
     - 4918.8
     - 4913.7
     - -5.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - mbist
     - SS
     - setup
     - 0.0
     - 0.0
     - +0.0
     - scan_in[23] to scan_lockup_23_0/D
   * - mbist
     - SS
     - hold
     - 15.8
     - 15.0
     - -0.8
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - mbist
     - SS
     - output setup
     - 281.9
     - 262.3
     - -19.5
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - mbist
     - SS
     - output hold
     - 90.9
     - 80.1
     - -10.8
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - mbist
     - SS
     - recovery
     - 4847.5
     - 4818.7
     - -28.8
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - mbist
     - TT
     - setup
     - 0.0
     - 0.7
     - +0.7
     - scan_in[23] to scan_lockup_23_0/D
   * - mbist
     - TT
     - hold
     - 12.7
     - 12.7
     - -0.1
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - mbist
     - TT
     - output setup
     - 378.9
     - 375.7
     - -3.2
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - mbist
     - TT
     - output hold
     - 57.2
     - 49.1
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - mbist
     - TT
     - recovery
     - 4896.7
     - 4878.5
     - -18.2
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - mbist
     - FF
     - setup
     - 7.3
     - 24.5
     - +17.2
     - scan_in[23] to scan_lockup_23_0/D
   * - mbist
     - FF
     - hold
     - 5.3
     - 5.2
     - -0.1
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - mbist
     - FF
     - output setup
     - 433.9
     - 433.9
     - -0.1
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - mbist
     - FF
     - output hold
     - 37.5
     - 29.5
     - -8.0
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - mbist
     - FF
     - recovery
     - 4918.8
     - 4913.7
     - -5.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
