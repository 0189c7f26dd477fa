Release 2.1: the complete run
=============================

``make release`` ran in a fresh clone of commit 1cd1b9a with a build
folder of its own, which started empty, at 8 threads. It took 125 min 53 s
and built everything from committed files: the 2.0 flow from synthesis to
GDS, the 2.1 ECO, both sign-off levels against the release bars with the
project's own checks beside them, the views and read-backs of both
revisions, the mask list and the pictures.

Layouts
-------

=========================  ========  ==================================
Stage                      Time      Result
=========================  ========  ==================================
2.0 synthesis to finish    62 min    final database MD5 854017a1, the
                                     release 2.0 database
Detailed route (2.0)       22 min    0 violations
Timing ECO with decap      25 min    as release 2.0
2.1 synthesis and cones    3 min     the nine endpoints of
                                     ``runs/revision_2_1.rst``
2.1 patch and route        11 min    80, 4 and 0 violations; 59,226 held
                                     nets unchanged
2.1 finish                 30 s      final database MD5 bbed8a08, equal
                                     to the working build's
=========================  ========  ==================================

Sign-off
--------

The release bars of both levels ran side by side::

   SIGNOFF PASS mesquite_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL mesquite (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
         fail metrics_spare_tie: the command exited with 1 and did not print "spare_00_nand2/A is not tied to its cluster's tie"

The layout metrics now check that a tie net's dont_touch matches its use,
and the spare tie fault cleared the tie net's flag to free the pin, so the
metrics reported the flag first. The fault script now sets the flag again
after freeing the pin (commit 3bc719e), which changes no input of either
layout. The clone was moved to 3bc719e and the release bars of
``mesquite`` ran again on the same layout::

   PASS  faults       12 of 12 items passed, 82 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 16 minutes. The slack of revision 2.1 against revision 2.0 in
every mode at SS, TT and FF, from these two release runs, is in
``runs/revision_2_1_slack.rst``: every worst slack is within 2.2 ps of 2.0,
and hold at FF is +5.2 ps in both.

Revision 2.1 against its goals, from the same run: cells added, removed,
moved and resized 0, nets rerouted 24 (goal at most 24), frozen 16 of 16
(base layers, ports, pins, pin order, outline, clock tree, and V4 to M9),
equivalence 5,078 of 5,078 registers and 165 of 165 outputs, RTL 5,038 of
5,219 registers proved and the rest on 64 random runs with no difference,
slack 84 of 84, routing, DRC and LVS clean, power 48.18 mW at TT, IR drop
1.17% (VDD) and 1.03% (VSS).

Own checks
----------

``make -k -j4 checks`` on both final netlists and databases, all passed:

=====================  ==============================  ==============================
Check                  Revision 2.0                    Revision 2.1
=====================  ==============================  ==============================
Log count proof        3 tasks (``rtl/mq_log.sv``)     the same proof
Log re-arm proof       not applicable                  3 tasks (patched ``mq_log``)
Four-state reset       3 of 3, 0 unknown of 7,576      3 of 3, 0 unknown of 7,576
MBIST and TAP          11 of 11, IDCODE 0x34D5101F     11 of 11, IDCODE 0x44D5101F
Scan shift             24 chains, 4,993 flops,         the same, on the 2.1 netlist
                       3 skews
Random starts          36 of 36                        36 of 36
Layout metrics         all pass, 54.16% / 53.78%,      all pass, the same figures,
                       SLVT 0%, hold buffers 3.73%     7 spares used as the table says
IR drop                capture 0.87% / 0.75%,          the same figures
                       tracking 1.65% / 1.52%
=====================  ==============================  ==============================

Views and read-back
-------------------

Both view sets have all 19 files. ``make readback`` and
``make readback-eco2`` passed: 525 ports at SS, TT and FF, setup and hold,
each within 0.01 ps of flat timing (limits -2 and +30 ps), including
``scan_in[23]`` setup at SS, which release 2.0 missed by 64.5 ps. The
spare view of 2.1 marks the seven used gates and the tie of cluster 4 with
their functions. The mask list::

   M1 19/0 22 0.0041
   M2 20/0 1584 2.7079
   V1 21/0 136 0.0441
   V2 25/0 615 0.1993
   M3 30/0 974 3.5545
   V3 35/0 74 0.0320
   M4 40/0 109 1.4416

Notes
-----

``make release`` exited 1, because of the first ``mesquite`` release run
above; every other step passed. ``make signoff`` was not run on its own,
since the release run of each level judges every check that it judges.
The test tables in ``runs/test_results/`` and ``runs/test_results/rev2_1/``
and the ECO picture come from this run.

One CI run (``bash .ci/run`` with an empty HOME) on a clean clone of
1cd1b9a, started while the complete run loaded the machine, ended with an
error inside sign-off's mutants check of ``mesquite_eco2`` (``prlimit:
failed to execute .../mutants/bench0/test=delay_lag1.sh: Text file
busy``). The command starts each bench from a script it has just written,
so this is a race in the command, not a bench result. A second run on a
fresh clone of the same commit passed in 11 minutes, and the error was not
seen again.
