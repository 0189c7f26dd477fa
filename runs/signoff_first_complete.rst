First complete sign-off run
===========================

This is the first run of ``signoff run signoff/mesquite.toml`` with every
check, made with ``--record`` on the layout built at commit 29c9124 (before
the timing ECO stage joined the flow, so the finished database came
straight from detailed routing). It took 41 minutes on 8 cores. The
project's own checks ran beside it on the same database.

Verdict lines
-------------

The checks marked FAIL below failed only on rows of the old pending list
under which nothing failed any more. Those rows were removed after the run.

============  ======  =====================  ==============================================
Check         Status  Items                  What it says
============  ======  =====================  ==============================================
lock          PASS    2 of 2
size          PASS    2 of 2                 53,558 cells after synthesis
design        PASS    14 of 14
bench         PASS    17 of 17
coverage      PASS    3 of 3
mutants       PASS    2 of 2                 30 of 30, 17 of 20 in control logic
placement     PASS    4 of 4
grid          PASS    7 of 7
macros        PASS    11 of 11
electrical    PASS    25 of 25
clocks        PASS    44 of 44
goals         PASS    4 of 4
equiv         FAIL    6 of 7                 only the stale pending row
lvs           FAIL    7 of 8                 only the stale pending row
power         FAIL    5 of 6                 only the stale pending row; 48.0 mW at TT
ir            FAIL    2 of 3                 only the stale pending row; VDD 1.16%, VSS 1.02%
drc           FAIL    3 of 4                 only the stale pending row
parasitics    FAIL    3 of 4                 only the stale pending row
slack         FAIL    84 of 85               only the stale pending row; hold +3.8 ps
corners       FAIL    17 of 18               only the stale pending row
routing       FAIL    6 of 7                 only the stale pending row; 0 violations
sdc           FAIL    40 of 41               only the stale pending row
constrained   FAIL    33 of 34               only the stale pending row
record        FAIL    0 of 1                 only the stale pending row; figures written
exceptions    FAIL    2 of 3                 two hold exceptions match no path
structure     OPEN    6 of 7                 11 unread AHB-Lite inputs not listed
crossings     OPEN    10 of 13               lockup latch to ``scan_out`` not listed
gatesim       OPEN    8 of 24                fails from all ones on both netlists
rtl           OPEN    5 of 6                 269 registers differ through 26 removed ones
============  ======  =====================  ==============================================

The run ended ``SIGNOFF FAIL mesquite (not signed off): 12 passed``.

Timing
------

Every mode met setup and hold at SS, TT and FF. The worst hold slack was
+3.8 ps at FF, from ``scan_in[13]`` to an SI pin, in func, capture, shift
and mbist alike. Setup reads 0 ns from ``scan_in[23]`` into the lockup
latch at the start of chain 23, because the latch borrows time. The worst
flop-to-port setup slack was +243 ps at SS. The shift mode, with 500 ps of
skew between ``clk`` and ``hclk``, had +320 ps of setup at SS and +3.8 ps
of hold at FF.

Diagnosis and fixes
-------------------

* exceptions: the hold exceptions at scan flops' D pins in shift match no
  path in sign-off, which holds ``scan_en`` high. They moved into the shift
  hold stage of the flow, which frees ``scan_en`` and would otherwise repair
  those pins against 508 ps of uncertainty.
* structure: the AHB-Lite slave ignores the byte address, burst, protection,
  lock and ``ahb_htrans[0]`` by its specification. They are now listed.
* crossings: the last lockup latch of the two chains that end on ``hclk``
  drives ``scan_out``, which the tester reads only in shift. It is listed
  with scheme "other" for the other three modes.
* gatesim and rtl are open. The bench passes on the RTL from every start
  state tried (24 random seeds and all ones), but on both netlists it fails
  from all ones and from 3 of 16 random starts, although a full reset comes
  first. The first two corrections come out wrong and later ones converge.
  The rtl check traces every difference to 26 RTL registers that synthesis
  removed or merged.

Project checks on the same database
-----------------------------------

================================  =========================================
Check                             Result
================================  =========================================
Four-state reset, RTL and synth   pass, 7,576 samples after reset, none unknown
MBIST and TAP, final netlist      pass, good models 000, each defect only its bit
Scan shift, final netlist         failed at first (see below), then pass
Utilization                       53.9% (target 54%)
SLVT share                        0% of 58,951 cells
Hold buffers                      3.43% of cell area (3,513 buffers)
Scan chains                       24, 209 to 210 flops, spread 0.48%
Static IR drop, design case       VDD 0.86%, VSS 0.74% (capture, 64.9 mW)
================================  =========================================

The scan shift check first read chains 22 and 23 one flop long. It strobed
``scan_out`` at the falling edge of the shift clock, the instant at which
the lockup latch at the end of those chains opens. It now strobes 60% into
the cycle, where the 40% output budget of the shift constraints puts the
tester's strobe, and all 24 chains pass at three skews.
