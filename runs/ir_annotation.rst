Workload annotation of the IR drop's tracking case
==================================================

``make ir-drop`` solves the static drop of both rails in two cases. The
capture case sets every flop and net to 0.5 transitions per cycle. The
tracking case runs the bench's workload test, writes each register's
toggle rate and duty from its SAIF to ``workload_activity.txt``, sets
them on the flop outputs of the finished database and lets OpenSTA
propagate them through the logic. The figures below come from the
finished database of the third complete sign-off run
(``build/flow/final/final.odb``, RTL of commit f728e6e) and from a fresh
workload run of the same RTL, whose table equals the one that run wrote.

Cause
-----

The third complete run annotated 4,661 of 5,078 flops, and the script
passed as long as half of them were matched. The 417 unmatched flops
were of three kinds:

=============================================  =====  ======================================
Registers                                      Flops  Name in the layout and in the workload
=============================================  =====  ======================================
CORDIC ``x`` and ``y``                         318    ``x[40]`` and ``x[7][0]``
Kalman ``stokes`` and ``stokes_half``          82     ``stokes[0][40]`` and ``stokes[2][4]``
TAP, AHB data and core log state registers     17     ``u_tap.state[15]`` and none
=============================================  =====  ======================================

Since the RTL of f728e6e, ``x[1]`` and ``y[1]`` are no longer registers,
so ``x`` and ``y`` stay one variable in synthesis and their flops are
named by bit offset into the packed array. The synthesis log places
``x[2]`` at bits 159 to 140 and ``x[9]`` at bits 19 to 0, so element 0
is in the top bits, as an unpacked ``[0:9]`` array packs. No flop lies
at offsets 160 to 199, which are ``x[0]`` and ``x[1]``.

``stokes`` and ``stokes_half`` have three elements. Synthesis maps them
as memories and widens them to one word of four elements, named
``stokes[0]``, with element 0 in the bottom bits (``D = { $2848y $2843y
$2838y }`` for ``stokes_half[0] [74:0]``). The missing sign copies agree
with this order: offsets 21 to 23 in element 0, whose input has four
constant top bits, and two offsets in each of the other elements.

Synthesis recodes three state machines one-hot (``u_tap.state`` takes 16
flops for 4 bits). Their extra flops had no name in the workload. The 9
of their 26 flops whose index lies within the binary code were matched
to the binary bit of that index, which is a different signal.

Unmatched flops take OpenSTA's propagated default activity, which is
far above the workload's rate for registers that load 4 times in 160
cycles.

Fix
---

``scripts/ir_drop.tcl`` now takes each array's element count and width,
and each vector's width, from the names in the workload table, then
matches every flop by one of three rules:

* By name, as before.
* By flat offset. For an array of ``N`` elements of ``W`` bits,
  ``x[k]`` is element ``N - 1 - k / W`` and ``stokes[0][k]`` is element
  ``k / W``, in both cases bit ``k % W``.
* One-hot. A vector with more flops in the layout than bits in the
  workload is a recoded state register. Each state change toggles two
  one-hot flops and at least one bit of the binary code, so each of its
  ``S`` flops gets twice the code's summed toggle rate divided by ``S``,
  and a duty of ``1 / S``.

The tracking case prints how many flops it annotated by each rule, and
fails when any flop is left without activity. It writes the unmatched
ones to ``tracking.unmatched.txt`` in ``IR_DIR``. ``scripts/ir_drop.py``
stops the other case as soon as one fails, takes the bench folder from
``IR_BENCH``, and with ``IR_ACTIVITY`` reads a table written before
instead of running the workload again.

Results
-------

The run with the fix was the command of ``make ir-drop`` with
``IR_DIR`` and ``IR_BENCH`` set outside ``build/metrics``. It took 10 minutes, of which
the bench build and workload took 5. The figures before the fix are from
the script of commit 04a7acb on the same database and table, and equal
those of the third complete run. Drops include the 1.25 factor and are
given against 0.7 V.

=================  ===============  ===========  ================  ================
Case               Flops annotated  Power (mW)   VDD drop          VSS drop
=================  ===============  ===========  ================  ================
Tracking, before   4,661 of 5,078   46.89        16.1 mV, 2.30%    16.3 mV, 2.32%
Tracking, after    5,078 of 5,078   35.68        15.9 mV, 2.27%    15.9 mV, 2.27%
Capture            all, at 0.5      51.34        6.3 mV, 0.89%     5.4 mV, 0.77%
=================  ===============  ===========  ================  ================

The capture case has no annotation and did not change. The lines of the
run with the fix::

    ir_drop: u_ahb_regs.data_state has 7 one-hot flops for 3 bits, each at 0.03665 per cycle
    ir_drop: u_core_regs.log_state has 3 one-hot flops for 2 bits, each at 0.05402 per cycle
    ir_drop: u_tap.state has 16 one-hot flops for 4 bits, each at 3.014e-05 per cycle
    ir_drop: workload activity on 5078 of 5078 flops (4652 by name, 400 by flat offset, 26 one-hot) and 348 input ports
    ir_drop: tracking power 35.68 mW (cells 20.68 mW, 10 SRAMs at 1.50 mW), activity: workload run, all 5078 flops annotated
    ir_drop: note VDD tracking case at 44.6 mW drops 15.9 mV, 2.27%
    ir_drop: PASS VDD worst drop 6.2 mV, 0.89% of 0.7 V (limit 3.0%), design case capture at 64.2 mW
    ir_drop: note VSS tracking case at 44.6 mW drops 15.9 mV, 2.27%
    ir_drop: PASS VSS worst drop 5.4 mV, 0.77% of 0.7 V (limit 3.0%), design case capture at 64.2 mW
    ir_drop: all rails within the limit

The tracking power is back within 0.4 mW of the 35.29 mW of the second
complete run, but its drop fell by only 0.2 mV and stays well above that
run's 1.25% VDD and 1.37% VSS.

The tracking hot spot
---------------------

The worst node of both rails in the tracking case lies at (77.0,
182.8) µm, at the top edge of the core, over XOR2 cells in the cones of
``term_g2`` and ``term_g3`` in ``u_front.g_lane[2].u_lane``, which are fed
by the lane's ``a_received`` and ``a_magnitude`` registers. OpenSTA's
propagated activity on those XOR outputs reaches 16 to 25 transitions
per clock cycle, because the propagation adds up the transition
densities of an XOR's inputs through the whole cone. The 328 cells
within 12 µm of the node draw 1.13 mW. The capture case sets every net to
0.5 and has no such spot, which is why the tracking case drops more at
lower power. The tracking figure therefore remains pessimistic for a
reason other than the annotation. Why the second complete run's layout
dropped less at the same power was not traced.

Bad input
---------

A copy of the workload table with one register renamed must fail the
check. ``tests/faults/ir_renamed_register.py`` writes
``build/faults/ir/workload_activity.txt``, a copy of
``build/metrics/ir/workload_activity.txt`` in which the 18 bits of
``u_track.u_cordic.cosine`` are named ``cosine_renamed``. It was run by
hand on a copy of the project and database::

    $ python3 tests/faults/ir_renamed_register.py
    ir_renamed_register: 18 bits of u_track.u_cordic.cosine renamed in build/faults/ir/workload_activity.txt
    $ env IR_ACTIVITY=build/faults/ir/workload_activity.txt IR_DIR=build/faults/ir make ir-drop
    ir_drop: workload activity on 5060 of 5078 flops (4634 by name, 400 by flat offset, 26 one-hot) and 348 input ports
    ir_drop: FAIL 18 of 5078 flops have no workload activity, such as u_track.u_cordic.cosine[0], u_track.u_cordic.cosine[10], u_track.u_cordic.cosine[11] (all in build/faults/ir/tracking.unmatched.txt)
    ir_drop: FAIL the tracking case failed, see build/faults/ir/tracking.log
    make: *** [Makefile:175: ir-drop] Error 1

The failing run took under 30 seconds. It is not entered as a
``[[fault]]``, because the sign-off first runs a fault's command on an
undamaged copy, where the same command with the undamaged table solves
both cases in about 5 minutes.

Not checked
-----------

* The one-hot rule is a bound shared evenly. The workload's SAIF holds
  only the binary bits, so the true rate of each state flop is unknown.
  The three registers draw little in this workload.
* The offset rules were confirmed against the synthesis log of this
  netlist only. An array of another shape, or a change in synthesis,
  shows up as unmatched flops and fails the check.
* ``WORKLOAD=estimate`` still annotates nothing and is labelled an
  estimate.
