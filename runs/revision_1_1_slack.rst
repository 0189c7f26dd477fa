Revision 1.1 slack against release 1.0
======================================

Written by ``eco/slack_table.py`` from the sign-off reports of mesquite (PASS)
and mesquite_eco1 (PASS). Slack is in ps, the worst of each check in each mode and corner.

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
     - 16.1
     - +0.4
     - scan_in[19] to u_log.entry[72]$_DFF_P_/SI
   * - func
     - SS
     - output setup
     - 281.9
     - 278.3
     - -3.6
     - u_track.u_jones.post_valid$_SDFF_PP0_/QN to ph_valid
   * - func
     - SS
     - output hold
     - 90.9
     - 90.8
     - -0.1
     - u_track.u_jones.cor_data[0]$_SDFF_PP0_/QN to cor_data[0]
   * - func
     - FF
     - setup
     - 7.3
     - 7.1
     - -0.2
     - scan_in[23] to scan_lockup_23_0/D
   * - func
     - FF
     - hold
     - 5.3
     - 5.3
     - +0.0
     - u_front.u_capture.write_data[213]$_DFF_P_/QN to u_front.g_ram[6].u_ram.u_macro/wd_in[21]
   * - func
     - FF
     - output setup
     - 433.9
     - 432.8
     - -1.2
     - u_track.u_jones.post_valid$_SDFF_PP0_/QN to ph_valid
   * - func
     - FF
     - output hold
     - 37.5
     - 37.5
     - -0.0
     - u_track.u_jones.cor_data[76]$_SDFF_PP0_/QN to cor_data[76]
   * - shift
     - SS
     - setup
     - 432.8
     - 421.3
     - -11.4
     - rst_n to u_track.u_jones.quaternion[1][11]$_DFFE_PP_/D
   * - shift
     - SS
     - hold
     - 15.8
     - 16.1
     - +0.4
     - scan_in[19] to u_log.entry[72]$_DFF_P_/SI
   * - shift
     - SS
     - output setup
     - 421.9
     - 421.3
     - -0.6
     - scan_lockup_23_1/Q to scan_out[23]
   * - shift
     - SS
     - output hold
     - 90.9
     - 90.8
     - -0.1
     - u_track.u_jones.cor_data[0]$_SDFF_PP0_/QN to cor_data[0]
   * - shift
     - FF
     - setup
     - 844.9
     - 838.5
     - -6.4
     - rst_n to u_track.u_jones.quaternion[1][7]$_DFFE_PP_/D
   * - shift
     - FF
     - hold
     - 5.3
     - 5.3
     - +0.0
     - u_front.u_capture.write_data[213]$_DFF_P_/QN to u_front.g_ram[6].u_ram.u_macro/wd_in[21]
   * - shift
     - FF
     - output setup
     - 455.1
     - 454.8
     - -0.2
     - scan_lockup_23_1/Q to scan_out[23]
   * - shift
     - FF
     - output hold
     - 37.5
     - 37.5
     - -0.0
     - u_track.u_jones.cor_data[76]$_SDFF_PP0_/QN to cor_data[76]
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
     - 16.1
     - +0.4
     - scan_in[19] to u_log.entry[72]$_DFF_P_/SI
   * - capture
     - SS
     - output setup
     - 281.9
     - 278.3
     - -3.6
     - u_track.u_jones.post_valid$_SDFF_PP0_/QN to ph_valid
   * - capture
     - SS
     - output hold
     - 90.9
     - 90.8
     - -0.1
     - u_track.u_jones.cor_data[0]$_SDFF_PP0_/QN to cor_data[0]
   * - capture
     - FF
     - setup
     - 7.3
     - 7.1
     - -0.2
     - scan_in[23] to scan_lockup_23_0/D
   * - capture
     - FF
     - hold
     - 5.3
     - 5.3
     - +0.0
     - u_front.u_capture.write_data[213]$_DFF_P_/QN to u_front.g_ram[6].u_ram.u_macro/wd_in[21]
   * - capture
     - FF
     - output setup
     - 433.9
     - 432.8
     - -1.2
     - u_track.u_jones.post_valid$_SDFF_PP0_/QN to ph_valid
   * - capture
     - FF
     - output hold
     - 37.5
     - 37.5
     - -0.0
     - u_track.u_jones.cor_data[76]$_SDFF_PP0_/QN to cor_data[76]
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
     - 16.1
     - +0.4
     - scan_in[19] to u_log.entry[72]$_DFF_P_/SI
   * - mbist
     - SS
     - output setup
     - 281.9
     - 278.3
     - -3.6
     - u_track.u_jones.post_valid$_SDFF_PP0_/QN to ph_valid
   * - mbist
     - SS
     - output hold
     - 90.9
     - 90.8
     - -0.1
     - u_track.u_jones.cor_data[0]$_SDFF_PP0_/QN to cor_data[0]
   * - mbist
     - FF
     - setup
     - 7.3
     - 7.1
     - -0.2
     - scan_in[23] to scan_lockup_23_0/D
   * - mbist
     - FF
     - hold
     - 5.3
     - 5.3
     - +0.0
     - u_front.u_capture.write_data[213]$_DFF_P_/QN to u_front.g_ram[6].u_ram.u_macro/wd_in[21]
   * - mbist
     - FF
     - output setup
     - 433.9
     - 432.8
     - -1.2
     - u_track.u_jones.post_valid$_SDFF_PP0_/QN to ph_valid
   * - mbist
     - FF
     - output hold
     - 37.5
     - 37.5
     - -0.0
     - u_track.u_jones.cor_data[76]$_SDFF_PP0_/QN to cor_data[76]
