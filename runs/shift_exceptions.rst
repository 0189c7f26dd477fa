Shift hold exceptions at scan flops' D pins
===========================================

In shift mode ``scan_en`` is held high by case analysis, yet the ASAP7
SDFH cells' Liberty keeps an unconditional setup and hold arc on D beside
its ``!SE`` arcs. The D pins therefore stay timed, and the paths that
cross between ``clk`` and ``hclk`` into them miss hold by the 500 ps of
tester skew that the shift constraints add. In shift every scan flop
takes SI, so D captures nothing and these checks are false.

Until this run the two exceptions were written ``-through`` the D pins,
and sign-off's exceptions check reported both as matching no path, in
every complete run. The pending row guessed that the check looked for the
paths after the exception had removed them. This record replaces that
guess with what the check saw.

What the check saw
------------------

The check's shift sessions leave a facts file beside their logs
(``timing/shift/CORNER/audit.tsv`` under the sign-off's output folder). In
the third complete run (commit 7aaa25f) it lists, for the two lines of
the old ``constraints/shift.sdc``::

    covers  set_false_path  .../constraints/shift.sdc:27  0
    covers  set_false_path  .../constraints/shift.sdc:28  0

The same file lists 10,133 scan flop D pins as data pins, and its session
holds every false path back while it counts what each one covers. So the
paths were there when it looked.

The same query in an own OpenSTA session
----------------------------------------

The query was repeated in OpenROAD on that run's final database, with its
SS SPEF and Liberty, and ``constraints/shift.sdc`` read without the two
exceptions (4,993 scan flop D pins, 406 of them clocked by ``hclk``):

=========================================================  ===========  ===========
Query                                                      clk to hclk  hclk to clk
=========================================================  ===========  ===========
``report_checks -path_delay min -through`` D pins          no paths     no paths
``find_timing_paths -through`` D pins (min and max)        421 ends     0 ends
``find_timing_paths -path_delay min`` between the clocks   212 ends     99 ends
of which end at a scan flop D pin                          210          97
``find_timing_paths -path_delay min -to`` D pins           210 ends     97 ends
=========================================================  ===========  ===========

A ``-through`` list that holds only endpoint pins is not a reliable filter
for OpenSTA's path queries: ``report_checks`` finds nothing, and
``find_timing_paths`` finds paths in one direction only. As exceptions the
same lines did remove the paths, which is why the flow and sign-off's
slack check were clean with them. The check counts by path query, and so
found none.

Sign-off's timing without the exceptions
----------------------------------------

``signoff run --only timing`` on the third run's layout, with a copy of
the shift constraints that leaves the two exceptions out (signoff 1.6d,
own output folder):

======  ============  ============  ===========================  ==============
Corner  Setup (ps)    Hold (ps)     Worst hold endpoint          Endpoints miss
======  ============  ============  ===========================  ==============
SS      +421.9        -611.2        ``u_core_regs.q_phase[14]``  307 of 10,551,
                                    D from ``config_data[41]``   131.8 ns in all
TT      +441.0        -583.5        ``u_core_regs.q_phase[12]``  307, 138.7 ns
FF      +455.1        -576.4        ``hresetn`` to               307, 143.6 ns
                                    ``u_fabric_reset_sync``
                                    ``.first_stage`` D
======  ============  ============  ===========================  ==============

The slack check fails on shift hold at all three corners, and every other
mode is unchanged. The exceptions are needed.

The endpoint form
-----------------

``constraints/shift.sdc`` now writes them as endpoint exceptions: hold
only, in shift only, ``-from`` the launching clock ``-to`` the D pins of
the capturing clock's scan flops (found with ``all_registers
-edge_triggered -clock``, so that lockup latches keep their checks). Each
has its reason in a comment right above it. On the same layout the check
then read:

====================================  ======================  ==============
Line                                  Covers (check's facts)  Verdict
====================================  ======================  ==============
``-from clk -to`` hclk scan D pins    211 pins                matched
``-from hclk -to`` clk scan D pins    97 pins                 matched
====================================  ======================  ==============

The first try failed only because the reason stood above the procedure
that finds the pins, not right above each command (``2 of 37 exceptions
have no reason``). In that run slack passed in every mode at every corner
(hold +5.3 ps at FF). With a comment above each command, ``exceptions``
passed (3 of 3 items), and the pending row was removed.

The new form selects the same paths, so the flow's repair did not change.
A rebuild of that clone with the new constraints gave placed, scan, hold
and routed databases identical to the third run's, byte for byte.
