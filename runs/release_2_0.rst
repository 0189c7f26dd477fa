Release 2.0 run
===============

The complete run of release 2.0 is ``make release`` in a fresh clone with
its own build folder, eight threads a stage. The build folder started
empty. ``make finish`` at commit 794bc23 built every stage from synthesis
to GDS there, and the clone was then moved to commit 8a09bcc, where every
stage was up to date because no input of the layout changed between the
two commits. ``make release`` then ran ``make signoff`` (the sign-off
command and ``make checks``), the views, the read-back, the pictures and
the release bars on that layout.

Layout
------

The clone's final database has the MD5 854017a1, equal to the working
build's, which was built from the same inputs. The stages took:

=============  ==========
Stage          Time (s)
=============  ==========
synthesis      90
floorplan      9
power grid     65
place          102
scan           3
clock tree     216
shift hold     74
global route   332
route          1347
timing ECO     1600
finish         26
total          3864
=============  ==========

The place stage put 50 spare clusters on a 6 by 9 grid, four points over
the log SRAMs dropped, and the timing ECO stage swapped 55 RVT cells to
LVT, inserted 4 hold delay cells, placed 42,910 decap cells and routed the
whole block again with no violation left (``runs/revision_2_0_flow.rst``).

Sign-off
--------

``make signoff`` printed::

   SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

============  ======  =========  ==================================================
Check         Result  Items      Note
============  ======  =========  ==================================================
lock          PASS    2 of 2
design        PASS    14 of 14
bench         PASS    17 of 17
coverage      PASS    3 of 3     98.2% lines, 95.7% branches
mutants       PASS    2 of 2     30 of 30, 17 of 20 control
gatesim       PASS    24 of 24
size          PASS    2 of 2     52,793 cells after synthesis
equiv         PASS    6 of 6     5,078 registers, 165 outputs
rtl           PASS    7 of 7
structure     PASS    7 of 7     the open spare outputs are not flagged
crossings     PASS    14 of 14
placement     PASS    4 of 4
macros        PASS    11 of 11
grid          PASS    7 of 7
routing       PASS    6 of 6
power         PASS    5 of 5     48.18 mW at TT on the workload
ir            PASS    2 of 2     VDD 1.17%, VSS 1.03%
drc           PASS    3 of 3     deck on 50 of the die's 247 windows
lvs           PASS    7 of 7
corners       PASS    17 of 17
parasitics    PASS    3 of 3
slack         PASS    84 of 84   setup +12.2 ps between flops at SS, hold +5.2 ps
                                 at FF
clocks        PASS    44 of 44   clock-pin slew 27.1 ps at TT
electrical    PASS    25 of 25
sdc           PASS    40 of 40
constrained   PASS    33 of 33   the spare flops' tied inputs are not flagged
exceptions    PASS    3 of 3
goals         PASS    8 of 8     die 23,112 µm², aspect 1.4931
faults        PASS    12 of 12   the four new faults included
record        PASS    20 of 20
============  ======  =========  ==================================================

Setup reads 0 ps in func, capture and mbist at SS, because the lockup
latch at the head of chain 23 borrows. The worst path between flops is
``u_track.u_kalman.step[4]`` to ``u_track.u_recip.normal[30]`` at
+12.2 ps, against +13.6 ps in release 1.0, and the worst hold path is
``u_front.u_capture.write_data[92]`` into window SRAM 2 at +5.2 ps. Every
mode and corner is compared with release 1.0 in
``runs/revision_2_0_slack.rst``. Sign-off needed no entry for the spares.

Project checks
--------------

``make checks`` ran after the command on the same final netlist and
database, and every check passed. The tables in ``runs/test_results/``
were written by this run and name commit 8a09bcc.

===================================  ===============================================================
Check                                Result
===================================  ===============================================================
log count proof                      3 tasks pass (k-induction, PDR, cover)
four-state reset                     3 of 3 runs, 0 unknown of 7,576 samples on RTL, synthesized
                                     and final netlists
MBIST and TAP, final netlist         11 of 11 runs, IDCODE 0x34D5101F
scan shift, final netlist            24 chains, 4,993 flops, at 0 and ±0.4 ns of ``hclk`` skew
RTL bench from random starts         36 of 36, and the illegal APPLY_DELAY fails its assertion
layout metrics                       all pass: utilization 54.16% with spares (53.78% without),
                                     SLVT 0% of 58,458, hold buffers 3.73%, chains 208 to 209
                                     (0.48%), 0 of 100 spare flops on a chain, 50 clusters of
                                     600 cells (1.12%), members within 1.90 µm, farthest cell
                                     15.61 µm, decap 89.9% of the free sites and fill the rest
IR drop                              capture 0.87% VDD, 0.75% VSS at 64.8 mW; tracking 1.65%,
                                     1.52% at 44.4 mW; 5,078 functional flops annotated and 100
                                     spare flops idle
===================================  ===============================================================


Views, read-back and release bars
---------------------------------

``make views`` wrote the 19 views, the spare cell view
(``mesquite_spares.txt``, 600 cells) and an early and a late model per
corner among them. ``make readback`` compared the 525 signal ports at SS,
TT and FF and failed on one arc, as in the working build
(``runs/liberty_readback.rst``)::

   SS     setup   526    -0.01 ahb_hwdata[25]     64.53 scan_in[23]         1
   readback: FAILED, see the messages above and build/flow/readback/liberty_readback_ports.txt

So ``make release`` ends with a failing status. The miss stands in
``signoff/pending`` under the project's own key ``readback``. The two
pictures equal those of the working build, and are committed as
``runs/final_layout.png`` and ``runs/spare_cells.png``.

The release bars (``signoff run signoff/mesquite.toml --release``) then
printed::

   SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars do not read the project's own row in
``signoff/pending``. ``make release`` took 57 minutes after the layout
was built, and exited with a failing status only because of the read-back.

Not covered
-----------

The clone built the layout at 794bc23 and found every stage up to date at
8a09bcc rather than rebuilding it there. The DRC check ran the kit's deck
on 50 of the die's 247 windows, as it does by default. The all-layer ECO
scripts and a metal-only change were not run on this database.

