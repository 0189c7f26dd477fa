Second complete sign-off run
============================

``make signoff SIGNOFF_ARGS="-j 12 --record --out build/signoff_full2"`` at
commit 0ce06d5, on the layout built by ``make finish`` from the flow of
commit 7a2c9c8 (timing ECO stage included). Every stage was up to date, so
make went straight to the command, which took 30 minutes on 12 cores, and
then to the project's checks.

Verdict
-------

The run ended ``SIGNOFF OPEN mesquite (not signed off): 26 passed; open:
rtl, exceptions``. Both open items stand in ``signoff/pending``.

============  ======  =========  =============================================
Check         Status  Items      Figure
============  ======  =========  =============================================
lock          PASS    2 of 2
size          PASS    2 of 2     53,558 cells after synthesis
design        PASS    14 of 14
structure     PASS    7 of 7     4 lockup latches and 11 AHB-Lite inputs listed
bench         PASS    17 of 17   update period 160, latency 96
placement     PASS    4 of 4
grid          PASS    7 of 7
coverage      PASS    3 of 3
crossings     PASS    14 of 14
equiv         PASS    6 of 6
lvs           PASS    7 of 7
power         PASS    5 of 5     48.0 mW at the workload, TT
gatesim       PASS    24 of 24   both netlists, random starts and all ones
macros        PASS    11 of 11
routing       PASS    6 of 6     0 violations, 0 opens, 0 shorts
rtl           OPEN    5 of 6     269 registers through 26 tied-off constants
drc           PASS    3 of 3
mutants       PASS    2 of 2     30 of 30, 17 of 20 control
ir            PASS    2 of 2     VDD 1.16%, VSS 1.02% at the workload
parasitics    PASS    3 of 3
electrical    PASS    25 of 25
slack         PASS    84 of 84   hold +5.4 ps at FF, setup +2.0 ps at SS
corners       PASS    17 of 17
exceptions    OPEN    2 of 3     tool row, see ``runs/shift_exceptions.rst``
constrained   PASS    33 of 33
clocks        PASS    44 of 44
sdc           PASS    40 of 40
goals         PASS    4 of 4
============  ======  =========  =============================================

Worst paths
-----------

From ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the
run. The first path of the ``clk`` group at SS runs from ``scan_in[23]``
into the lockup latch at the head of chain 23 and reads 0 ps because the
latch borrows 57 ps. The worst path between flops is the next one.

==============  ======================================  ===================================  ========
Check           From                                    To                                   Slack
==============  ======================================  ===================================  ========
setup, func SS  ``u_front.u_reader.accumulate_first``   ``u_front.u_tree.u_sum_g3.total[15]``  +2.0 ps
hold, func FF   ``u_front.u_capture.write_data[199]``   ``u_front.g_ram[6]`` ``wd_in[7]``      +5.4 ps
==============  ======================================  ===================================  ========

The setup path leaves the accumulate-first flag through a buffer tree of
fanout 10 into the carry chain of the adder-tree stage (MAJx2 and AO21
cells), 1,167 ps of data against a 1,250 ps period less 30 ps of
uncertainty. The hold path is the capture register's write data into a
window SRAM, whose Liberty asks 50 ps of hold. The SRAM's clock pin hangs
on the register tree through ``sram_clock_buffer_6``, 32 ps later than
the launching flop's clock.
