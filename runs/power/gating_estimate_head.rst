Clock gating estimate of mesquite
=================================

New clock gates on the free-running registers and in front of the SRAM macros would cut the workload power of mesquite. This estimate prices each candidate gate from the sign-off power run in ``/var/cache/mesquite-r30/build/signoff/mesquite`` (48.200 mW over 5183.5 ns of the workload at the typical corner) and from the register activity of the same workload on the RTL. Every figure of the SRAM macros, and every total that includes them, is an estimate, because the SRAM model is abstract and typical-only and its clock energy does not depend on the chip enable.

You can regenerate it from the repository with::

    python3 scripts/gating_estimate.py /var/cache/mesquite-r30/build/signoff/mesquite --netlist /var/cache/mesquite-r30/build/flow/final/final.v --split build/power_split/head_work --activity /var/cache/mesquite-r30/build/activity --out build/gating/head_estimate.rst

Rules
-----

Each item is one new gate. Each of the ten SRAM macros gets a gate enabled by the chip enable of its wrapper, the MBIST chip enable included. Register items group RTL registers on a free-running clock that share one enable. The enable is the load condition that the RTL already computes for the edge, so a load is never lost. For registers that load on every edge, the enable is the next state of the condition under which the loaded value is used, and the item says so. Registers behind one of the nine existing gates are left as they are.

The idle fraction of an item is the fraction of clock edges in the window of the RTL run at which its gate could stay shut. For registers with a load enable it is one minus the fraction of edges at which any register of the item loads. For registers that load on every edge it is one minus the fraction of edges whose loaded value is used. The use rule over-counts use, which makes this conservative. For a macro it is one minus the fraction of cycles with the chip enable high.

The gross saving of an item is the clock-pin internal power of its sinks plus their share of the clock tree's leaf buffers, times the idle fraction. The share of a leaf buffer (a tree cell that drives sinks directly) is its total power split evenly over the sinks it drives. The gated leaf buffers are saved only if clock tree synthesis places them below the gate, as it does for the nine gates today. The buffers between the root and the leaves are neither saved nor charged, and only clock power is counted, although a gated register that loads on every edge also stops toggling its output in idle cycles.

Three costs are taken off the gross saving:

* ICG: the new ICGx1 cell and the buffer it drives, priced from the nine gates of the power run (table below). The clock pin of the cell toggles on every edge. Its gated side, and the buffer below it, toggle only on the open edges, and the buffer's energy grows with the number of sinks below it.
* Balancing: one delay buffer per new gate, on a clock that runs on every edge, priced at the mean energy per clock edge of the delaybuf cells of the power run's tree, because the gated branch carries the ICG delay that the free branches must match.
* Hold: the new skew may need hold buffers. A register item is charged the number of hold buffers per flop that feed the flops behind today's gates, all counted as new buffers at the mean power of the power run's hold buffers. This over-counts, because the free flops already carry most of these. A macro item is charged again the hold buffers that feed the macro today.

An item that saves less than its costs is not counted. The total with allowance keeps 75% of the register savings, because they rest on structural assumptions (leaf buffers below the gate, one delay buffer per gate, the hold buffer rate), and 90% of the macro savings, because they rest on the clock energy per edge of the SRAM model, which is charged whatever the chip enable does, and on the measured chip-enable fraction. The macro figures remain estimates either way. The fixed amount that sign-off adds to each SRAM instance (``power.macro_mw``) is left as it is.

Measured costs
--------------

The costs are taken from the cells of the power run. Energies are per transition of the clock (two per cycle), so the same figures price a gate on ``clk``, ``hclk`` or ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Cost
     - Figure
     - Measured from
   * - ICG clock pin
     - 0.1756 fJ per clock transition
     - clock-pin power over clock-pin toggle rate, summed over the 9 ICGx1 cells
   * - ICG gated side
     - 1.2118 fJ per gated transition
     - their power less clock pin and leakage, over their GCLK toggle rate
   * - ICG leakage
     - 0.0003 uW
     - mean of the same cells
   * - Buffer below the gate
     - 0.05614 fJ per gated transition and sink
     - the buffer that each gate drives today, over its toggle rate times the sinks below it
   * - Delay buffer
     - 4.1755 fJ per clock transition
     - 14 cells: ``delaybuf_0_clk``, ``delaybuf_0_hclk``, ``delaybuf_0_tck``, ``delaybuf_1_clk``, ``delaybuf_1_hclk``, ``delaybuf_1_tck``, ``delaybuf_2_clk``, ``delaybuf_2_hclk``, ``delaybuf_2_tck``, ``delaybuf_3_clk``, ``delaybuf_3_tck``, ``delaybuf_4_clk``, ``delaybuf_4_tck``, ``delaybuf_5_tck``
   * - Hold buffers per gated flop
     - 0.477
     - hold buffers that feed, directly or through other hold buffers, one of the 1253 flops behind today's gates (free flops: 0.405 over 3825)
   * - Hold buffer power
     - 0.1007 uW
     - mean of the 3860 hold buffers
   * - Leaf buffers
     - 653 cells, 2.747 mW
     - tree cells that drive the 5201 sinks directly

The nine gates of the power run:

.. list-table::
   :header-rows: 1

   * - Gate
     - Total uW
     - Clock pin uW
     - Open fraction
     - Buffer below uW
     - Sinks below
   * - ``u_ahb_regs.u_crossing_gate.u_cell``
     - 0.0773
     - 0.0695
     - 0.0183
     - 0.0560
     - 83
   * - ``u_ahb_regs.u_software_gate.u_cell``
     - 0.0768
     - 0.0694
     - 0.0174
     - 0.0494
     - 83
   * - ``u_ahb_regs.u_status_gate.u_cell``
     - 0.2502
     - 0.0850
     - 0.3417
     - 1.3631
     - 173
   * - ``u_core_regs.u_shadow_gate.u_cell``
     - 0.3001
     - 0.2796
     - 0.0135
     - 0.1473
     - 83
   * - ``u_core_regs.u_snapshot_gate.u_cell``
     - 0.4923
     - 0.2933
     - 0.0950
     - 1.5026
     - 172
   * - ``u_front.u_tree.u_stat_gate.u_cell``
     - 0.2852
     - 0.2718
     - 0.0058
     - 0.0675
     - 126
   * - ``u_log.u_entry_gate.u_cell``
     - 0.2848
     - 0.2721
     - 0.0055
     - 0.0943
     - 127
   * - ``u_track.u_jones.u_output_gate.u_cell``
     - 0.3081
     - 0.2781
     - 0.0176
     - 0.1904
     - 263
   * - ``u_track.u_kalman.u_history_gate.u_cell``
     - 0.3086
     - 0.2778
     - 0.0178
     - 0.2664
     - 144

At the mean of 1.612 uW of clock-pin and leaf power per free-running flop on ``clk``, a gate's fixed cost of 6.962 uW (clock pin, leakage and delay buffer) is paid back by about 4 flops that are always idle.

SRAM macros (estimates)
-----------------------

The idle fraction comes from the chip-enable count of the RTL run. It agrees with the ``ce_in`` duty that the power run annotates within 0.02, which the script checks. Every figure of this table is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 4 5 6 6 6 5 6 5 6

   * - Item
     - Flops or macro
     - Enable
     - Gate today
     - Idle %
     - Clock-pin mW
     - Leaf share mW
     - Gross saving mW
     - ICG mW
     - Balancing mW
     - Hold mW
     - Net saving mW
   * - ``u_front.g_ram[0].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[0].u_ram``: ``read_enable[0] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0129
     - 1.3369
     - 0.0011
     - 0.0067
     - 0.0010
     - 1.3282
   * - ``u_front.g_ram[1].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[1].u_ram``: ``read_enable[1] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0129
     - 1.3369
     - 0.0011
     - 0.0067
     - 0.0010
     - 1.3282
   * - ``u_front.g_ram[2].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[2].u_ram``: ``read_enable[2] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0129
     - 1.3369
     - 0.0011
     - 0.0067
     - 0.0000
     - 1.3292
   * - ``u_front.g_ram[3].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[3].u_ram``: ``read_enable[3] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0129
     - 1.3369
     - 0.0011
     - 0.0067
     - 0.0000
     - 1.3292
   * - ``u_front.g_ram[4].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[4].u_ram``: ``read_enable[4] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0130
     - 1.3370
     - 0.0011
     - 0.0067
     - 0.0000
     - 1.3292
   * - ``u_front.g_ram[5].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[5].u_ram``: ``read_enable[5] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0129
     - 1.3369
     - 0.0011
     - 0.0067
     - 0.0000
     - 1.3292
   * - ``u_front.g_ram[6].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[6].u_ram``: ``read_enable[6] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0130
     - 1.3370
     - 0.0011
     - 0.0067
     - 0.0000
     - 1.3292
   * - ``u_front.g_ram[7].u_ram.u_macro``
     - fakeram7_256x32
     - ``macro_ce`` of ``u_front.g_ram[7].u_ram``: ``read_enable[7] | write_enable``, or ``bist_ce`` while ``bist_mode``
     - none
     - 61.8
     - 2.1519
     - 0.0129
     - 1.3369
     - 0.0011
     - 0.0067
     - 0.0000
     - 1.3292
   * - ``u_log.u_ram_low.u_macro``
     - fakeram_256x64
     - ``macro_ce`` of ``u_log.u_ram_low``: ``write_pending || read_request``, or ``bist_ce`` while ``bist_mode``
     - none
     - 97.4
     - 2.1519
     - 0.0130
     - 2.1082
     - 0.0003
     - 0.0067
     - 0.0064
     - 2.0948
   * - ``u_log.u_ram_high.u_macro``
     - fakeram_256x64
     - ``macro_ce`` of ``u_log.u_ram_high``: ``write_pending || read_request``, or ``bist_ce`` while ``bist_mode``
     - none
     - 97.4
     - 2.1519
     - 0.0129
     - 2.1082
     - 0.0003
     - 0.0067
     - 0.0063
     - 2.0948

Register items
--------------

Flops are counted in the netlist. Items marked as use rule hold registers that load on every edge.

.. list-table::
   :header-rows: 1
   :widths: 14 8 30 4 5 6 6 6 5 6 5 6

   * - Item
     - Flops or macro
     - Enable
     - Gate today
     - Idle %
     - Clock-pin mW
     - Leaf share mW
     - Gross saving mW
     - ICG mW
     - Balancing mW
     - Hold mW
     - Net saving mW
   * - Capture beat
     - 256 flops (clk)
     - next state of ``write_enable`` of ``u_front.u_capture`` (``beat_valid & capture_open & track_enable & ~mbist_active``), so the gate opens for the beats that are written (use rule)
     - none
     - 80.5
     - 0.2343
     - 0.1497
     - 0.3092
     - 0.0051
     - 0.0067
     - 0.0123
     - 0.2851
   * - Lane 0
     - 128 flops (clk)
     - next state of the lane's use, which is the read window (``reading`` of ``u_front.u_reader``) delayed by one to three cycles as it passes the lane's three stages (use rule)
     - none
     - 62.9
     - 0.1228
     - 0.0821
     - 0.1289
     - 0.0053
     - 0.0067
     - 0.0062
     - 0.1108
   * - Lane 1
     - 129 flops (clk)
     - next state of the lane's use, which is the read window (``reading`` of ``u_front.u_reader``) delayed by one to three cycles as it passes the lane's three stages (use rule)
     - none
     - 62.9
     - 0.1237
     - 0.0831
     - 0.1301
     - 0.0053
     - 0.0067
     - 0.0062
     - 0.1120
   * - Lane 2
     - 128 flops (clk)
     - next state of the lane's use, which is the read window (``reading`` of ``u_front.u_reader``) delayed by one to three cycles as it passes the lane's three stages (use rule)
     - none
     - 62.9
     - 0.1227
     - 0.0871
     - 0.1320
     - 0.0053
     - 0.0067
     - 0.0062
     - 0.1139
   * - Lane 3
     - 129 flops (clk)
     - next state of the lane's use, which is the read window (``reading`` of ``u_front.u_reader``) delayed by one to three cycles as it passes the lane's three stages (use rule)
     - none
     - 62.9
     - 0.1237
     - 0.0919
     - 0.1357
     - 0.0053
     - 0.0067
     - 0.0062
     - 0.1175
   * - Statistics accumulators
     - 124 flops (clk)
     - ``accumulate_valid`` of ``u_front.u_reader``, the accumulators' own load enable
     - none
     - 62.5
     - 0.1162
     - 0.0860
     - 0.1263
     - 0.0052
     - 0.0067
     - 0.0060
     - 0.1085
   * - Multiplier operands
     - 144 flops (clk)
     - ``kalman_issue | jones_issue`` of ``u_track.u_mul_array``
     - none
     - 90.0
     - 0.1332
     - 0.0961
     - 0.2064
     - 0.0018
     - 0.0067
     - 0.0069
     - 0.1910
   * - Multiplier partial products
     - 216 flops (clk)
     - ``stage_valid[0]`` of ``u_track.u_mul_array``
     - none
     - 90.0
     - 0.2008
     - 0.1450
     - 0.3113
     - 0.0024
     - 0.0067
     - 0.0104
     - 0.2919
   * - Multiplier products
     - 144 flops (clk)
     - ``stage_valid[1]`` of ``u_track.u_mul_array``
     - none
     - 90.0
     - 0.1337
     - 0.1016
     - 0.2118
     - 0.0018
     - 0.0067
     - 0.0069
     - 0.1965
   * - CORDIC stages
     - 577 flops (clk)
     - ``start | (|stage_valid[9:0])`` of ``u_track.u_cordic``, any stage holding a rotation
     - none
     - 91.8
     - 0.5431
     - 0.3948
     - 0.8609
     - 0.0047
     - 0.0067
     - 0.0277
     - 0.8218
   * - Reciprocal stages
     - 226 flops (clk)
     - ``start | (|stage_valid[4:0])`` of ``u_track.u_recip``
     - none
     - 92.4
     - 0.2157
     - 0.1515
     - 0.3393
     - 0.0020
     - 0.0067
     - 0.0109
     - 0.3197
   * - Kalman statistics input
     - 166 flops (clk)
     - ``stat_valid`` of ``u_track.u_kalman``
     - none
     - 99.4
     - 0.1594
     - 0.1053
     - 0.2631
     - 0.0004
     - 0.0067
     - 0.0080
     - 0.2480
   * - Kalman normalized statistics
     - 206 flops (clk)
     - ``running && step == STEP_NORMALIZE`` of ``u_track.u_kalman``
     - none
     - 99.4
     - 0.1963
     - 0.1349
     - 0.3292
     - 0.0004
     - 0.0067
     - 0.0099
     - 0.3122
   * - Kalman scale results
     - 67 flops (clk)
     - ``running && step == STEP_SCALE_TAKE``
     - none
     - 99.4
     - 0.0655
     - 0.0429
     - 0.1078
     - 0.0003
     - 0.0067
     - 0.0032
     - 0.0976
   * - Kalman pseudo-measurements
     - 72 flops (clk)
     - ``running && step == STEP_MEASURE_TAKE``
     - none
     - 99.4
     - 0.0675
     - 0.0492
     - 0.1161
     - 0.0003
     - 0.0067
     - 0.0035
     - 0.1056
   * - Kalman innovation variances
     - 64 flops (clk)
     - ``running && step == STEP_MEASURE_ISSUE``
     - none
     - 99.4
     - 0.0612
     - 0.0406
     - 0.1012
     - 0.0003
     - 0.0067
     - 0.0031
     - 0.0911
   * - Kalman gains and scaled variances
     - 98 flops (clk)
     - ``running`` with ``step`` at ``STEP_CROSS_TAKE``, ``STEP_ANGLE_RECIP + 1``, ``STEP_PHASE_RECIP + 1``, ``STEP_ANGLE_GAIN_TAKE`` or ``STEP_ANGLE_GAIN_TAKE + 1``
     - none
     - 97.1
     - 0.0934
     - 0.0622
     - 0.1511
     - 0.0006
     - 0.0067
     - 0.0047
     - 0.1391
   * - Kalman posterior states
     - 109 flops (clk)
     - ``running`` with ``step`` at ``STEP_ANGLE_UPDATE_TAKE`` or ``STEP_PHASE_UPDATE_TAKE``
     - none
     - 98.8
     - 0.1038
     - 0.0715
     - 0.1733
     - 0.0004
     - 0.0067
     - 0.0052
     - 0.1609
   * - Kalman variances
     - 64 flops (clk)
     - ``rst | frame_start``, or ``running`` with ``step`` at ``STEP_ANGLE_UPDATE_TAKE + 1`` or ``STEP_PHASE_UPDATE_TAKE + 1``
     - none
     - 98.2
     - 0.0613
     - 0.0442
     - 0.1036
     - 0.0004
     - 0.0067
     - 0.0031
     - 0.0935
   * - Kalman phase outputs
     - 51 flops (clk)
     - ``rst | posterior_valid`` of ``u_track.u_kalman``
     - none
     - 99.4
     - 0.0485
     - 0.0319
     - 0.0800
     - 0.0003
     - 0.0067
     - 0.0025
     - 0.0706
   * - Jones correction
     - 96 flops (clk)
     - ``taking && take_level == 3`` of ``u_track.u_jones``
     - none
     - 98.8
     - 0.0911
     - 0.0636
     - 0.1528
     - 0.0004
     - 0.0067
     - 0.0046
     - 0.1411
   * - Jones rotation holds
     - 144 flops (clk)
     - ``running && cordic_valid`` with ``step`` from ``STEP_FIRST_OUTPUT`` to ``STEP_FIRST_OUTPUT + 3``
     - none
     - 97.7
     - 0.1372
     - 0.0905
     - 0.2224
     - 0.0006
     - 0.0067
     - 0.0069
     - 0.2081
   * - Jones stored rotation
     - 90 flops (clk)
     - ``rst``, ``taking && take_level != 3``, or ``renorming`` with ``renorm_step`` at ``RENORM_NORM_TAKE`` or ``RENORM_DONE``
     - none
     - 95.3
     - 0.0844
     - 0.0646
     - 0.1420
     - 0.0008
     - 0.0067
     - 0.0043
     - 0.1303
   * - Core log read
     - 43 flops (clk)
     - ``log_answer | (log_state == LOG_IDLE && log_pending)`` of ``u_core_regs``
     - none
     - 95.9
     - 0.0407
     - 0.0275
     - 0.0654
     - 0.0005
     - 0.0067
     - 0.0021
     - 0.0561
   * - AHB log read
     - 42 flops (hclk)
     - ``(data_state == DATA_LOG_WAIT && log_request == log_ack) | (accept && haddr[12])`` of ``u_ahb_regs``
     - none
     - 83.6
     - 0.0099
     - 0.0082
     - 0.0152
     - 0.0003
     - 0.0017
     - 0.0020
     - 0.0112
   * - TAP data register
     - 32 flops (tck)
     - ``state == CAPTURE_DR || state == SHIFT_DR`` of ``u_tap``
     - none
     - 100.0
     - 0.0021
     - 0.0015
     - 0.0036
     - 0.0000
     - 0.0004
     - 0.0015
     - 0.0016

The registers of each item, with their flops:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Registers
   * - Capture beat
     - ``u_front.u_capture.write_data`` 256
   * - Lane 0
     - ``u_front.g_lane[0].u_lane.a_magnitude`` 4, ``u_front.g_lane[0].u_lane.a_received`` 32, ``u_front.g_lane[0].u_lane.received`` 32, ``u_front.g_lane[0].u_lane.term_a`` 4, ``u_front.g_lane[0].u_lane.term_g2`` 11, ``u_front.g_lane[0].u_lane.term_g3`` 11, ``u_front.g_lane[0].u_lane.term_p`` 10, ``u_front.g_lane[0].u_lane.term_q`` 10, ``u_front.g_lane[0].u_lane.term_s1`` 4, ``u_front.g_lane[0].u_lane.term_s2`` 5, ``u_front.g_lane[0].u_lane.term_s3`` 5
   * - Lane 1
     - ``u_front.g_lane[1].u_lane.a_magnitude`` 5, ``u_front.g_lane[1].u_lane.a_received`` 32, ``u_front.g_lane[1].u_lane.received`` 32, ``u_front.g_lane[1].u_lane.term_a`` 4, ``u_front.g_lane[1].u_lane.term_g2`` 11, ``u_front.g_lane[1].u_lane.term_g3`` 11, ``u_front.g_lane[1].u_lane.term_p`` 10, ``u_front.g_lane[1].u_lane.term_q`` 10, ``u_front.g_lane[1].u_lane.term_s1`` 4, ``u_front.g_lane[1].u_lane.term_s2`` 5, ``u_front.g_lane[1].u_lane.term_s3`` 5
   * - Lane 2
     - ``u_front.g_lane[2].u_lane.a_magnitude`` 4, ``u_front.g_lane[2].u_lane.a_received`` 32, ``u_front.g_lane[2].u_lane.received`` 32, ``u_front.g_lane[2].u_lane.term_a`` 4, ``u_front.g_lane[2].u_lane.term_g2`` 11, ``u_front.g_lane[2].u_lane.term_g3`` 11, ``u_front.g_lane[2].u_lane.term_p`` 10, ``u_front.g_lane[2].u_lane.term_q`` 10, ``u_front.g_lane[2].u_lane.term_s1`` 4, ``u_front.g_lane[2].u_lane.term_s2`` 5, ``u_front.g_lane[2].u_lane.term_s3`` 5
   * - Lane 3
     - ``u_front.g_lane[3].u_lane.a_magnitude`` 4, ``u_front.g_lane[3].u_lane.a_received`` 32, ``u_front.g_lane[3].u_lane.received`` 32, ``u_front.g_lane[3].u_lane.term_a`` 4, ``u_front.g_lane[3].u_lane.term_g2`` 11, ``u_front.g_lane[3].u_lane.term_g3`` 11, ``u_front.g_lane[3].u_lane.term_p`` 10, ``u_front.g_lane[3].u_lane.term_q`` 10, ``u_front.g_lane[3].u_lane.term_s1`` 4, ``u_front.g_lane[3].u_lane.term_s2`` 5, ``u_front.g_lane[3].u_lane.term_s3`` 6
   * - Statistics accumulators
     - ``u_front.u_tree.u_sum_a.total`` 12, ``u_front.u_tree.u_sum_g2.total`` 19, ``u_front.u_tree.u_sum_g3.total`` 19, ``u_front.u_tree.u_sum_p.total`` 18, ``u_front.u_tree.u_sum_q.total`` 18, ``u_front.u_tree.u_sum_s1.total`` 12, ``u_front.u_tree.u_sum_s2.total`` 13, ``u_front.u_tree.u_sum_s3.total`` 13
   * - Multiplier operands
     - ``u_track.u_mul_array.operand_a`` 72, ``u_track.u_mul_array.operand_b`` 72
   * - Multiplier partial products
     - ``u_track.u_mul_array.partial_high`` 108, ``u_track.u_mul_array.partial_low`` 108
   * - Multiplier products
     - ``u_track.u_mul_array.product`` 144
   * - CORDIC stages
     - ``u_track.u_cordic.cosine`` 18, ``u_track.u_cordic.first_turn`` 1, ``u_track.u_cordic.quadrant`` 20, ``u_track.u_cordic.residual_stored`` 19, ``u_track.u_cordic.sine`` 18, ``u_track.u_cordic.x`` 159, ``u_track.u_cordic.y`` 159, ``u_track.u_cordic.g_stage[0].g_angle.angle_upper`` 22, ``u_track.u_cordic.g_stage[1].g_angle.angle_upper`` 23, ``u_track.u_cordic.g_stage[2].g_angle.angle_upper`` 23, ``u_track.u_cordic.g_stage[3].g_angle.angle_upper`` 23, ``u_track.u_cordic.g_stage[4].g_angle.angle_upper`` 23, ``u_track.u_cordic.g_stage[5].g_angle.angle_upper`` 23, ``u_track.u_cordic.g_stage[6].g_angle.angle_upper`` 23, ``u_track.u_cordic.g_stage[7].g_angle.angle_upper`` 23
   * - Reciprocal stages
     - ``u_track.u_recip.correction_high`` 26, ``u_track.u_recip.correction_low`` 16, ``u_track.u_recip.divisor`` 17, ``u_track.u_recip.error`` 18, ``u_track.u_recip.estimate_high`` 24, ``u_track.u_recip.estimate_low`` 26, ``u_track.u_recip.exponent`` 5, ``u_track.u_recip.fraction_stage3`` 15, ``u_track.u_recip.fraction_stage4`` 15, ``u_track.u_recip.fraction_stage5`` 15, ``u_track.u_recip.mantissa`` 17, ``u_track.u_recip.normal`` 17, ``u_track.u_recip.seed_fraction`` 15
   * - Kalman statistics input
     - ``u_track.u_kalman.gradient_half`` 92, ``u_track.u_kalman.lag`` 2, ``u_track.u_kalman.noise_shift`` 4, ``u_track.u_kalman.stokes_half`` 68
   * - Kalman normalized statistics
     - ``u_track.u_kalman.gradient`` 72, ``u_track.u_kalman.lag_sum`` 80, ``u_track.u_kalman.stokes`` 54
   * - Kalman scale results
     - ``u_track.u_kalman.gradient_free`` 18, ``u_track.u_kalman.noise`` 31, ``u_track.u_kalman.reciprocal_turn`` 18
   * - Kalman pseudo-measurements
     - ``u_track.u_kalman.measured`` 72
   * - Kalman innovation variances
     - ``u_track.u_kalman.total_angle`` 32, ``u_track.u_kalman.total_phase`` 32
   * - Kalman gains and scaled variances
     - ``u_track.u_kalman.cross_term`` 18, ``u_track.u_kalman.gain_angle`` 18, ``u_track.u_kalman.gain_phase`` 18, ``u_track.u_kalman.scaled_angle`` 18, ``u_track.u_kalman.scaled_phase`` 18, ``u_track.u_kalman.shift_angle`` 4, ``u_track.u_kalman.shift_phase`` 4
   * - Kalman posterior states
     - ``u_track.u_kalman.half_delta`` 37, ``u_track.u_kalman.state`` 72
   * - Kalman variances
     - ``u_track.u_kalman.variance_angle`` 32, ``u_track.u_kalman.variance_phase`` 32
   * - Kalman phase outputs
     - ``u_track.u_kalman.metric`` 15, ``u_track.u_kalman.phase_change`` 16, ``u_track.u_kalman.phase_word`` 16, ``u_track.u_kalman.phi`` 4
   * - Jones correction
     - ``u_track.u_jones.correction`` 96
   * - Jones rotation holds
     - ``u_track.u_jones.hold_cosine`` 72, ``u_track.u_jones.hold_sine`` 72
   * - Jones stored rotation
     - ``u_track.u_jones.factor`` 18, ``u_track.u_jones.quaternion`` 72
   * - Core log read
     - ``u_core_regs.log_address_held`` 10, ``u_core_regs.log_data`` 32, ``u_core_regs.log_error`` 1
   * - AHB log read
     - ``u_ahb_regs.log_address`` 10, ``u_ahb_regs.log_word`` 32
   * - TAP data register
     - ``u_tap.dr_shift`` 32

Totals
------

.. list-table::
   :header-rows: 1

   * - Items
     - Gates
     - Gross mW
     - Costs mW
     - Net mW
     - Allowance
     - Net with allowance mW
   * - Register items
     - 26
     - 4.919
     - 0.383
     - 4.536
     - 25%
     - 3.402
   * - SRAM macros (estimate)
     - 10
     - 14.912
     - 0.091
     - 14.821
     - 10%
     - 13.339
   * - All items (estimate)
     - 36
     - 19.831
     - 0.474
     - 19.357
     - 
     - 16.741

The net saving of the counted items is 19.357 mW, 40.2% of sign-off's power_mw of 48.200 mW, and 16.741 mW with the allowance (estimates, because they include the SRAM macros). The register items alone save 4.536 mW, 3.402 mW with the allowance. The script adds the totals by item and by cost and fails if the two differ.

Groups left ungated
-------------------

Register groups outside the items were screened out by these rules, in this order: a group behind an existing gate stays there, a group idle less than 50% of its edges pays for no gate, and a group of fewer than 30 flops whose enable no item shares saves too little. The idle fraction here follows the rules above, group by group.

With a gate each, the groups of fewer than 30 flops could save at most 0.069 mW together, counting only each gate's clock pin, leakage and delay buffer against them.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Reason
     - Groups
     - Flops
     - Largest
   * - already gated
     - 33
     - 1253
     - ``u_ahb_regs.status`` 172, ``u_core_regs.status_data`` 172, ``u_log.entry`` 127, ``u_track.u_jones.cor_data`` 96, ``u_track.u_jones.post_entry`` 96, ``u_ahb_regs.config_data`` 83, ...
   * - too little idle (under 50%)
     - 57
     - 120
     - ``u_tap.state`` 16, ``u_track.u_cordic.stage_valid`` 11, ``u_front.u_reader.frame_cycle`` 8, ``u_mbist.bist_addr`` 8, ``u_track.u_jones.since_read`` 8, ``u_ahb_regs.data_state`` 7, ...
   * - too few flops (under 30)
     - 48
     - 160
     - ``u_log.entries`` 16, ``u_mbist_status_sync.first_stage`` 12, ``u_mbist_status_sync.out`` 12, ``u_mbist.fail`` 10, ``u_core_regs.loads`` 8, ``u_front.u_capture.effect_countdown`` 8, ...

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Input
     - File
     - SHA-256
     - Source
   * - Sign-off report
     - ``/var/cache/mesquite-r30/build/signoff/mesquite/report.json``
     - 3a5c770e8409
     - ``mesquite``, power check passed
   * - Instance power table
     - ``/var/cache/mesquite-r30/build/signoff/mesquite/power/instances.tsv``
     - 5c148c043979
     - sign-off's OpenSTA run
   * - Netlist
     - ``/var/cache/mesquite-r30/build/flow/final/final.v``
     - 5c3d17cccd20
     - read for its flop names
   * - Class table
     - ``build/power_split/head_work/classes.tsv``
     - 9e3d57f728d7
     - scripts/power_split.py, commit 100ee63181af319c0cea202c7f8658f9ff869126
   * - Clock-pin power
     - ``build/power_split/head_work/sinks.tsv``
     - 700ca720757b
     - OpenSTA rerun of scripts/power_split.py
   * - Register activity
     - ``/var/cache/mesquite-r30/build/activity/register_activity.tsv``
     - 17d36938e9ad
     - scripts/register_activity.py, commit 100ee63181af319c0cea202c7f8658f9ff869126, netlist build/flow/final/final.v
   * - Macro activity
     - ``/var/cache/mesquite-r30/build/activity/macro_activity.tsv``
     - 1513c3e59693
     - scripts/register_activity.py, commit 100ee63181af319c0cea202c7f8658f9ff869126
   * - This script
     - ``scripts/gating_estimate.py``
     - b303d239593c
     - commit 100ee63181af319c0cea202c7f8658f9ff869126

What was not measured
---------------------

No gate was inserted and no clock tree was rebuilt, so the leaf buffer placement, the balancing buffers and the hold buffers are assumptions priced from today's cells, not results. The logic that forms each new enable is not priced, which for the use-rule items includes a few flag flops that delay the read window or the write condition. The idle fractions come from the RTL run of the workload, whose window of 4095 core clock cycles (the edges after every reset is released) is close to but not the same as the power run's 5183.5 ns (4147 cycles). The activity run elaborates the repository's RTL, and the script only checks that its flop names are those of the netlist. Glitch power is left out, as in sign-off's figures. The SRAM figures rest on the abstract, typical-only model and are estimates. No other corner or mode was priced.

The script fails on a missing input, an unparsed line, a class table that does not price the run's instances as ``instances.tsv`` does, an item whose register patterns match no flop of the netlist or take a flop behind an existing gate, a flop claimed by two items, a chip-enable fraction that disagrees with the annotated duty, leaf shares or totals that do not add up, and a free group of the activity table that neither an item nor a screening rule accounts for.
