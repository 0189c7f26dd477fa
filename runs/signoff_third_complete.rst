Third complete sign-off run, from a clean checkout
===================================================

``make signoff`` in a fresh clone of the repository, with ``build/`` empty,
so that every stage from synthesis to GDS was built by the run itself. It
is the first run on the RTL of commit f728e6e, which writes the CORDIC and
reciprocal constants as constants (``runs/rtl_constants.rst``).

First attempt: the ECO stage stops
----------------------------------

The clone of commit f728e6e built synthesis through detailed routing in
58 minutes, and the timing ECO then failed::

    eco: cannot repair scan_lockup_23_0/D hold 4.6 ps: needs 1 delay cells,
         setup slack 0 ps and the chain limit allow 0
    eco: func at FF misses setup 0 or hold 5.0 ps after the ECO

The lockup latch at the head of chain 23 is open while ``scan_in[23]``
arrives, so it borrows 25 ps and its setup check reads exactly 0 ps. The
ECO took that as no room for a delay cell, although the latch could
borrow another 569 ps (``eco/before/func_SS_setup.rpt``). Commit 4982de9
leaves latch setup checks out of the ECO's endpoint lists, since the
borrowed time is timed on the paths behind the latch, which stay listed.

The ECO of the same routed database then read:

=======  ======  ============  ===========  ===========  ==========
Mode     Corner  Setup before  Setup after  Hold before  Hold after
=======  ======  ============  ===========  ===========  ==========
func     SS      0.0           0.0          +7.6         +15.8
func     FF      +36.0         +7.3         -2.9         +5.3
shift    SS      +421.9        +421.9       +7.6         +15.8
shift    FF      +455.1        +455.1       -2.9         +5.3
=======  ======  ============  ===========  ===========  ==========

Capture and mbist read as func. Three delay cells were placed, two on a
scan input and one at the lockup latch.

Complete runs
-------------

``make signoff`` then ran to the end twice, each in a clone of its own:

- Clone of f728e6e brought to 4982de9, with the stages up to detailed
  routing left from the first attempt:
  ``SIGNOFF_ARGS="-j 8 --record --out build/signoff_full3"``. It
  renewed ``runs/signoff.csv``. Its rtl check failed only because the
  ``mesquite:rtl`` row was still in ``signoff/pending`` ("nothing fails
  under the pending row mesquite:rtl: remove the row"). Commit 6bdff1e
  removed the row.
- A fresh clone of 4982de9 with an empty build folder, brought to 6bdff1e
  (a change to ``signoff/pending`` only) before the sign-off command
  started: ``SIGNOFF_ARGS="-j 8 --out build/signoff_full4"``. It built
  every stage itself in 67 minutes, and its final netlist has the same
  checksum as the first clone's. This is the run that the README quotes.

Verdict
-------

The fresh clone's run ended ``SIGNOFF FAIL mesquite (not signed off): 26
passed; failed: record; open: exceptions``. The record check compares the
figures with ``runs/signoff.csv``, which the fresh clone still held from
the second complete run::

    fail synth_cells: 52400, recorded as 53558 (within 1.07e+03)

The RTL change removed 1,158 cells, more than the 2% that the record
allows. The first clone's run had renewed ``runs/signoff.csv`` with
``--record``, and commit 7aaa25f carries it.

``make signoff SIGNOFF_ARGS="-j 12 --out build/signoff_full5"`` then ran
again in the fresh clone, brought to 7aaa25f. Every stage was up to date,
and the command ended ``SIGNOFF OPEN mesquite (not signed off): 27
passed; open: exceptions``. The one open item is the ``tool:`` row of the
exceptions check (``runs/shift_exceptions.rst``). The table below is that
run's, with the record check of the earlier run shown as well.

============  ======  =========  =============================================
Check         Status  Items      Figure
============  ======  =========  =============================================
size          PASS    2 of 2     52,400 cells after synthesis
design        PASS    14 of 14
structure     PASS    7 of 7
bench         PASS    17 of 17   update period 160, latency 96
coverage      PASS    3 of 3     98.2% lines, 95.7% branches
mutants       PASS    2 of 2     30 of 30, 17 of 20 control
gatesim       PASS    24 of 24   both netlists, random starts and all ones
equiv         PASS    6 of 6
rtl           PASS    7 of 7     99 of 16,168 points on random cycles
crossings     PASS    14 of 14
placement     PASS    4 of 4
macros        PASS    11 of 11
grid          PASS    7 of 7
routing       PASS    6 of 6     0 violations, 0 opens, 0 shorts
drc           PASS    3 of 3
lvs           PASS    7 of 7
power         PASS    5 of 5     48.0 mW at the workload, TT
ir            PASS    2 of 2     VDD 1.16%, VSS 1.02% at the workload
parasitics    PASS    3 of 3
electrical    PASS    25 of 25
slack         PASS    84 of 84   hold +5.3 ps at FF, setup +13.6 ps between flops at SS
corners       PASS    17 of 17
clocks        PASS    44 of 44   clock-pin slew 26.5 ps at TT
constrained   PASS    33 of 33
exceptions    OPEN    2 of 3     tool row, see ``runs/shift_exceptions.rst``
sdc           PASS    40 of 40
goals         PASS    4 of 4
record        PASS    19 of 19   at 7aaa25f (FAIL 18 of 19 at 6bdff1e, see above)
============  ======  =========  =============================================

Worst paths
-----------

From ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``. The
first path of the ``clk`` group at SS runs from ``scan_in[23]`` into the
lockup latch at the head of chain 23 and reads 0 ps because the latch
borrows 80 ps. The worst path between flops is the next one.

==============  ======================================  =========================================  ========
Check           From                                    To                                         Slack
==============  ======================================  =========================================  ========
setup, func SS  ``u_track.u_kalman.step[4]``            ``u_track.u_recip.normal[24]``             +13.6 ps
hold, func FF   ``u_front.u_capture.write_data[213]``   ``u_front.g_ram[6]`` ``wd_in[21]``         +5.3 ps
==============  ======================================  =========================================  ========

The setup path is the Kalman engine's step counter selecting the
reciprocal's operand, through fanout-10 buffers and the leading-zero
count, into the normalize register. The hold path is again the capture
register's write data into a window SRAM, whose Liberty asks 50 ps of
hold.

Project checks
--------------

``make checks`` ran after the command in both clones, on the same final
netlist.

=========================  ==================================================
Check                      Result
=========================  ==================================================
Four-state reset           0 unknown of 7,576 samples, RTL and netlist
MBIST and TAP              11 of 11 runs on the final netlist
Scan shift                 24 chains, 4,993 flops, at three clk-to-hclk skews
Utilization                53.62%
SLVT share                 0 of 57,937 cells
Hold buffers               3.62% of cell area (3,640 buffers)
Scan chains                24, 208 to 209 flops, spread 0.48%
Own IR drop, capture       VDD 0.89%, VSS 0.77% at 64.2 mW
Own IR drop, tracking      VDD 2.30%, VSS 2.32% at 58.6 mW
=========================  ==================================================

The tracking case reads 46.9 mW before the 1.25 factor, against 35.3 mW
on the second complete run, and drops more than capture although it draws
less. Its workload activity is matched to flops by register name, and 417
of 5,078 flops found no name (92% annotated, against 98% before). Of
these, 318 are the CORDIC's ``x`` and ``y`` registers, which synthesis of
the new RTL names by flat bit offset (``u_track.u_cordic.x[40]``) instead
of element and bit (``x[2][0]``). Unmatched flops are left to OpenSTA's
propagated default activity, which is higher than the workload's rate
for registers that load 4 times in every 160 cycles, so the tracking
figure is pessimistic. It is still under the 3% limit. Why the tracking
case drops more than capture at lower power was not traced further. Declaring those registers inside each stage's generate scope, as
the angle registers are, would give them readable names again. That is
an RTL change and was not made in this run.
