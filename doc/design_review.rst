==========================
Mesquite-PPT design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below comes with the case that
fails under the plan as first written, and the plan was fixed as stated. No
requirement was eased. A second review of the fixed plan gave C1 to C5.

The covering tests are the bench runs of the same name, and the flow runs
are named by their stage. An outcome stays open until its covering run has
passed. The outcomes are from the bench at 4 lanes and the first placement
(``runs/placement_lanes4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - R1
     - With the angles held as absolute Euler angles, the closed-form
       Jacobian (±iσk·d) holds only near zero. At θ2 = 3π/8 the σ1
       residual rises from 0.05 to 0.30 over successive updates, and at
       θ2 = π/4 two rotation axes coincide. Normal drift reaches both.
     - serious
     - The angles are an error state about the rotation in force, which is
       stored as a unit quaternion. Each update multiplies its increments
       in and zeroes them, and the phase stays absolute. The latency
       budget was redone.
     - large_rotation (model case and bench run through half-angles
       beyond 3π/8 on every axis)
     - passed: bit-exact, tracking
       error 25.3 of 40 (1/1024)
   * - R2
     - With APPLY_DELAY = 110 at 8 lanes every second window straddles a
       correction and is captured again, so frames alternate between 160
       and 128 cycles (a mean of 144 against 128). Every D with
       (D − 1) mod T from 96 to 127 behaves the same way.
     - serious
     - The capture span and the lag (one or two corrections) follow from
       APPLY_DELAY inside the idle part of the frame, so T is fixed. Only
       gaps in ``sym_valid`` stretch a frame. The legal range of
       APPLY_DELAY is 0 to T − 1.
     - delay_lag1 and delay_lag2 (D = T − 32 and T − 31) and workload
     - passed: update_cycles = 160 = T
       in both, bit-exact
   * - R3
     - Two configuration writes in a row toggle the request twice, so
       that neither loads, or change a multi-bit register in the cycle in
       which the core loads it, so that APPLY_DELAY can arrive torn as any
       value from 0 to 127. While frames stop, the wait has no bound.
     - serious
     - A crossing register is copied at the request and held until the
       acknowledge. A write while pending sets a resend flag, so the last
       write wins. The core loads at the next load point, or at once while
       stopped. Log reads during MBIST end with ERROR.
     - configuration (back-to-back and pending writes, checked by the
       tracking that follows) and mbist (a log read during a run)
     - passed
   * - R4
     - Resetting one domain alone adds or loses a handshake toggle,
       depending on how many writes came before. A fabric reset can then
       load the QPSK defaults into a core that tracks 16-QAM, or leave the
       two sides disagreeing, and a log read can be accepted by a core
       that is already in reset.
     - serious
     - Both ends of each toggle pair are reset by either domain's reset,
       synchronized across. A waiting transfer ends with ERROR. A fabric
       reset alone gives the defaults and a core reset alone keeps the
       software values (see C1).
     - resets (each reset alone in mid-traffic with a transfer pending,
       after an odd and an even number of writes)
     - passed
   * - R5
     - With a synchronizer on the fabric reset, the AHB slave stays in
       reset for two ``hclk`` cycles after ``hresetn`` rises while it
       answers with ``ahb_hreadyout`` = 1 and OKAY. A transfer in the
       first cycle after the reset then completes OKAY and is lost.
     - serious
     - The fabric flops take ``hresetn`` directly, because AHB-Lite
       releases it synchronously.
     - resets (a write and a read in the first ``hclk`` cycle after
       ``hresetn`` rises, counted by a monitor)
     - passed
   * - R6
     - Taking the lane count nearest to 50,000 cells gives 5 or 6 lanes.
       The schedule has no frame for them (T would be 138.7 cycles), and
       they read in two passes like 4 lanes, so about 5,500 cells would
       serve no function.
     - serious
     - ``LANES`` is 8 or 4. The first synthesis counts both and the one
       nearer 50,000 is set, and the outline follows from it. The
       reciprocal unit's estimate is 3,500 cells.
     - first synthesis (``runs/synthesis_sizes.rst``)
     - passed: 60,396 cells
       at 8 lanes, 53,547 at 4, so ``LANES`` = 4
   * - R7
     - Four CORDIC iterations in one stage take about 1,315 ps at SS in
       LVT, with the register, uncertainty and OCV, against a 1,250 ps
       period. Only SLVT could close it.
     - serious
     - At most three iterations a stage. The latency table was rebudgeted
       with a 6-cycle reciprocal.
     - first placement (``runs/placement_lanes4.rst``, CORDIC stage
       registers at SS)
     - passed: +211 ps
       with two iterations a stage
   * - R8
     - Placing VDD and VSS bumps each on a 50 µm grid of their own gives
       a combined pitch of 35.4 µm and twice the supply points of a single
       grid, so the 3% drop would be judged too kindly.
     - serious
     - One 50 µm grid with VDD and VSS on alternate sites, each bump
       feeding M9 under its footprint.
     - IR run of the project's script at 1.25 times the higher of tracking
       and capture, and the sign-off IR check at the workload
     - passed: sign-off 1.16% on VDD and 1.02% on VSS at the workload,
       the project's script at most 2.32% in either case (third complete
       run, ``runs/signoff_third_complete.rst``)
   * - R9
     - The 10 µm pin channels between facing SRAMs are narrower than the
       14 µm of rows that a macro otherwise keeps beside it, and soft
       blockages in them would push out the lane input registers that
       belong there.
     - minor
     - The pair channels are the one exception. They keep rows with taps
       from the tap step, hold only the lane input registers, and get no
       soft blockage.
     - first placement (floorplan check and the tap rule of
       ``signoff --early``)
     - passed: 310 taps
       in each channel, no blockage
   * - R10
     - Counted at the port, the last beat captured in cycle T − 1 passes
       the input register and reaches the SRAMs in frame cycle 0, just as
       all eight SRAMs read the next window.
     - minor
     - The capture span and its tag are counted at the SRAM write port.
     - workload and every bit-exact run against the model at full rate
     - passed
   * - C1
     - After a reset the core could load stale values left in the crossing
       register, since nothing fixed which transfer the load after a reset
       takes.
     - serious
     - After either reset, once both handshake ends are released, the
       fabric starts a transfer of the current software registers. The
       core loads only from transfers.
     - resets (V1 pending, V2 behind it, then ``rst_n`` alone and
       ``hresetn`` alone) and reset_sweep
     - passed
   * - C2
     - With the symbol stream absent no frame boundary comes, so software
       could neither stop nor reconfigure the tracker.
     - serious
     - Load point (c). A frame that waits for beats loads a pending
       configuration at once and restarts capture.
     - configuration (stop and reconfigure with the stream absent, at
       load points (c) and (d), within 150 ns)
     - passed
   * - C3
     - ``hresetn`` drives fabric flops directly but had no timing budget,
       so those paths went unconstrained.
     - serious
     - Input delay against ``hclk`` at the AHB budget (2.0 ns), timed at
       both corners, with no false path.
     - ``signoff --early`` (sdc, constrained) and placement timing at SS
       and FF
     - passed: constrained, and met at SS and FF on the routed layout
       (third complete run)
   * - C4
     - In shift the chains cross ``clk`` and ``hclk`` with no phase
       relation between them, so the lockup paths could go untimed.
     - serious
     - Shift drives ``clk`` and ``hclk`` in phase from one tester source
       with at most 500 ps of skew. They are related clocks in shift and
       asynchronous only in the other modes.
     - shift timing across the lockup latches after scan stitching, with
       500 ps of clock uncertainty between ``clk`` and ``hclk``
     - passed: shift hold +5.3 ps at FF, setup +422 ps at SS, with
       lockup latches also where a chain starts or ends off ``clk``
       (third complete run)
   * - C5
     - The carrier phase is in the tap correction and is also sent to
       carrier recovery, with no rule on which of the two applies it, so
       the phase could be removed twice.
     - serious
     - ``cor_data`` removes the absolute phase. Carrier recovery uses only
       the phase change, as a frequency feed-forward. The bench checks the
       combined rotation.
     - workload (W with the phase applied a second time must miss the
       tolerance)
     - passed: 119.8
       against 24

The runs transient and tap cover what no finding names: the log trigger, a
log read against the log write, and the TAP instructions.

Findings of the implementation
==============================

Work on the RTL changed the plan's units in four places and settled two
rules that the plan left open. Each change keeps the interface, the frame
and the latency bound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - P1
     - With unit measurement rows, a diagonal start and diagonal process
       noise, the plan's ten-entry covariance stays diagonal, and the three
       angle variances stay equal. A ten-entry engine spent about 29,000
       cells computing zeros, and its c²·r loop term was always zero.
     - minor
     - The engine keeps two variances (angle and phase), and the two
       reciprocals of a step run side by side. The float reference in the
       model still runs the full 4 x 4 sequence, and the fixed-point engine
       stays within 0.18% of it.
     - model self-test and the back-end unit bench (700 updates bit-exact)
     - passed
   * - P2
     - Nine window accumulators in every lane made the front end 51,590
       cells at 8 lanes, against about 24,000 planned.
     - minor
     - The lanes pass on their per-symbol terms, and one accumulator per
       statistic follows the cross-lane sum. The statistics are still
       ready 9 cycles after the last read.
     - front-end unit bench (46 streams) and every bit-exact bench run
     - passed
   * - P3
     - The two-variance engine never issues more than four products at
       once, so four of the plan's eight multipliers would stay idle.
     - minor
     - The array has four 18 x 18 multipliers. Each Jones product level
       is issued as two halves of four.
     - back-end unit bench and first placement (array stage at +100 ps)
     - passed
   * - P4
     - The core reset reaches the capture registers two ``clk`` cycles
       after ``rst_n`` falls, through the reset synchronizer, so beats
       sampled in those two cycles can still be written.
     - minor
     - None in the logic, because a raw asynchronous ``rst_n`` at the
       capture registers would be an unsynchronized crossing. The
       interface states the two cycles.
     - resets (no beat stored during the reset)
     - passed
   * - P5
     - A log read that is waiting when ``hresetn`` falls cannot end with
       ERROR, because the bus itself is in reset.
     - minor
     - The transfer is dropped with the bus reset, as AHB-Lite does with
       every transfer at a reset. A waiting read at a core reset still
       ends with ERROR.
     - resets and reset_sweep
     - passed

Review of the revision 1.1 change request
=========================================

The change request for revision 1.1 was read against the requirements and
the released RTL, interface and sign-off rules before work started. The
five findings and their fixes are below, with the outcome of the record
run of revision 1.1 (``runs/revision_1_1.rst``) and of the complete run
named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - E1
     - The ID value has no register. It reaches ``ahb_hrdata`` through the
       read mux, so copying only the cones of the changed registers leaves
       the ECO netlist reading version 0x01, and equivalence fails on
       ``ahb_hrdata[9:8]``.
     - serious
     - The cones of every register and output port whose function changed
       are copied.
     - equivalence and gate-level simulation of the ECO netlist, and a
       bench read of ID
     - fixed: the comparison without mapping lists ``ahb_hrdata`` 8 and 9
       among the 26 changed endpoints, sign-off's equiv passes 6 of 6
       items and gatesim 24 of 24 runs on the ECO netlist, and every bench
       run reads ID 0x4D510204
   * - E2
     - The request had APPLY_DELAY read 40 after each reset. That
       contradicts the interface, where a core reset alone keeps the
       software configuration that the fabric resends, and the released
       resets run relies on that rule.
     - serious
     - APPLY_DELAY is 40 after a fabric reset. A core or TAP reset alone
       keeps the written value.
     - resets, revision 1.1
     - fixed: the resets run reads 40 after a fabric reset, keeps a
       written 16 over a core reset alone, and lands update 3 at the
       effect point of D = 40 after a fabric reset with no write
   * - E3
     - ENTRIES saturates only after 65,536 updates (13 ms simulated), far
       beyond the time and run limits of the top bench, and the bench
       must not reach inside the design.
     - serious
     - A proof on ``mq_log`` runs in CI and in ``make checks``. The
       saturation mutant that the top bench cannot catch is named with its
       covering test (Mesquite-PPT specification, section Log count
       proof).
     - the ``mq_log`` proof (``tests/formal``)
     - fixed: the proof passes on revision 1.1 and fails on 1.0, and runs
       in CI and ``make checks``. The draw put no mutant on the line, and
       two simulated by hand pass every top bench run
   * - E4
     - The project's own checks hold the 1.0 ID and IDCODE and write fixed
       result files, so revision 1.1 would fail them or overwrite the 1.0
       tables. The RTL-side scripts read the 1.0 file list.
     - serious
     - The expected values come from ``make``, the 1.1 tables go to a
       folder of their own (``runs/test_results/rev1_1``), and the
       RTL-side scripts run on the patched copy.
     - ``make checks`` on both final netlists in one complete run
     - fixed: ``make checks`` runs both revisions, with the expected
       values from ``make`` and the 1.1 tables in
       ``runs/test_results/rev1_1``. Each check failed when given the
       other revision's IDCODE
   * - E5
     - CI for the ECO ran only the lock, design and bench steps, while the
       requirements put coverage and mutants in CI from RTL freeze on.
     - serious
     - The ECO's CI line adds coverage and mutants.
     - CI
     - fixed: ``make ci`` runs lock, design, bench, coverage and mutants
       of ``mesquite_eco1`` (5 passed, under 4 minutes) and the proof

Review of the revision 2.0 change request
=========================================

The change request for revision 2.0 (the block re-implemented as the
production base layout with spare cells and decap, the revision 1.1
function in the RTL with both version fields raised, and conservative
block timing models) was read against the requirements, the released flow,
the project's checks and the sign-off rules before work started. No
requirement was eased. The outcomes are from the complete run of revision
2.0 named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - F1
     - The spare flops' clock was left open ("tied or on the tree"). A
       scan twin with a tied clock stops the scan stitch, which traces
       every scan flop's clock pin to a port, and is an unclocked register
       in sign-off's setup check. A spare on the tree is stitched into a
       chain unless it is skipped, and if skipped, the layout metrics fail
       on scan flops on no chain.
     - serious
     - Spare flops are the design's scan twin (SDFHx1), clocked from the
       tree by the clock of the registers around them (``clk``, or
       ``hclk`` in the fabric region), with D, SI and SE tied, on no
       chain. The scan swap and stitch, the chain trace and the layout
       metrics leave ``spare_*`` out by name, count them and say so.
     - the place and scan stages, sign-off's constrained and timing
       checks, ``make checks`` layout metrics
     - fixed: the 100 spare flops are SDFHx1, 96 on ``clk`` and 4 on
       ``hclk``, and on no chain. Sign-off's constrained (33 of 33) and
       slack (84 of 84) checks pass with them, the chain trace prints 100
       spare flops left out by name, and the layout metrics find 0 of 100
       on a chain
   * - F2
     - The all-layer ECO scripts sweep every combinational cell with no
       load once the count of such cells changes, so the next ECO on 2.0
       either stops on a dont_touch spare (ODB-0362) or deletes every
       spare. Their fill list holds only plain filler, and
       ``remove_fillers`` deletes every unlocked spacer, so every decap
       cell goes and is not put back.
     - serious
     - The sweep takes only the cells that the edit made dead, judged per
       instance, and never a ``spare_*`` cell. Decap is listed with the
       fill, removed and put back.
     - the next ECO on the revision 2.0 database; README
     - fixed in the scripts and tried on a stand-in base made from the
       release 1.0 database (``runs/eco_scripts_spares.rst``): the same 90
       gates swept, every spare kept, and decap listed, removed and put
       back. Open: no ECO has run them on a revision 2.0 database
   * - F3
     - Conservative models were to be judged on the read-back's twelve
       arcs (the worst port of three groups, functional mode, SS and FF).
       ``ph_data``, the AHB-Lite outputs, ``hresetn``, the TAP and scan
       ports, TT and every other port were not compared, and
       ``write_timing_model`` uses the late clock-to-output table for the
       early one. Dropping the 30 ps margin request on that evidence would
       remove the integration's guard band. Writing the models with port
       drivers adds 25 ps to every arc instead.
     - serious
     - The read-back compares every port, each on its own, for setup and
       hold at SS, TT and FF. The specification states how the pessimism
       enters the models. The 30 ps request stays in the integration notes
       until that full read-back passes.
     - the full read-back on the revision 2.0 views
     - open: the read-back compares 525 ports at SS, TT and FF for setup
       and hold, and every arc but one is within 0.01 ps. ``scan_in[23]``
       setup at SS is 64.5 ps pessimistic, because the lockup latch at the
       head of chain 23 borrows in flat timing. Closed in revision 2.1:
       the model writer measures a latch-ended setup as flat timing does,
       both read-backs of the release 2.1 complete run pass with every arc
       within 0.01 ps, and the integration notes no longer ask for the
       30 ps
   * - F4
     - The draft called the all-layer cone-copy flow the way for later
       changes, while a metal-only base is the reason for a new mask set.
       Nothing would show that the spare mix, its spacing or pin access in
       the crowded west band serve a metal-only change, and dont_touch
       spares refuse reconnection (ODB-0369).
     - serious
     - Revision 2.0 claims the spare cells and their placement only. The
       metal-only path (frozen base layers, spares reconnected by a script
       that clears their dont_touch) is a job of its own on the 2.0
       database, and the README lists it as open.
     - the first metal-only ECO on revision 2.0
     - open at revision 2.0. Closed in revision 2.1, the first metal-only
       ECO on the 2.0 database: seven spare gates and a tie of two
       clusters carry the change, sign-off's frozen check holds the base
       layers and V4 to M9, and the spare flops have not yet been used
   * - F5
     - The log count proof read the patched copy's ``mq_log``, which
       leaves the repository with revision 1.1. The checks need the 2.0
       identity. Spares are legalized again after the place stage, so
       their spacing must be measured on the final database. Decap placed
       before the routed database's repair blocks its legalizer
       (DPL-0037). The 1.1 targets cite make targets that leave the
       repository.
     - minor
     - The proof reads ``rtl/``, the checks take the 2.0 IDCODE and ID,
       spare spacing and cluster membership are measured on the final
       database, decap goes in after the last placement change and before
       the last detailed route, and the 1.1 figures are marked as judged
       at their release commit.
     - the revision 2.0 complete run and the README
     - fixed: the proof reads ``rtl/mq_log.sv``, the checks take IDCODE
       0x34D5101F and ID version 0x03 from ``make``, the layout metrics
       measure the spares on the final database (farthest cell 15.6 µm,
       cluster members within 1.9 µm), decap goes in after the timing
       ECO's hold repair and before a full detailed route, and the README
       marks the 1.0 and 1.1 figures as judged at their release commits

Review of the revision 2.1 change request
=========================================

The change request for revision 2.1 (a metal-only ECO on the release 2.0
mask set: the log trigger re-arms only on a rising LOG_ARM, and the ID and
IDCODE versions go to 4) was read against the requirements, the released
RTL, interface, flow, the project's checks and the sign-off rules before
work started. No requirement was eased. The outcomes are from the runs
named in ``runs/revision_2_1.rst`` and the complete run named in the
README. The make targets and ``eco/eco2/`` files named below are at the
release 2.1 commit (3bc719e).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - G1
     - The draft planned a spare flop as a new register holding the
       LOG_ARM of the load before. ``armed`` in ``mq_log`` already holds
       it: it resets to 0 and takes ``log_arm`` at every load and at
       nothing else. A new register stops the cone comparison (a patched
       register that matches no released one), sits on no chain, so full
       scan no longer covers every flop while the layout metrics skip
       ``spare_*`` by name, and fails the IR annotation.
     - serious
     - The rule clears TRIGGERED and FROZEN on a load with ``log_arm`` =
       1 while ``armed`` = 0. No new register and no spare flop.
     - the cone comparison, the spare use table, the unit bench and the
       re-arm proof
     - fixed: the cone comparison of the two revisions lists exactly
       ``u_log.armed``, ``u_log.triggered``, ``u_log.frozen``,
       ``u_tap.dr_shift[28]`` to ``[30]`` and ``ahb_hrdata[8]`` to
       ``[10]``; the spare use table lists seven gates and a tie, no
       flop; the re-arm proof passes on the patched ``mq_log`` and fails
       on the 2.0 one
   * - G2
     - The hand-off listed only a mask list and the spare view. The 2.1
       GDS has reconnected spares, so a chip-level LVS against the 2.0
       netlist fails at each of them, and the ID change adds spare gates
       and wire on ``ahb_hrdata[10:8]``, so the 2.0 late model is
       optimistic there.
     - serious
     - The full view set is written from the 2.1 database, with the
       spare view marking the used spares, and the integration notes
       match it.
     - ``make views-eco2``, ``make readback-eco2`` and sign-off LVS of
       the 2.1 level
     - fixed: see the README's revision 2.1 section for the views, the
       read-back and the LVS verdict of the complete run
   * - G3
     - A fabric reset alone sets CONTROL to 0, and its automatic transfer
       loads LOG_ARM = 0 (disarm, FROZEN kept). A driver that restores
       ENABLE and LOG_ARM = 1 together makes a rising LOG_ARM, which
       clears a frozen log before it is read, and the driver cannot see
       FROZEN until the first snapshot after the reset.
     - serious
     - The interface states the order after a fabric reset: restore
       ENABLE with LOG_ARM = 0, wait for a snapshot, read LOG_STATUS and
       the log, then load LOG_ARM = 1. The reference model has the case.
     - the top bench's ``resets`` run
     - fixed: the run freezes the log, resets the fabric alone in
       mid-traffic, restores in that order and compares the log with the
       model; it fails on the 2.0 RTL. Restoring ENABLE and LOG_ARM = 1
       together is checked in the model's self-check only
   * - G4
     - An MBIST run overwrites the log but left TRIGGERED and FROZEN set.
       With the 2.1 rule a load over LOG_ARM = 1 keeps them, so MBIST data
       would read as a frozen transient record.
     - serious
     - An MBIST run clears TRIGGERED and FROZEN and disarms the trigger.
       The interface states what a load during the run does, and the
       table of where requests meet has the case.
     - the top bench's ``mbist`` run, the log unit bench and the re-arm
       proof
     - fixed: the run freezes the log, runs MBIST, then loads 1 over 1
       and 0 then 1, and fails on the 2.0 RTL. A load in the last cycle of
       a run is reached only by the unit bench and the proof, so a mutant
       that puts the MBIST clear ahead of the load survives the top bench
       (specification, section Log re-arm proof)
   * - G5
     - The tie nets are dont_touch as well as the gates, so reconnection
       stops (ODB-0372, ODB-0373) unless the script clears the flag on the
       nets it takes, and the layout metrics must tell used spares from
       free ones. A load in the cycle an entry triggers cannot happen at
       the top level. The keep-rule proof reads the patched copy while the
       count proof keeps reading ``rtl/``.
     - minor
     - The reconnection script clears dont_touch on the used spares and
       their tie nets only, and the layout metrics take the used spares
       from the spare use table. The trigger-cycle load is in the unit
       bench and the proof, and the top bench loads in the ``cor_valid``
       cycle of the triggering entry. Each proof names its source.
     - the ECO run, the layout metrics with a fault of a used spare
       missing from the table, the unit bench and both proofs in CI
     - fixed: ``eco/spare_patch.tcl`` clears the flag on the seven used
       gates and the ties and tie nets of clusters 4 and 8 only, and the
       finish sets it again on every other spare; the layout metrics
       check each used gate against its row and fail with
       ``spare_08_nor2/A is not tied to its cluster's tie`` when that row
       is removed (``metrics_spare_use`` fault); both proofs print the
       source they read

Review of the revision 3.0 change request
=========================================

Revision 3.0 is an all-layer mask set with the function of revision 2.1,
the ID version raised to 5, and a lower workload power from clock gating.
It comes in two parts, and the testbench is locked between them. Part one
folds the 2.1 function into the sources, signs off their layout and
measures where the workload power goes. Part two gates the clocks. A
first draft of the change request recovered leakage by swapping LVT cells
for RVT by slack. It was read against the requirements, the released flow
and the kit's Liberty before work started and withdrawn (H1 to H6). The
request that replaced it was read against the requirements, the released
RTL, flow, constraints, the kit's SRAM models and the sign-off rules
(J1 to J6). No requirement was eased. The outcomes of part one are from
the runs named in ``runs/revision_3_0.rst``, ``runs/power_baseline.rst``
and the README, and an outcome marked "part two" is carried into the
clock gating plan (specification, section Clock gating).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - H1
     - The draft deleted the 2.1 level's files while its limits were
       still locked, so the lock check of ``make ci`` would fail on every
       landing.
     - serious
     - The 2.1 level's limits left the lock before the fold, and the fold
       removes the level whole: ``eco/eco2/``, its make targets and
       ``signoff/mesquite_eco2.toml`` with its limits. Release 2.1
       rebuilds from its release commit.
     - sign-off's lock check in ``make ci``
     - fixed: CI (``make ci``, whose lock check passed 2 of 2) passed on
       clean clones after the fold, with ``mesquite`` as the only level
   * - H2
     - Bars taken from the 2.1 layout fail on a fresh build of the same
       method, which passes at 0 ps of setup and +5.0 ps of hold in its
       ECO stage, before any change is made.
     - serious
     - Bars are taken endpoint by endpoint from the database just before
       the change.
     - the clock gating plan's timing rules
     - part two. The part one layout is that database
   * - H3
     - The swap stage undid a batch only for setup at SS, while RVT flops
       need up to 7 ps more hold at FF, and the SRAM clock copies sit
       outside the tree builder.
     - serious
     - Withdrawn with the Vt swap. Every change is timed for hold at FF
       in every mode, and every clock buffer counts as the tree.
     - the power split's clock tree class, the plan's timing rules
     - carried: the power split counts the 10 SRAM clock copies, 14
       delay buffers and the ``tck`` inverter of the HEAD layout as the tree
   * - H4
     - A slack-room estimate that credits one path's slack to every cell
       on it sets the target too high.
     - serious
     - A target comes from a measurement or a trial of the change
       itself.
     - ``scripts/gating_estimate.py``, the plan's placed trial
     - carried: the estimate prices each gate from measured cells and
       measured activity, and part two places a trial before the
       complete run
   * - H5
     - Standard-cell leakage is negligible in this kit (0.74 mW at SS for
       every cell as a leaky LVT flop), and the SRAMs' 1.29 mW comes from
       a typical-only Liberty read at every corner.
     - serious
     - The leakage job was dropped. SRAM figures are marked as
       estimates wherever they are reported.
     - ``runs/power_baseline.rst``
     - fixed: the power split shows the SRAM rows as estimates, with the
       SRAM leakage of 1.29 mW next to every other cell's 0.03 mW at TT
   * - H6
     - The own checks and two faults held the 2.0 identity. The kit has
       no Liberty for decap, tap and fill. A unit split of a flat netlist
       needs a rule. Spare flops and the tree are fixed LVT cells.
     - minor
     - The identity is raised with the fold everywhere it is held. The
       power report names the classes it cannot price and states its
       attribution rule.
     - the faults ``reset_correction_port`` and ``scan_sample_break`` in
       sign-off, ``make check-scan-sample``, ``make checks``, the power
       split
     - fixed: ID 0x4D5105xx and IDCODE 0x54D5101F in the RTL, the bench, the
       unit benches, the Makefile's expected identity,
       ``check-scan-sample`` and both faults, which sign-off's faults
       check ran on the HEAD layout (12 of 12); the power split names 42,747 decap,
       4,855 tap and 39,211 fill cells as unpriced and states its rule
   * - J1
     - The draft took 33 mW of the 48.18 mW as cells and clock. The SRAM
       models charge 1.345 pJ per clock edge whatever the chip enable,
       and every macro clock hangs on the free tree, so the ten macros
       take about 21.5 mW of clock energy.
     - serious
     - The baseline reads the split from sign-off's own figures first.
       Each macro gets a clock gate enabled by its wrapper's chip enable,
       MBIST's included, built into the tree with the SRAM input hold in
       view. Every SRAM figure is marked as an estimate.
     - ``scripts/power_split.py`` on both layouts, the plan
     - fixed: on the HEAD layout the SRAM clock pins take 21.5 mW of
       48.20 mW (estimate); the plan gates all ten macros
   * - J2
     - An idle measure from enable duty sees nothing in registers that
       load in every cycle (the lanes, the capture write register), and a
       gate enabled by ``capture_open`` itself is one cycle late.
     - serious
     - Idle counts the cycles whose loaded value is never used, and each
       enable is the next state of the condition.
     - ``scripts/register_activity.py``, the plan
     - fixed: the activity run finds the lanes used in 64.0 and the capture
       write register in 32.0 of 160 cycles; the plan's enables are the
       next state of their conditions
   * - J3
     - The floorplan sizes the core from the synthesized area, and with
       1,160 to 1,450 hold multiplexers gone the die snaps under the
       locked minimum.
     - serious
     - Revision 3.0 keeps the released die, pins and bump feed points.
       Utilization is reported as measured.
     - the floorplan log of the HEAD build, the plan
     - fixed for part one: the HEAD floorplan gave the released die
       (124.416 µm by 185.760 µm) from 10,530 µm² of synthesized cells.
       Part two takes the die from the released outline
   * - J4
     - The worst path needed LVT swaps in 2.0, gating puts its launch and
       capture registers behind different gates, and gating renames
       endpoints.
     - serious
     - The gated RTL is timed at placement and after the tree before the
       complete run. SLVT may be used within the 28% cap. Slack is
       compared between registers matched by name, with the worst
       register-to-register setup at SS and hold at FF each at least
       +5 ps.
     - the plan's timing rules
     - part two
   * - J5
     - A saving subtracted from 2.1's 48.18 mW does not hold for a
       rebuilt layout, and the estimate left out balancing and hold
       buffers.
     - serious
     - The goal is set from part one's own sign-off figure less the
       estimate with a stated allowance, and the estimate counts the
       balancing and hold buffers.
     - ``runs/signoff.csv``, ``scripts/gating_estimate.py``
     - fixed: HEAD power_mw 48.20 mW in ``runs/signoff.csv``; estimate
       19.36 mW, 16.74 mW with the allowance, so part two's goal is at
       most 31.46 mW
   * - J6
     - A dump in the bench breaks its rules, the 2.1 instance table had
       to be written before the level left, and a locked bench cannot
       answer a new survivor.
     - minor
     - Activity comes from a wrapper top, the bench changes only by the
       2.1 patch and the two identity constants, the 2.1 figures are
       taken first, and a real survivor is listed and answered in a later
       revision of the bench.
     - ``tests/power/activity_top.sv``, the sign-off power run of the 2.1
       database, the fold commit
     - fixed: ``tb/`` differs from the release 2.1 patched copy by the ID
       prefix and IDCODE constants only, and ``tests/cases/`` is
       unchanged; the 2.1 power run was taken before the fold commit;
       the three mutant survivors are those of every earlier revision

Review of the revision 3.0 change request, part two
====================================================

The order for part two (the gating RTL, a placed trial, the complete run
on the released die and release 3.0) was read by one reviewer against the
requirements, the part-one plan and baseline, the flow, the kit's ICG
and SRAM tables and the sign-off rules before it was filed. No
requirement was eased. The outcomes are from the runs named in
``runs/revision_3_0_trial.rst`` and the README's Release 3.0 section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - K1
     - An ICGx1 in place of each ``sram_clock_buffer_N`` gives about
       230 ps of slew at TT on a 25 fF macro clock pin against the limit
       of 60 ps, and arrives 45 to 60 ps later at FF, taking the +9.1 ps
       of hold on the worst macro input and setup from the read paths.
       Hold buffers on the 484 macro inputs were not in the estimate.
       The plan had the input hold effect reversed.
     - serious
     - The plan's text was corrected first. The flow swaps each macro
       gate for an LVT ICGx8DC beside the macro's clock pin, hung where
       the leaf copy hung, with a window of ±35 ps around the free
       registers' mean clock. The trial reports clock pin slew, input
       hold, read setup and the hold buffers at macro inputs.
     - ``runs/revision_3_0_trial.rst``, sign-off slack and electrical,
       ``make layout-metrics``
     - fixed in the trial: clock pin slew at most 35.7 ps at SS and
       24.3 ps at TT, macro clocks −2.3 to +32.6 ps from the free mean,
       input hold at FF at least +15.7 ps, read setup at SS at least
       +540.7 ps, 274 hold buffers at macro inputs within 5.17% of the
       logic area; on the third complete run's final database, slew at
       most 34.7 ps at SS, input hold +6.1 ps at FF, read setup
       +540.8 ps, 299 hold buffers at macro inputs within 5.19%
   * - K2
     - A release with SIGNOFF PASS cannot carry the power goal or a
       mutant survivor in a pending list, and a tb/pending beside
       signoff/pending stops sign-off.
     - serious
     - One list, ``signoff/pending``. A survivor within sign-off's bar
       goes in the run record and the README, not in the list.
     - sign-off's mutants and goals checks
     - fixed: no tb/pending; the mutant survivors of the gated RTL (28
       of 30 and 16 of 20 caught) are listed in the README
   * - K3
     - Part one's endpoint slacks as the trial's bar would stop the
       complete run on shifts that break no target.
     - serious
     - The bar is the worst register-to-register setup at SS and hold
       at FF, per mode, at least +5 ps on the routed database, and on
       the trial with an allowance measured on part one's own stages.
     - ``runs/revision_3_0_trial.rst``
     - fixed: allowance setup +18.0 ps and hold −6.3 ps from part one's
       clock tree stage to its final database; the second trial met the
       bar in every mode
   * - K4
     - ``runs/signoff.csv`` holds part one's 48.20 mW, so a fresh-clone
       release fails its record check unless a 3.0 run is recorded
       first; the floorplan check's placed window may read under 50% on
       the fixed die.
     - minor
     - The complete run in the working build records before the release
       commit, the tree is built through every gate, and the
       specification states the placed and final utilization of the
       fixed die.
     - ``make signoff SIGNOFF_ARGS=--record``, ``make check-floorplan``,
       ``make layout-metrics``
     - fixed: placed utilization 51.5% and final 54.54% on the fixed die
       (checks pass); sign-off of the layout of b31a423 was recorded
       (SIGNOFF PASS, 29 passed) before any release-bar run
