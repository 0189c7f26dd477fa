Release 1.0 run
===============

``make release`` in a fresh clone of commit 539098b, with an empty build
folder, with eight threads a stage. The clone stood beside the locked
limits, so the lock check compared them. The run built every stage from
synthesis to GDS, ran the sign-off command and the project's own checks,
wrote and read back the hand-off views, drew the picture, and then ran
``signoff run signoff/mesquite.toml --release``.

Flow
----

=================  ==========
Stage              Time (s)
=================  ==========
synthesis          165
floorplan          16
power grid         108
placement          99
scan stitch        5
clock trees        295
shift hold         121
global route       535
detailed route     1,766
timing ECO         1,397
finish             57
=================  ==========

The flow took 76 minutes. Its synthesized netlist, placed, scan-stitched
and routed databases, final database and final netlist are byte for byte
those of the third complete run (``runs/signoff_third_complete.rst``),
since the changes of this release touched no input of the layout except
the form of two shift exceptions, which select the same paths.

Sign-off
--------

The command ended::

    SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

============  ======  =========  ==================================================
Check         Status  Items      Figure
============  ======  =========  ==================================================
lock          PASS    2 of 2     the locked limits, with the die outline goals
size          PASS    2 of 2     52,400 cells after synthesis
design        PASS    14 of 14
structure     PASS    7 of 7     4 listed latches, 11 listed unread inputs
bench         PASS    17 of 17   update period 160, latency 96
coverage      PASS    3 of 3     98.2% lines (1,039 of 1,058), 95.7% branches
mutants       PASS    2 of 2     30 of 30, 17 of 20 control
gatesim       PASS    24 of 24   both netlists, random starts and all ones
equiv         PASS    6 of 6
rtl           PASS    7 of 7     99 of 16,168 points on random cycles
crossings     PASS    14 of 14
placement     PASS    4 of 4     utilization 53.6%
macros        PASS    11 of 11
grid          PASS    7 of 7
routing       PASS    6 of 6
drc           PASS    3 of 3     deck on 50 of the die's 247 windows
lvs           PASS    7 of 7     SRAMs as black boxes
power         PASS    5 of 5     48.0 mW at the workload, TT
ir            PASS    2 of 2     VDD 1.16% (8.1 mV), VSS 1.02% (7.2 mV)
parasitics    PASS    3 of 3
electrical    PASS    25 of 25
slack         PASS    84 of 84   setup +13.6 ps between flops at SS, hold +5.3 ps at FF
corners       PASS    17 of 17
clocks        PASS    44 of 44   clock-pin slew 26.5 ps at TT
constrained   PASS    33 of 33
exceptions    PASS    3 of 3     shift exceptions cover 211 and 97 D pins
sdc           PASS    40 of 40
goals         PASS    8 of 8     die 23,112 µm², aspect 1.4931
faults        PASS    8 of 8     the eight faults planted in the own checks
record        PASS    20 of 20
============  ======  =========  ==================================================

Setup reads 0 ps in func, capture and mbist at SS and TT, because the
lockup latch at the head of chain 23 borrows. The worst path between flops
is ``u_track.u_kalman.step[4]`` to ``u_track.u_recip.normal[24]`` at
+13.6 ps, and the worst hold path is ``u_front.u_capture.write_data[213]``
into window SRAM 6 at +5.3 ps (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``). The DRC check ran the kit's deck on 50 of
the die's 247 windows, as it does by default, and the other windows were
not run.

Project checks
--------------

``make checks`` ran after the command on the same final netlist and
database, and every check passed. It wrote the tables in
``runs/test_results/``, each naming commit 539098b.

========================  ===============================================================
Check                     Result
========================  ===============================================================
Four-state reset          ``RESET XCHECK PASS: 3 of 3 runs`` (RTL, synthesized and final
                          netlists, 0 unknown of 7,576 samples each)
MBIST and TAP             ``MBIST NETLIST PASS: 11 of 11 runs``, 2,563 ``clk`` cycles a run
Scan shift                ``SCAN SHIFT PASS: 24 chains, 4993 flops, at 3 skews``
RTL from random starts    ``RANDOM START PASS: 36 of 36 runs from random starts, and the
                          illegal APPLY_DELAY fails mq_core_regs.sv:204``
Layout metrics            utilization 53.62%, SLVT 0 of 57,937 cells, hold buffers 3.62%
                          of cell area, 24 chains of 208 to 209 flops (0.48%)
IR drop                   capture 0.89% VDD, 0.77% VSS at 64.2 mW (design case);
                          tracking 2.27% on both rails at 44.6 mW, with 5,078 of 5,078
                          flops annotated
========================  ===============================================================

Views and read-back
-------------------

``make views`` wrote all 15 views (``runs/handoff_views.rst``), with the
same sizes as the views written from the third run's layout. ``make
readback`` gave the table of ``runs/liberty_readback.rst`` again, figure
for figure. ``make picture`` drew the same image as
``runs/final_layout.png``.

Release bars
------------

``signoff run signoff/mesquite.toml --release --out build/signoff/release``
ran last, on the same database, and ended::

    SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check gave the same items and figures as the first run. No row is
open, so the release bars hold. ``make release`` took 154 minutes from
the empty build folder to this line and exited 0.

Not run
-------

The TT Liberty model and the test modes were not read back. The MBIST and
netlist scan faults of ``runs/own_check_faults.rst`` are not planted by
the complete run, because each takes minutes, and were not repeated.
