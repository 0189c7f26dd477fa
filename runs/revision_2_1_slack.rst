Revision 2.1 slack against revision 2.0
=======================================

Written by ``scripts/slack_table.py`` from the sign-off reports of revision 2.0 (the release 2.1 complete run, its release bars at 3bc719e) (PASS)
and revision 2.1 (the release 2.1 complete run) (PASS). Slack is in ps, the worst of each check in each mode and corner.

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
     - 15.0
     - 15.0
     - -0.0
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - func
     - SS
     - output setup
     - 262.3
     - 262.1
     - -0.2
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - func
     - SS
     - output hold
     - 80.1
     - 80.1
     - +0.0
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - func
     - SS
     - recovery
     - 4818.7
     - 4818.6
     - -0.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - func
     - TT
     - setup
     - 0.7
     - 1.4
     - +0.8
     - scan_in[23] to scan_lockup_23_0/D
   * - func
     - TT
     - hold
     - 12.7
     - 12.7
     - +0.0
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - func
     - TT
     - output setup
     - 375.7
     - 374.9
     - -0.8
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - func
     - TT
     - output hold
     - 49.1
     - 48.5
     - -0.7
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - func
     - TT
     - recovery
     - 4878.5
     - 4878.5
     - +0.0
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - func
     - FF
     - setup
     - 24.5
     - 24.7
     - +0.1
     - scan_in[23] to scan_lockup_23_0/D
   * - func
     - FF
     - hold
     - 5.2
     - 5.2
     - +0.0
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - func
     - FF
     - output setup
     - 433.9
     - 433.8
     - -0.1
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - func
     - FF
     - output hold
     - 29.5
     - 29.4
     - -0.1
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - func
     - FF
     - recovery
     - 4913.7
     - 4913.7
     - +0.0
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - shift
     - SS
     - setup
     - 454.6
     - 452.4
     - -2.2
     - rst_n to u_front.u_capture.beat_count[3]$_SDFF_PP0_/D
   * - shift
     - SS
     - hold
     - 15.0
     - 15.0
     - -0.0
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - shift
     - SS
     - output setup
     - 384.0
     - 385.1
     - +1.2
     - scan_lockup_22_1/Q to scan_out[22]
   * - shift
     - SS
     - output hold
     - 80.1
     - 80.1
     - +0.0
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - shift
     - SS
     - recovery
     - 4818.7
     - 4818.6
     - -0.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - shift
     - TT
     - setup
     - 692.4
     - 691.5
     - -0.9
     - rst_n to u_track.u_recip.stage_valid[3]$_SDFF_PP0_/D
   * - shift
     - TT
     - hold
     - 12.7
     - 12.7
     - +0.0
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - shift
     - TT
     - output setup
     - 412.5
     - 412.7
     - +0.2
     - scan_lockup_22_1/Q to scan_out[22]
   * - shift
     - TT
     - output hold
     - 49.1
     - 48.5
     - -0.7
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - shift
     - TT
     - recovery
     - 4878.5
     - 4878.5
     - +0.0
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - shift
     - FF
     - setup
     - 819.0
     - 818.4
     - -0.6
     - rst_n to u_track.u_recip.stage_valid[3]$_SDFF_PP0_/D
   * - shift
     - FF
     - hold
     - 5.2
     - 5.2
     - +0.0
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - shift
     - FF
     - output setup
     - 430.1
     - 430.7
     - +0.6
     - scan_lockup_22_1/Q to scan_out[22]
   * - shift
     - FF
     - output hold
     - 29.5
     - 29.4
     - -0.1
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - shift
     - FF
     - recovery
     - 4913.7
     - 4913.7
     - +0.0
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
     - 15.0
     - 15.0
     - -0.0
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - capture
     - SS
     - output setup
     - 262.3
     - 262.1
     - -0.2
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - capture
     - SS
     - output hold
     - 80.1
     - 80.1
     - +0.0
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - capture
     - SS
     - recovery
     - 4818.7
     - 4818.6
     - -0.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - capture
     - TT
     - setup
     - 0.7
     - 1.4
     - +0.8
     - scan_in[23] to scan_lockup_23_0/D
   * - capture
     - TT
     - hold
     - 12.7
     - 12.7
     - +0.0
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - capture
     - TT
     - output setup
     - 375.7
     - 374.9
     - -0.8
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - capture
     - TT
     - output hold
     - 49.1
     - 48.5
     - -0.7
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - capture
     - TT
     - recovery
     - 4878.5
     - 4878.5
     - +0.0
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - capture
     - FF
     - setup
     - 24.5
     - 24.7
     - +0.1
     - scan_in[23] to scan_lockup_23_0/D
   * - capture
     - FF
     - hold
     - 5.2
     - 5.2
     - +0.0
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - capture
     - FF
     - output setup
     - 433.9
     - 433.8
     - -0.1
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - capture
     - FF
     - output hold
     - 29.5
     - 29.4
     - -0.1
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - capture
     - FF
     - recovery
     - 4913.7
     - 4913.7
     - +0.0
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
     - 15.0
     - 15.0
     - -0.0
     - scan_in[15] to u_core_regs.status_data[52]$_DFF_P_/SI
   * - mbist
     - SS
     - output setup
     - 262.3
     - 262.1
     - -0.2
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - mbist
     - SS
     - output hold
     - 80.1
     - 80.1
     - +0.0
     - u_track.u_jones.cor_data[56]$_SDFF_PP0_/QN to cor_data[56]
   * - mbist
     - SS
     - recovery
     - 4818.7
     - 4818.6
     - -0.1
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - mbist
     - TT
     - setup
     - 0.7
     - 1.4
     - +0.8
     - scan_in[23] to scan_lockup_23_0/D
   * - mbist
     - TT
     - hold
     - 12.7
     - 12.7
     - +0.0
     - u_front.u_tree.u_sum_g2.total[15]$_DFFE_PP_/QN to u_front.u_tree.window_g2[15]$_DFF_P_/D
   * - mbist
     - TT
     - output setup
     - 375.7
     - 374.9
     - -0.8
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - mbist
     - TT
     - output hold
     - 49.1
     - 48.5
     - -0.7
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - mbist
     - TT
     - recovery
     - 4878.5
     - 4878.5
     - +0.0
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
   * - mbist
     - FF
     - setup
     - 24.5
     - 24.7
     - +0.1
     - scan_in[23] to scan_lockup_23_0/D
   * - mbist
     - FF
     - hold
     - 5.2
     - 5.2
     - +0.0
     - u_front.u_capture.write_data[92]$_DFF_P_/QN to u_front.g_ram[2].u_ram.u_macro/wd_in[28]
   * - mbist
     - FF
     - output setup
     - 433.9
     - 433.8
     - -0.1
     - u_track.u_jones.ph_data[24]$_SDFF_PP0_/QN to ph_data[24]
   * - mbist
     - FF
     - output hold
     - 29.5
     - 29.4
     - -0.1
     - u_track.u_jones.cor_data[95]$_SDFF_PP0_/QN to cor_data[95]
   * - mbist
     - FF
     - recovery
     - 4913.7
     - 4913.7
     - +0.0
     - trst_n to u_tap.state[0]$_DFF_PN1_/SETN
