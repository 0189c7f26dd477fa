Workload power baseline
=======================

This record sets the baseline for the clock gating of revision 3.0. It
splits sign-off's workload power of two layouts by class and by unit,
gives the activity of every register group and macro in the RTL workload,
and estimates what each planned gate saves. The plan itself is in the
specification (section Clock gating). Every figure that includes the
SRAM macros is an estimate, because their models are abstract and typical
only, and their clock energy does not depend on the chip enable.

Runs
----

===========================  ==============================================================
Run                          What it gave
===========================  ==============================================================
Release 2.1 database         ``signoff run signoff/mesquite_eco2.toml --only power`` at the
                             release 2.1 commit (3bc719e) on the release run's final
                             database (MD5 bbed8a08), into a folder of its own, before the
                             2.1 level left the sources
HEAD database                ``make signoff SIGNOFF_ARGS=--record`` in the complete run of
                             revision 3.0 (``runs/revision_3_0.rst``), final database MD5
                             ad1f181d, SIGNOFF PASS
Power split                  ``scripts/power_split.py`` on each run's power folder and
                             netlist: ``runs/power/split_rev2_1.rst``,
                             ``runs/power/split_head.rst``
Register and macro activity  ``scripts/register_activity.py`` on ``rtl/`` with the HEAD
                             netlist: ``runs/power/register_activity.rst``
Gating estimate              ``scripts/gating_estimate.py`` on the HEAD power run, its split
                             and the activity: ``runs/power/gating_estimate_head.rst``
===========================  ==============================================================

The four reports in ``runs/power/`` are written by those scripts and
committed as they came out. Each names its inputs and the command that
regenerates it. The activity does not depend on the layout, and the runs
on the 2.1 and HEAD netlists gave the same table.

Sign-off's figures
------------------

Both runs use the workload run of the bench (5,183.5 ns, ``clk`` at
1.25 ns) at TT in the functional mode, with every pin annotated.

======================  ===========  ===========
Figure (mW)             Release 2.1  HEAD
======================  ===========  ===========
power_mw                48.176       48.200
internal_power_mw       28.629       28.644
switching_power_mw      3.226        3.234
leakage_power_mw        1.321        1.322
clock_power_mw          3.665        3.694
sequential_power_mw     4.175        4.188
combinational_power_mw  2.429        2.408
macro_power_mw          37.908       37.908
======================  ===========  ===========

Split by class
--------------

The clock-pin column is the internal power that a sink's clock pin costs
by its own toggling. ``scripts/power_split.py`` finds it by rerunning
sign-off's own OpenSTA inputs with every other pin's toggling set to
zero, and checks one flop and one SRAM against the Liberty tables by hand
(the reports show both checks). The clock tree class holds every buffer
and inverter on a clock net, the ten SRAM clock copies, the delay buffers
and the ``tck`` inverter included, which are exactly the cells of
sign-off's clock group. Sign-off adds the specification's 1.5 mW to each
SRAM instance on top of its model (``power.macro_mw`` of the limits), so
that adder is a row of its own. Decap, tap and fill cells have no Liberty
in this kit, so nothing prices them.

==================================  =================  =================  =================
Class                               2.1 total mW       HEAD total mW      HEAD clock pin mW
==================================  =================  =================  =================
SRAM macros, model (estimate)       22.908             22.908             21.519
SRAM macros, 1.5 mW each (adder)    15.000             15.000
Clock tree buffers and inverters    3.662              3.692
Clock gates (9 ICGs)                0.002              0.002              0.002
Flops (5,078)                       4.076              4.087              3.538
Lockup latches                      0.001              0.001              0.001
Combinational logic                 2.044              2.019
Hold buffers                        0.385              0.389
Spares (600)                        0.098              0.101              0.100
Tie cells                           0.000              0.000
Decap, tap, fill                    unpriced           unpriced
Sum (equals power_mw)               48.176             48.200             25.160
==================================  =================  =================  =================

At HEAD the layout holds 799 clock tree cells, 48,583 combinational
cells, 3,860 hold buffers, 42,747 decap, 4,855 tap and 39,211 fill cells.
The SRAM models give each macro 2.152 mW of clock energy (1.345 pJ on each
rising edge) and 0.129 mW of leakage, whatever its chip enable does. The
flops' own clock pins take 3.54 of their 4.09 mW. Leakage outside the
SRAMs is 0.03 mW, so it has no part in the plan.

Split by unit
-------------

The netlist is flat, so each cell gets a unit by a rule. A flop, latch,
clock gate or SRAM belongs to the unit that its name begins with. Any
other cell, hold buffers included, goes to the unit with the most
registers that its output reaches through combinational cells. A tie is
broken by the registers that feed the cell, then by the order of the
table. A cell that reaches no register goes to the unit that feeds it.
The clock tree and the spares are rows of their own, and the 1.5 mW
adder goes with its SRAM.

==============================  =====  ===========  ===========
Unit                            Flops  2.1 mW       HEAD mW
==============================  =====  ===========  ===========
u_front window RAMs (estimate)  0      30.815       30.776
u_log with its RAMs (estimate)  163    7.605        7.604
clock tree                      0      3.662        3.692
u_front lanes                   514    1.471        1.479
u_track.u_kalman                1,047  0.955        0.951
u_front.u_capture               283    0.868        0.889
u_track.u_mul_array             506    0.821        0.823
u_track.u_cordic                588    0.644        0.643
u_track.u_jones                 613    0.462        0.462
u_front.u_tree                  250    0.295        0.299
u_track.u_recip                 231    0.255        0.255
spares                          100    0.098        0.101
u_core_regs                     313    0.082        0.082
u_mbist                         42     0.048        0.049
u_ahb_regs                      396    0.038        0.038
u_front.u_reader                25     0.036        0.034
synchronizers                   48     0.017        0.017
u_tap                           59     0.004        0.004
scan lockup latches             0      0.002        0.001
Sum                             5,178  48.176       48.200
==============================  =====  ===========  ===========

Register and macro activity
---------------------------

The wrapper top ``tests/power/activity_top.sv`` runs the bench's workload
under a monitor that the script generates from Yosys's elaboration of
``rtl/``. It counts, for each of the 277 register groups, the cycles in
which the group loads, changes, and holds a value that a later register,
a gate or macro enable or a qualified output port takes. The window is
4,095 ``clk`` cycles from the end of reset. The full table of groups is in
``runs/power/register_activity.rst``, and the totals per RTL module are
below (load and use weighted by flops).

=================  =====  ===========  ======  =====  =========================
Module             Flops  Gated today  Load %  Use %  Idle flops on free clocks
=================  =====  ===========  ======  =====  =========================
``mq_kalman``      1,047  144          0.8     4.4    858
``mq_jones``       613    263          3.1     23.3   305
``mq_cordic``      588    0            6.6     6.3    551
``mq_lane`` (x4)   514    0            100.0   35.9   329
``mq_mul_array``   506    0            10.3    9.9    456
``mq_ahb_regs``    396    338          17.3    11.1   38
``mq_core_regs``   313    255          5.3     15.5   49
``mq_capture``     283    0            95.0    25.9   210
``mq_recip``       231    0            3.9     4.3    221
``mq_log``         163    127          2.3     18.9   9
``mq_stat_tree``   126    126          0.6     0.7    0
``mq_stat_sum``    124    0            37.5    36.5   79
other              174    0                           85
=================  =====  ===========  ======  =====  =========================

Nine gates clock 1,253 of the 5,078 flops today. Over the 21 steady
frames of the run, the lanes' registers and the capture write register
load in every cycle and their values are used in 64.0 and 32.0 of the 160
cycles of a frame. The use rule is structural, so it counts a use where a
multiplexer deselects a value (the multiplier's operand select, the AHB
read multiplexer) or an enable term matters only with another. The idle
fractions taken from it are low rather than high.

Chip enables of the macros, as a share of ``clk`` cycles:

==========================  =======  ========  =======  ==============
Macro                       Reads %  Writes %  MBIST %  Enable high %
==========================  =======  ========  =======  ==============
Each window SRAM, workload  18.75    19.49     0.00     38.24
Each log SRAM, workload     2.05     0.56      0.00     2.61
Window SRAMs, MBIST run     5.4      5.91      68.85    80.2
Log SRAMs, MBIST run        0.03     0.15      68.85    69.03
==========================  =======  ========  =======  ==============

Gating estimate
---------------

Each item is one new gate. Its gross saving is the clock-pin power of its
sinks and their share of the leaf buffers (each leaf buffer's power split
evenly over the sinks it drives) times its idle fraction. The net saving
takes off the new ICG and the buffer it drives (priced from the nine
gates of the run), one delay buffer to balance the gated branch (priced
from the tree's delay buffers) and hold buffers at the rate measured on
today's gated flops, 0.472 per flop, all counted as new. The idle fraction
is 1 less the load fraction for registers with an enable, 1 less the use
fraction for registers that load in every cycle, and 1 less the
chip-enable fraction for a macro. The full table, with each item's enable
and every cost, is ``runs/power/gating_estimate_head.rst``.

======================================  =====================  ======  ==========  ==========
Item                                    Registers or macro     Idle %  Gross mW    Net mW
======================================  =====================  ======  ==========  ==========
u_front.g_ram[0].u_ram.u_macro          fakeram7_256x32          61.8      1.3369      1.3282
u_front.g_ram[1].u_ram.u_macro          fakeram7_256x32          61.8      1.3369      1.3282
u_front.g_ram[2].u_ram.u_macro          fakeram7_256x32          61.8      1.3369      1.3292
u_front.g_ram[3].u_ram.u_macro          fakeram7_256x32          61.8      1.3369      1.3292
u_front.g_ram[4].u_ram.u_macro          fakeram7_256x32          61.8      1.3370      1.3292
u_front.g_ram[5].u_ram.u_macro          fakeram7_256x32          61.8      1.3369      1.3292
u_front.g_ram[6].u_ram.u_macro          fakeram7_256x32          61.8      1.3370      1.3292
u_front.g_ram[7].u_ram.u_macro          fakeram7_256x32          61.8      1.3369      1.3292
u_log.u_ram_low.u_macro                 fakeram_256x64           97.4      2.1082      2.0948
u_log.u_ram_high.u_macro                fakeram_256x64           97.4      2.1082      2.0948
Capture beat                            256 flops                80.5      0.3092      0.2851
Lane 0                                  128 flops                62.9      0.1289      0.1108
Lane 1                                  129 flops                62.9      0.1301      0.1120
Lane 2                                  128 flops                62.9      0.1320      0.1139
Lane 3                                  129 flops                62.9      0.1357      0.1175
Statistics accumulators                 124 flops                62.5      0.1263      0.1085
Multiplier operands                     144 flops                90.0      0.2064      0.1910
Multiplier partial products             216 flops                90.0      0.3113      0.2919
Multiplier products                     144 flops                90.0      0.2118      0.1965
CORDIC stages                           577 flops                91.8      0.8609      0.8218
Reciprocal stages                       226 flops                92.4      0.3393      0.3197
Kalman statistics input                 166 flops                99.4      0.2631      0.2480
Kalman normalized statistics            206 flops                99.4      0.3292      0.3122
Kalman scale results                    67 flops                 99.4      0.1078      0.0976
Kalman pseudo-measurements              72 flops                 99.4      0.1161      0.1056
Kalman innovation variances             64 flops                 99.4      0.1012      0.0911
Kalman gains and scaled variances       98 flops                 97.1      0.1511      0.1391
Kalman posterior states                 109 flops                98.8      0.1733      0.1609
Kalman variances                        64 flops                 98.2      0.1036      0.0935
Kalman phase outputs                    51 flops                 99.4      0.0800      0.0706
Jones correction                        96 flops                 98.8      0.1528      0.1411
Jones rotation holds                    144 flops                97.7      0.2224      0.2081
Jones stored rotation                   90 flops                 95.3      0.1420      0.1303
Core log read                           43 flops                 95.9      0.0654      0.0561
AHB log read                            42 flops, hclk           83.6      0.0152      0.0112
TAP data register                       32 flops, tck           100.0      0.0036      0.0016
======================================  =====================  ======  ==========  ==========

The allowance keeps 75% of the register savings, which rest on where the
tree will put its leaf buffers, one delay buffer per gate and the hold
buffer rate, and 90% of the macro savings, which rest on the SRAM model's
clock energy and the measured chip-enable fraction.

=====================  =====  ========  ========  ==========  ===================
Items                  Gates  Gross mW  Costs mW  Net mW      Net with allowance
=====================  =====  ========  ========  ==========  ===================
Registers              26     4.919     0.383     4.536       3.402
SRAM macros            10     14.912    0.091     14.821      13.339
All                    36     19.831    0.474     19.357      16.741
=====================  =====  ========  ========  ==========  ===================

Goal for part two: the HEAD sign-off figure (``runs/signoff.csv``,
48.200 mW) less 16.741 mW, so sign-off's power_mw of revision 3.0 should
be at most 31.46 mW (an estimate, since it rests on the SRAM models).

Not measured here
-----------------

* No gate was built, so where the tree puts the leaf buffers, the
  balancing buffers and the hold buffers are assumptions taken from the
  current tree, not results.
* Only clock power is counted. A gated register that loaded in every
  cycle also stops toggling its output, which would save more.
* The enable logic of the new gates is not priced. The lanes need a few
  flag flops to carry the read window to each stage.
* Glitch power (sign-off simulates without delays) and every corner but
  TT.
