Release 1.1 run
===============

The complete run of release 1.1 is ``make signoff`` in a fresh clone with
its own build folder, with eight threads a stage, followed by the
revision 1.1 views, read-back, picture and release bars. The clone's build
folder started empty. Its release 1.0 layout was built at commit 94b2836
(``make finish``) and its revision 1.1 ECO at commit 78e6f2c
(``make eco1``), and the clone was then reset to commit 1a3c7d8,
where every stage was up to date, since no input of either layout changed
after those commits. ``make signoff`` ran the sign-off command on both
configurations and then ``make checks`` on both final netlists.

Layouts
-------

The 1.0 final database has the MD5 7788c887 of release 1.0's, and the
revision 1.1 final database the MD5 e027e641 that the working build also
gave. ``make finish`` took 74 minutes. The ECO took 22 minutes:

=================  ==========
Stage              Time (s)
=================  ==========
synthesis          114
generic synthesis  100
comparison         6
cones              66
place              21
route              844
repair             291
refill             53
final              42
=================  ==========

Sign-off
--------

The clone stood beside the locked limits only from the release bars on,
so the two ``make signoff`` runs printed lock as not applicable. A lock
run of ``signoff/mesquite.toml`` in the same clone afterwards passed 2 of
2, and the release bars of ``mesquite_eco1`` passed lock 2 of 2.

::

    SIGNOFF PASS mesquite: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS mesquite_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mesquite_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release)

Revision 1.1 by check, from ``make signoff``:

============  ======  =========  ==================================================
Check         Status  Items      Figure
============  ======  =========  ==================================================
size          PASS    2 of 2     52,860 cells after synthesis
design        PASS    14 of 14   the patched copy's design list
structure     PASS    7 of 7     4 listed latches, 11 listed unread inputs
bench         PASS    17 of 17   update period 160, latency 96
coverage      PASS    3 of 3     98.2% lines, 95.7% branches
mutants       PASS    2 of 2     30 of 30, 17 of 20 control
gatesim       PASS    24 of 24   both netlists, random starts and all ones
equiv         PASS    6 of 6     5,078 registers, 165 outputs against the patched synthesis
rtl           PASS    7 of 7     against the patched RTL
frozen        PASS    7 of 7     90 listed swept gates; 242 added, 521 nets rerouted
crossings     PASS    14 of 14
placement     PASS    4 of 4
macros        PASS    11 of 11
grid          PASS    7 of 7
routing       PASS    6 of 6
drc           PASS    3 of 3     50 of 247 windows, as by default
lvs           PASS    7 of 7
power         PASS    5 of 5     48.0 mW at TT
ir            PASS    2 of 2     VDD 1.16%, VSS 1.02%
slack         PASS    84 of 84
clocks        PASS    44 of 44
electrical    PASS    25 of 25
parasitics    PASS    3 of 3
corners       PASS    17 of 17
sdc           PASS    40 of 40
constrained   PASS    33 of 33
exceptions    PASS    3 of 3
goals         PASS    12 of 12   die outline and the four ECO size goals
record        PASS    20 of 20   against the figures of the record run
============  ======  =========  ==================================================

Own checks
----------

``make checks`` ran on both final netlists in the same run (93 minutes
for ``make signoff`` in all) and passed every check. The tables are in
``runs/test_results/`` (1.0) and ``runs/test_results/rev1_1/`` (1.1).

==========================  =====================================  =====================================
Check                       Release 1.0                            Revision 1.1
==========================  =====================================  =====================================
log count proof             not applicable                         PASS, 3 tasks
four-state reset            3 of 3 runs, 0 unknown of 7,576        3 of 3 runs, 0 unknown of 7,576
MBIST and TAP               11 of 11, IDCODE 0x14D5101F            11 of 11, IDCODE 0x24D5101F
scan shift                  24 chains, 4,993 flops, 3 skews        24 chains, 4,993 flops, 3 skews
RTL from random starts      36 of 36                               36 of 36
utilization                 53.62%                                 53.66%
SLVT share                  0% of 57,937                           0% of 58,089
hold-buffer area            3.62%                                  3.62%
chains                      208 to 209 flops, 0.48%                208 to 209 flops, 0.48%
IR drop, capture            0.89% VDD, 0.77% VSS at 64.2 mW        0.89% VDD, 0.77% VSS at 64.2 mW
IR drop, tracking           2.27% VDD, 2.27% VSS at 44.6 mW        2.27% VDD, 2.27% VSS at 44.6 mW
==========================  =====================================  =====================================

On revision 1.1 the illegal APPLY_DELAY of the random-start check fires
at 78 ns from the reset value with the forced bit (40 + 128 = 168, above
159), where on 1.0 it fires at 1,053 ns after the configuration write.
It is still caught, but on 1.1 it no longer exercises the configuration
load.

Views
-----

``make views-eco1`` wrote the 15 views into ``build/eco1/views/``, and
``make readback-eco1`` timed the SS and FF models against flat timing of
the revision 1.1 layout: under the sign-off
constraints the models are optimistic by up to 25.8 ps (AHB input hold at
SS), as in release 1.0, for the reasons in the integration notes. The
picture of the new cells (``runs/revision_1_1_cells.png``) was drawn from
the same final GDS in the working build.
