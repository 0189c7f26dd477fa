Own checks on damaged inputs
============================

The project's own checks cover what the sign-off command does not measure:
the four-state reset simulation (``scripts/reset_xcheck.sh``), MBIST and
the TAP on the final netlist (``scripts/mbist_netlist.sh``), the scan shift
(``scripts/scan_shift.sh``), the layout metrics
(``scripts/layout_metrics.tcl``), the floorplan check in CI
(``scripts/check_floorplan.tcl``) and the RTL bench from random starts
(``scripts/rtl_random_start.sh``). Each of them was run once on a
deliberately damaged input and failed, and each passed on the good input.
The static IR drop script is not covered here.

The damaging scripts are in ``tests/faults/``. None of them writes into
``build/flow``: each writes a damaged copy under ``build/faults/NAME/``.
All inputs came from the build whose layout metrics equal those of the
third complete run (53.62% utilization, 57,937 cells, 24 chains of 208
and 209 flops).

Fault entries
-------------

A check that takes seconds to a couple of minutes is entered as a
``[[fault]]`` in ``signoff/mesquite.toml``, so that sign-off's faults
check plants it on every complete run. Sign-off writes the damaged copy
with the fault's build in a copy of the project, runs the own check as the
fault's command, and requires the quoted text in its output and a failing
exit status. Sign-off
also runs the same command on a clean copy of the project, where it must
pass. For that reason the command names its input through
``tests/faults/pick.sh``, which returns the damaged copy where the build
wrote one and the good input otherwise.

Note that a damaged copy left by hand under ``build/faults/NAME/`` in the
real build folder is copied into the clean copy as well, and the clean run
then fails. Remove such a file before a sign-off run.

The entries were run from a copy of the repository whose build folder,
like the real one, is over 3 GB, so that sign-off copies only the small
files and those that the configuration names (hence the ``needs`` lists)::

   signoff run signoff/mesquite.toml --only faults -j 4 --out build/faults/signoff

It ended ``PASS  faults       8 of 8 items passed, 129 s``.

===========================  ==============================================  ========================================
Fault                        Damaged input                                    Text required (``says``)
===========================  ==============================================  ========================================
``reset_correction_port``    ``cor_data`` loses its reset value (patch of     ``unknown: cor_data``
                             ``rtl/mq_jones.sv``)
``scan_sample_break``        scan input of ``f2`` tied low in the sample      ``at scan_out[0]: expected 4 flops``
                             netlist
``metrics_utilization``      3,986 unplaced BUFx24 added to the final         ``FAIL utilization``
                             database (1,743.5 µm²)
``metrics_slvt_share``       23,174 RVT cells swapped to their SLVT twins     ``FAIL SLVT cells``
``metrics_hold_area``        all 3,640 hold buffers swapped from BUFx2 to     ``FAIL hold buffers``
                             BUFx12f
``metrics_chain_count``      chain 23 of the chain list split into two        ``FAIL scan chains 25``
``metrics_chain_balance``    last 8 flops of chain 0 moved to chain 1         ``FAIL scan chain lengths``
``floorplan_window_orient``  window RAM 0 turned from MY to R0 in the         ``FAIL  window RAM 0 R0 (wanted MY)``
                             placed database
===========================  ==============================================  ========================================

Four-state reset
~~~~~~~~~~~~~~~~

The patch ``tests/faults/reset_correction_port.patch`` removes
``cor_data <= IDENTITY`` from the reset branch of the port registers, so
``cor_data`` stays unknown until the first update. The check runs on the
patched RTL:

.. code-block:: text

     unknown: cor_data = xxxxxxxxxxxxxxxxxxxxxxxx at 20.000 ns
   RESET XCHECK FAIL: 1584 of 7576 output samples unknown, 0 value mismatches
   RESET XCHECK FAIL: 0 of 1 runs passed on rtl

On the clean copy it printed ``RESET XCHECK PASS: 7576 output samples after
reset, 0 unknown``. A first attempt, which removed the reset of the AHB
word select in ``mq_ahb_regs``, was not caught. The read multiplexer is a
``case`` on the word select, and Icarus takes its default branch for an
unknown select, so ``ahb_hrdata`` read zero instead of unknown. The check
cannot see an unknown that only passes through a ``case`` statement.

Scan shift on the sample netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/faults/tie_pin.sh`` ties the scan input of ``f2``, the flop after
the lockup latch of chain 0, to ``1'b0`` in a copy of
``tests/checks/scan_sample.v``:

.. code-block:: text

     ERROR: chain 0 at scan_out[0]: expected 4 flops, inverted 0; no delay matches, 68 unknown samples
   SCAN SHIFT FAIL: 1 errors in 2 chains
   SCAN SHIFT FAIL: 0 of 3 skews passed on build/faults/scan_sample_break/scan_sample.v

The clean copy printed ``SCAN SHIFT PASS: 2 chains, 7 flops, at 3 skews on
tests/checks/scan_sample.v``.

Layout metrics
~~~~~~~~~~~~~~

Each damaged database or chain list fails its own line and leaves the
others passing, except the split chain, which also fails the balance line.

.. code-block:: text

   layout_metrics: FAIL utilization 61.62% (limit 50 to 58%, target 54%, 10 of 10 macros)
   layout_metrics: FAIL SLVT cells 40.00% (23174 of 57937, limit 28%)
   layout_metrics: FAIL hold buffers 11.91% of cell area (3640 buffers, 955.3 um2, limit under 8%)
   layout_metrics: FAIL scan chains 25 (limit 24)
   layout_metrics: FAIL scan chain lengths 104 to 208, spread 100.00% of the shortest (limit 2%)
   layout_metrics: FAIL scan chain lengths 200 to 216, spread 8.00% of the shortest (limit 2%)

The hold-buffer fault raises utilization to 56.78%, which still passes.
On the good database and chain list every line passed:

.. code-block:: text

   layout_metrics: PASS utilization 53.62% (limit 50 to 58%, target 54%, 10 of 10 macros)
   layout_metrics: PASS SLVT cells 0.00% (0 of 57937, limit 28%)
   layout_metrics: PASS hold buffers 3.62% of cell area (3640 buffers, 265.4 um2, limit under 8%)
   layout_metrics: PASS scan chains 24 (limit 24)
   layout_metrics: PASS scan chain lengths 208 to 209, spread 0.48% of the shortest (limit 2%)
   layout_metrics: all checks passed

Floorplan
~~~~~~~~~

``tests/faults/floorplan_orient.tcl`` turns window RAM 0 to R0 about its
origin, which also moves it into its pair channel:

.. code-block:: text

   check_floorplan: FAIL  window RAM 0 R0 (wanted MY), FIRM, at 30.554 141.600, pins on M4 tracks
   check_floorplan: FAIL  window row 0 pair 0 channel 1.640 um (target 10.0)
   check_floorplan: FAIL  no row inside a macro halo of 1.08 x 0.54 um (158 found)
   check_floorplan: FAIL  pair channel beside window RAM 0: 0 taps, 0 blockages
   check_floorplan: FAILED 4 checks

The clean copy printed ``check_floorplan: PASSED``.

The entries ``floorplan_scan_chains`` and ``floorplan_scan_balance`` set
``scan_chains`` to 25 and 120 in a copy of the scan settings written by
``tests/faults/scan_setting.sh``, which the check reads through
``SCAN_SETTINGS``. On a placed database of the current sources (5,004
chain flops) they failed ``scan chains 25 (limit 24)`` and ``scan chain
lengths 41 to 42 from 5004 flops, spread 2.44% of the shortest (limit
2%)``. Note that the stitch cuts lengths that differ by at most one flop,
so the balance line fails only below 50 flops a chain, and the balance
entry fails the chain count as well. Both entries were then judged by
sign-off's faults check in the fifth complete run of revision 3.0
(``faults 14 of 14 items passed``).

Runs by hand
------------

MBIST and the scan shift on the final netlist take about 11 and 3 minutes
a run, too long to run twice in every sign-off run, so each ran once by
hand on a damaged copy of ``final.v`` written by ``tests/faults/tie_pin.sh``,
and once on the good netlist.

MBIST and TAP
~~~~~~~~~~~~~

The D input of ``u_mbist.fail[3]`` is tied low, so a defect in window RAM 3
is never flagged::

   tests/faults/tie_pin.sh build/flow/final/final.v build/faults/mbist_fail_bit/final_mbist_fail_bit.v 'u_mbist.fail[3]$_SDFFE_PP0P_' D
   scripts/mbist_netlist.sh build/faults/mbist_fail_bit/final_mbist_fail_bit.v

.. code-block:: text

   mbist_netlist: window models, defect g_ram[3]., expect 008: MBIST NETLIST FAIL: 1 errors, fail bits 000, expected 008 (162 s, window.g_ram3.log)
   MBIST NETLIST FAIL: 10 of 11 runs passed on build/faults/mbist_fail_bit/final_mbist_fail_bit.v

On the good netlist:

.. code-block:: text

   MBIST NETLIST PASS: 11 of 11 runs on build/flow/final/final.v

Scan shift
~~~~~~~~~~

The scan input of ``u_track.u_kalman.gradient[3][15]``, position 100 of
chain 5, is tied low::

   tests/faults/tie_pin.sh build/flow/final/final.v build/faults/scan_break/final_scan_break.v 'u_track.u_kalman.gradient[3][15]$_DFFE_PP_' SI
   scripts/scan_shift.sh build/faults/scan_break/final_scan_break.v build/flow/scan/chains.txt

.. code-block:: text

     ERROR: chain 5 at scan_out[5]: expected 208 flops, inverted 0; no delay matches, 0 unknown samples
   SCAN SHIFT FAIL: 1 errors in 24 chains
   SCAN SHIFT FAIL: 0 of 3 skews passed on build/faults/scan_break/final_scan_break.v

On the good netlist:

.. code-block:: text

   SCAN SHIFT PASS: 24 chains, 4993 flops, at 3 skews on build/flow/final/final.v

RTL bench from random starts
----------------------------

``make check-random-start`` builds the RTL bench with Verilator as sign-off
does, with ``--x-initial unique --x-assign unique``, and runs each of the
12 bench runs from three random starts (``+verilator+rand+reset+2
+verilator+seed+N``, N = 4, 8 and 16). Each run must end with ``BENCH PASS``
and print no assertion failure. The core's assertion on LATENCY and
APPLY_DELAY is qualified by the synchronized core reset, which is random
for the first two ``clk`` edges, so the bench now turns assertions off at
time zero and on again in its power-on reset, after 60 ns of reset.

The script also builds a copy of the RTL in which the crossing register
carries APPLY_DELAY with its top bit set, and runs ``+test=configuration``
on it. That run must stop on the core's assertion:

.. code-block:: text

   rtl_random_start: illegal APPLY_DELAY, +test=configuration: caught, [1053000] %Error: mq_core_regs.sv:204: Assertion failed in mesquite_tb.dut.u_core_regs: 'assert' failed.
   RANDOM START PASS: 36 of 36 runs from random starts, and the illegal APPLY_DELAY fails mq_core_regs.sv:204

The first version of the script ran seeds 1 to 3. Those happen to start
with register values that do not trip the assertion, so they pass with and
without the change to the bench, and the check could not tell the two
apart. Seeds 4, 8 and 16 trip it at the first ``clk`` edge in every run
without the change, so they are now the script's default (``SEEDS``
chooses others):

==================  ===================  ===================
Seeds               Bench before         Bench after
==================  ===================  ===================
1, 2, 3             36 of 36 pass        36 of 36 pass
4, 8, 16            0 of 36 pass         36 of 36 pass
==================  ===================  ===================

.. code-block:: text

   rtl_random_start: seed 16 +test=workload: FAIL: [1000] %Error: mq_core_regs.sv:203: Assertion failed in mesquite_tb.dut.u_core_regs: 'assert' failed. (0.0 s)

The bench with the change also passed sign-off's design and bench checks
(14 of 14 and 17 of 17 items).

Spares and decap (revision 2.0)
-------------------------------

Revision 2.0 added spare cells and decap, and the checks that count them
were each run on a damaged copy of the revision 2.0 working build's final
database or chain list. Four are ``[[fault]]`` entries that every complete
run plants again:

===========================  ==================================================  =======================================================
Fault                        Damaged input                                       Text required (``says``)
===========================  ==================================================  =======================================================
``metrics_spare_on_chain``   ``spare_00_flop_0`` added to the end of chain 0     ``1 of 100 spare flops are on a chain``
                             of the chain list (``chain_list.py spare``)
``metrics_spare_tie``        input A of ``spare_00_nand2`` taken off its         ``spare_00_nand2/A is not tied to its cluster's tie``
                             cluster's tie
``metrics_spare_distance``   the 12 clusters between 82 and 122 µm up the        ``FAIL farthest cell``
                             die removed (144 cells)
``metrics_decap``            100 decap cells removed                             ``FAIL decap``
===========================  ==================================================  =======================================================

.. code-block:: text

   layout_metrics: FAIL scan chains hold 4994 flops, 0 of the database's 4993 scan flops are on no chain, 1 chain flops are not in the database, 1 of 100 spare flops are on a chain
   layout_metrics: FAIL spares: 50 clusters, 600 cells (82.4 um2, 1.12% of cell area), flops 96 on clk, 4 on hclk, 2 faults, first: spare_00_nand2/A is not tied to its cluster's tie
   layout_metrics: FAIL farthest cell 38.32 um from a spare cluster's centre (_76149_, limit 20 um)
   layout_metrics: FAIL decap 89.7% of the free sites, and every free site holds decap or fill

The first run of these entries in a sign-off run failed, because the
builds of the tie and distance faults could not take a pin off the
dont_touch tie nets (``ODB-0372``). The builds now clear dont_touch on
the net first, and each damaged copy was then checked by hand as above.
In the release 2.0 complete run the faults check passed 12 of 12 items,
these four included (``runs/release_2_0.rst``).

The chain trace of the scan and finish stages (``flow/check_chains.tcl``)
was run by hand on the scan database with the same damaged chain list:

.. code-block:: text

   check_chains: FAIL chain 0 position 208: spare_00_flop_0 is fed by 'spare_00_tielo' with parity 0, expected 'u_front.u_capture.write_data[188]$_DFF_P_' with parity 0
   check_chains: FAIL spare flop spare_00_flop_0 is on a chain or its scan input is fed by 'spare_00_tielo', not its cluster's tie
   check_chains: 100 spare flops left out by name, 0 other scan flops on no chain
   check_chains: 24 chains traced, 3 failures

The IR script counts a flop as an idle spare only when its name starts
with ``spare_`` and its data input is on a spare tie net. It was run by
hand on a copy of the final database in which
``tests/faults/ir_fake_spare.tcl`` had renamed the functional flop
``u_track.u_cordic.cosine[0]`` to ``spare_99_flop_0``, with the workload
activity of the good run (``IR_ACTIVITY``):

.. code-block:: text

   ir_drop: workload activity on 5077 of 5178 flops (4651 by name, 400 by flat offset, 26 one-hot) and 348 input ports, 100 spare flops idle with their clocks running
   ir_drop: FAIL 1 of 5178 flops have no workload activity, such as spare_99_flop_0 (all in build/faults/ir_fake_spare/ir/tracking.unmatched.txt)

On the good database the same script annotated all 5,078 functional flops
and passed.

Not covered
-----------

- The reset check on the synthesized and final netlists was not run on a
  damaged netlist. It uses the same bench and verdict as the RTL run.
- The fault commands quote lines of the checks' output. A change to that
  wording needs the ``says`` texts changed with it.
- The coverage and mutant checks were not rerun after the change to the
  bench. In a run from the zero start that sign-off uses, every assertion
  of the design is held off by an asserted reset during the first 60 ns,
  so the change is not expected to alter either result.
