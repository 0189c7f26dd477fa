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

Second round
------------

Two more defects were seen at the ports of the mended RTL (cda68ed), and
both were mended in b31a423.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Defect
     - Cause
     - Mend
   * - STATUS read WAITING with TRACKING = 0 (0x8 or 0xA) in the first
       cycle of an MBIST run, in 9 to 12 of about 1,450 reads over 40
       starts.
     - ``mq_reader`` forms TRACKING as ``track_enable & ~mbist_active``,
       which falls in the run's first cycle, while the abort clears the
       wait register only at the next edge, where a snapshot can be taken.
     - The wait flag leaves ``mq_reader`` masked with ``mbist_active`` in
       the same way. The other snapshot fields are registers that change
       at that edge or later and have no rule that ties them to TRACKING.
   * - ``hresetn`` reached ``ahb_hrdata`` through logic, and the read-back
       of the block models failed on that arc.
     - The first round masked the snapshot fields, PENDING and
       MBIST_ACTIVE with the link reset, which contains ``!hresetn``.
     - The mask takes the registered ``core_reset_fabric`` alone. No
       transfer is accepted while ``hresetn`` is low, and the registers
       that it clears read their reset values in the first two ``hclk``
       cycles after it rises.

The new test ``status_mbist_entry`` aims 40 MBIST starts, one ``clk``
cycle apart on a grid of 240 cycles, at a frame that waits for beats, and
reads STATUS back to back across each start. Its first read must be 0x9,
so it cannot pass with no wait in progress. Before the mend (export of
cda68ed):

.. code-block:: text

   top defects: status_mbist_entry at 4 lanes: FAIL: start 1: STATUS read WAITING without TRACKING in 3 of 32 reads, first 0000000a at 17.6 ns from the run start
       case 40 starts: FAIL in 4 starts
   top defects: status_mbist_entry at 8 lanes: FAIL: start 5: STATUS read WAITING without TRACKING in 3 of 32 reads, first 0000000a at 17.6 ns from the run start
       case 40 starts: FAIL in 3 starts

After it, 0 of 1,280 reads at each lane count:

.. code-block:: text

   top defects: status_mbist_entry at 4 lanes: PASS (status_mbist_entry: 4 lanes, 10323 checks, 0 failed, 156622.4 ns simulated)
   top defects: status_mbist_entry at 8 lanes: PASS (status_mbist_entry: 8 lanes, 10219 checks, 0 failed, 156842.4 ns simulated)

The failing starts come 12 apart, the period of the status snapshot in
``clk`` cycles. The earlier four tests pass on both RTL versions. No test
was added for the read data arc, which the read-back of the hand-off views
judges. The lockstep reference carries both mends.

Not covered in this round:

* The test meets the failing phase only because the snapshot period
  divides the 240-cycle grid at the bench's fixed clock ratio. It cannot
  see the snapshot edges from outside, so a change of the handshake timing
  could let it pass without reaching that phase.
* Only the MBIST start is exercised. A core reset clears TRACKING and the
  wait register at the same edge, which was read in the RTL and not
  simulated for this rule.
* The bench's time limit rose from 120 to 200 µs for every test, because
  this one simulates about 157 µs.
