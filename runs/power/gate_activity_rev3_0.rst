Clock gate idle fractions
=========================

Written by ``scripts/gate_activity.py`` from ``/var/cache/psplit8/work/classes.tsv`` and ``runs/power/gating_estimate_head.rst``.
A gate's measured idle fraction is one less the toggle density of its output over that of its clock
in sign-off's workload power run. Part one's gates have no planned figure.

.. list-table::
   :header-rows: 1

   * - Gate
     - Item
     - Planned idle %
     - Measured idle %
     - Difference (points)
   * - ``u_ahb_regs.u_crossing_gate.u_cell``
     - part one
     - 
     - 98.2
     - 
   * - ``u_ahb_regs.u_software_gate.u_cell``
     - part one
     - 
     - 98.3
     - 
   * - ``u_ahb_regs.u_status_gate.u_cell``
     - part one
     - 
     - 65.8
     - 
   * - ``u_core_regs.u_shadow_gate.u_cell``
     - part one
     - 
     - 98.6
     - 
   * - ``u_core_regs.u_snapshot_gate.u_cell``
     - part one
     - 
     - 90.5
     - 
   * - ``u_front.g_lane[0].u_lane_gate.u_cell``
     - Lane 0
     - 62.9
     - 61.8
     - -1.1
   * - ``u_front.g_lane[1].u_lane_gate.u_cell``
     - Lane 1
     - 62.9
     - 61.8
     - -1.1
   * - ``u_front.g_lane[2].u_lane_gate.u_cell``
     - Lane 2
     - 62.9
     - 61.8
     - -1.1
   * - ``u_front.g_lane[3].u_lane_gate.u_cell``
     - Lane 3
     - 62.9
     - 61.8
     - -1.1
   * - ``u_front.g_ram[0].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[0].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.g_ram[1].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[1].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.g_ram[2].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[2].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.g_ram[3].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[3].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.g_ram[4].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[4].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.g_ram[5].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[5].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.g_ram[6].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[6].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.g_ram[7].u_ram.u_clock_gate.u_cell``
     - u_front.g_ram[7].u_ram.u_macro
     - 61.8
     - 62.2
     - +0.4
   * - ``u_front.u_capture.u_beat_gate.u_cell``
     - Capture beat
     - 80.5
     - 80.2
     - -0.3
   * - ``u_front.u_tree.u_accumulator_gate.u_cell``
     - Statistics accumulators
     - 62.5
     - 63.0
     - +0.5
   * - ``u_front.u_tree.u_stat_gate.u_cell``
     - part one
     - 
     - 99.4
     - 
   * - ``u_log.u_entry_gate.u_cell``
     - part one
     - 
     - 99.4
     - 
   * - ``u_log.u_ram_high.u_clock_gate.u_cell``
     - u_log.u_ram_high.u_macro
     - 97.4
     - 97.4
     - +0.0
   * - ``u_log.u_ram_low.u_clock_gate.u_cell``
     - u_log.u_ram_low.u_macro
     - 97.4
     - 97.4
     - +0.0
   * - ``u_track.u_cordic.u_stage_gate.u_cell``
     - CORDIC stages
     - 91.8
     - 91.9
     - +0.1
   * - ``u_track.u_jones.u_correction_gate.u_cell``
     - Jones correction
     - 98.8
     - 98.8
     - +0.0
   * - ``u_track.u_jones.u_hold_gate.u_cell``
     - Jones rotation holds
     - 97.7
     - 97.7
     - -0.0
   * - ``u_track.u_jones.u_output_gate.u_cell``
     - part one
     - 
     - 98.2
     - 
   * - ``u_track.u_jones.u_rotation_gate.u_cell``
     - Jones stored rotation
     - 95.3
     - 94.2
     - -1.1
   * - ``u_track.u_kalman.u_gain_gate.u_cell``
     - Kalman gains and scaled variances
     - 97.1
     - 97.1
     - +0.0
   * - ``u_track.u_kalman.u_history_gate.u_cell``
     - part one
     - 
     - 98.2
     - 
   * - ``u_track.u_kalman.u_innovation_gate.u_cell``
     - Kalman innovation variances
     - 99.4
     - 99.4
     - +0.0
   * - ``u_track.u_kalman.u_measurement_gate.u_cell``
     - Kalman pseudo-measurements
     - 99.4
     - 99.4
     - +0.0
   * - ``u_track.u_kalman.u_normalized_gate.u_cell``
     - Kalman normalized statistics
     - 99.4
     - 99.4
     - +0.0
   * - ``u_track.u_kalman.u_phase_gate.u_cell``
     - Kalman phase outputs
     - 99.4
     - 98.2
     - -1.2
   * - ``u_track.u_kalman.u_posterior_gate.u_cell``
     - Kalman posterior states
     - 98.8
     - 98.8
     - +0.0
   * - ``u_track.u_kalman.u_scale_gate.u_cell``
     - Kalman scale results
     - 99.4
     - 99.4
     - +0.0
   * - ``u_track.u_kalman.u_statistics_gate.u_cell``
     - Kalman statistics input
     - 99.4
     - 99.4
     - +0.0
   * - ``u_track.u_kalman.u_variance_gate.u_cell``
     - Kalman variances
     - 98.2
     - 97.1
     - -1.1
   * - ``u_track.u_mul_array.u_operand_gate.u_cell``
     - Multiplier operands
     - 90.0
     - 90.2
     - +0.2
   * - ``u_track.u_mul_array.u_partial_gate.u_cell``
     - Multiplier partial products
     - 90.0
     - 90.2
     - +0.2
   * - ``u_track.u_mul_array.u_product_gate.u_cell``
     - Multiplier products
     - 90.0
     - 90.2
     - +0.2
   * - ``u_track.u_recip.u_stage_gate.u_cell``
     - Reciprocal stages
     - 92.4
     - 92.5
     - +0.1
