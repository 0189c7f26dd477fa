Revision 3.0 defects at the ports
=================================

Four defects of the gated RTL (2943eb1) were seen at the ports, at 8 and
at 4 lanes. Each was mended at its cause in 132c59a, and a top-level test
for each went into ``tests/unit/top`` (``make check-top-defects``, in
``make ci``). The tests were run on the RTL before the mend and on the
mended RTL.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Defect
     - Cause
     - Mend
   * - A held MBIST start request started a new run at every later core
       reset, which erased the log.
     - ``mq_tap`` holds the request until a falling ``tck`` edge sees the
       acknowledge. The core reset cleared the start synchronizer and
       ``start_previous``, so the held level looked like a new edge.
     - The start synchronizer leaves the core reset, and ``start_previous``
       resets to 1, so a level already high at the end of a reset is taken
       as seen. An Update-IR during a core reset is dropped.
   * - An MBIST start after the filter had begun an update left that update
       in the filter, and the first update after the run applied it again.
     - ``mq_reader`` stops the frame, but ``mq_kalman`` and ``mq_jones``
       had no abort and ran on to the posterior and the stored rotation.
     - ``mq_track`` takes the run as an abort. The sequencers stop, and the
       variances, the phase and the stored rotation return to copies taken
       at each issue. The increment history loads at the issue.
   * - STATUS read CORE_RESET with TRACKING, and snapshot registers read
       their last values, in the first ``hclk`` cycle of a core reset.
     - ``mq_ahb_regs`` forms CORE_RESET from the synchronized core reset at
       once but clears its snapshot copy an edge later.
     - The fabric reads the reset values (snapshot 0, PENDING 1,
       MBIST_ACTIVE 0) while its link reset is high.
   * - PENDING read 0 once as a core reset started, with the last write not
       loaded.
     - The core clears its acknowledge at once, which reaches the fabric in
       the cycle in which the reset does, while the resend flag is set only
       at the next edge.
     - As above.

Before and after
----------------

On the RTL before the mend every test failed at both lane counts
(``tests/unit/top/run.sh --rtl`` on an export of 2943eb1):

.. code-block:: text

   top defects: pending_reset_entry at 4 lanes: FAIL: trial 2 (toggle 0, reset 36 clk after the write): PENDING fell 2 times, reads 111111111110111111000000000000000000000000000000000000000000000
       case 16 writes and resets: FAIL in 6 trials
   top defects: mbist_abort_state at 4 lanes: FAIL: starts at 76 and 6: update 1 after the run, ph_data 08432bbf after the late start, 09ad28d0 after the early start
   top defects: status_reset_entry at 4 lanes: FAIL: trial 0: STATUS reads 00000005 in read 1 of the core reset
       case 28 resets: FAIL in 19 trials
   top defects: mbist_held_start at 4 lanes: FAIL: held start, reset 1: STATUS.MBIST_ACTIVE read 1 in 213 of 334 reads, first at 13526.8 ns
       at 23716.8 ns: held start: log entry 41 reads 00000000000000000000000000000000 after the resets, 0029044a1928f453fd92c65f051ce3e7 before
   TOP DEFECTS FAIL: mbist_held_start (4 lanes) mbist_abort_state (4 lanes) status_reset_entry (4 lanes) pending_reset_entry (4 lanes) mbist_held_start (8 lanes) mbist_abort_state (8 lanes) status_reset_entry (8 lanes) pending_reset_entry (8 lanes)

On the mended RTL every test passes (29 s, of which 27 s build):

.. code-block:: text

   top defects: pending_reset_entry at 4 lanes: PASS (pending_reset_entry: 4 lanes, 243 checks, 0 failed, 18057.6 ns simulated)
   top defects: mbist_abort_state at 4 lanes: PASS (mbist_abort_state: 4 lanes, 117 checks, 0 failed)
   top defects: status_reset_entry at 4 lanes: PASS (status_reset_entry: 4 lanes, 340 checks, 0 failed)
   top defects: mbist_held_start at 4 lanes: PASS (mbist_held_start: 4 lanes, 2161 checks, 0 failed)
   TOP DEFECTS PASS

Seven partial mends were built in scratch copies, and each failed its
test: the abort restoring only the phase, only the variances or only the
rotation (the first two fail only at the starts R + 40 and T − 6, the
rotation only at T − 6), QUAT01 read without the reset mask (4 of 28
trials), PENDING without the link reset, and the start synchronizer reset
again or ``start_previous`` reset to 0. The locked bench (17 of 17), the
lockstep check against part one with the same mends
(``tests/lockstep/reference_mends.patch``) and the ``mq_track`` and infra
unit benches pass on the mended RTL.

Not covered
-----------

* The abort test compares two copies, not the model. An error that comes
  the same way at both start points passes it, and it covers four start
  points per lane count.
* The reset reads cover registers only. A log read in flight in the first
  cycle of a core reset is not exercised, and each snapshot register is
  read in 4 of the 28 reset phases.
* The PENDING test cannot see when the automatic transfer loads. It checks
  that PENDING falls once, after ``rst_n`` rises.
* A request flop that powers up at 1 without ``trst_n`` is not simulated,
  since every run pulses ``trst_n`` at power-up (the integration notes ask
  for it).
* Every run is two-state (Verilator).
