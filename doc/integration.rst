==============================
Mesquite-PPT integration notes
==============================

Mesquite-PPT is one hard block per line-side channel. It abuts the
equalizer on its west edge and reaches software and the tester through
pins on its south edge. The ports and registers are in the interface
document (Mesquite-PPT interface).

Clocks and resets
=================

You supply three clocks, asynchronous to each other except in scan shift.

=========  ==========  =============================================
Clock      Frequency   Source
=========  ==========  =============================================
``clk``    800 MHz     the equalizer's clock
``hclk``   200 MHz     the AHB-Lite fabric clock
``tck``    50 MHz      the test controller
=========  ==========  =============================================

=============  ===============================================
Reset          Release
=============  ===============================================
``rst_n``      any time, synchronized inside the block
``hresetn``    synchronous to ``hclk``, as AHB-Lite requires
``trst_n``     any time
=============  ===============================================

Assert ``trst_n`` at power-up (for example from the chip's power-on
reset). The TAP has no power-on reset of its own, and without one the
power-up values of the test mode and of the MBIST start request would
decide whether the core reset bypasses its synchronizer and whether a
core reset starts an MBIST run.

``hresetn`` is taken by the fabric flops without a synchronizer, so you
must release it on ``hclk`` and meet its 2.0 ns input budget. The minimum
length of each reset and what a reset of one domain alone does are in the
specification (Mesquite-PPT specification, section Resets). In short, a
core reset keeps the software configuration and a fabric reset stops
tracking with the defaults.

The read data come from ``hclk`` registers alone, so no input reaches
``ahb_hrdata`` through logic and the Liberty models give it clock-to-output
arcs only. The fabric takes no transfer while ``hresetn`` is low.

Equalizer
=========

The equalizer drives ``sym_valid`` and ``sym_data`` from its MIMO output
and takes ``cor_valid`` and ``cor_data``. The west-edge pins follow the
equalizer's own order (Mesquite-PPT interface, section West-edge pin
order). On each ``cor_valid`` it applies the new W to its output z, so
that y = W·z, either as a product after the MIMO filter or folded into the
taps.

Program APPLY_DELAY with the equalizer's true delay D, counted in ``clk``
cycles from the cycle in which ``cor_valid`` is high to the first cycle in
which the symbol bus carries beats corrected by the new W. The legal range
is 0 to T − 1 (127 at 8 lanes, 159 at 4). The block tags each window with
the correction in force from this value, so a wrong D makes the filter
subtract the wrong increments and degrades tracking. It does not change
the update period.

The equalizer should stream continuously. A gap in ``sym_valid`` delays
the frame that needs the beats, and a window cut by a correction is
captured again.

Carrier recovery
================

W already removes the absolute carrier phase. Never derotate by
``ph_data[15:0]``, which is for monitoring and initialisation only. Use
``ph_data[31:16]`` as a frequency feed-forward, by applying a phase ramp of
dphi per update period (T cycles of ``clk``) that restarts at each applied
correction.
The scale is 2π = 65536.

Power
=====

The block is fed from bumps on M9, one 50 µm grid of 16 µm bumps centred
on the die, with VDD and VSS on alternate sites. Each bump lands on the M9
straps of its own supply under its footprint (1.6 µm straps at a 5.4 µm
pitch). The sites, from the die's lower-left corner, are written by
``flow/power_sources.tcl`` from the power grid:

======  ===========  ===========  ===========  ===========
x (µm)  y = 17.9     y = 67.9     y = 117.9    y = 167.9
======  ===========  ===========  ===========  ===========
12.2    VDD          VSS          VDD          VSS
62.2    VSS          VDD          VSS          VDD
112.2   VDD          VSS          VDD          VSS
======  ===========  ===========  ===========  ===========

The design case for static drop is 1.25 times the higher of full-rate
tracking and at-speed capture, with 1.5 mW for each active SRAM. Capture
is the higher power, 64.8 mW or 93 mA at 0.7 V. The drop that the block
itself takes from the bumps to its cells is below.

==========================  =========  ===============  ===============
Case                        Power      VDD drop         VSS drop
==========================  =========  ===============  ===============
Capture, every net at 0.5   64.8 mW    6.1 mV, 0.87%    5.3 mV, 0.75%
Tracking, workload          44.4 mW    11.5 mV, 1.65%   10.6 mV, 1.52%
==========================  =========  ===============  ===============

The tracking case drops more at lower power, because its activity
gathers in the lanes' error logic near the north edge. Of the 3% limit on
each rail, the block uses 1.65%, so the package and bump network may take
the other 1.35% at the block's sites. These figures come from ``make
ir-drop`` on the revision 2.0 and 2.1 layouts, which give the same figures. They rest on the SRAMs' assumed
power, so they are estimates. The decap is not counted, since the kit
gives it no capacitance and the analysis is static.

Test
====

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``,
balanced within 2% and ordered by placement. A chain may invert between its
input and output, because the scan flops have only an inverted output.
Take each chain's length and polarity from the scan chain view. In the
revision 3.0 layout chains 0, 3, 6, 9, 12, 15, 18 and 21 invert, and the
others hand scan_in to scan_out unchanged.

The TAP follows IEEE 1149.1 and has no boundary-scan register. IDCODE is
0x54D5101F in release 3.0, 0x44D5101F in
revision 2.1, 0x34D5101F in revision 2.0, 0x24D5101F in
revision 1.1 and 0x14D5101F in release 1.0. Its instructions
are in the interface document (Mesquite-PPT interface, section TAP).

Scan test runs as follows.

1. Hold ``scan_en`` low and stop ``clk`` and ``hclk``. Pulse ``trst_n``
   low, or clock five ``tck`` cycles with ``tap_tms`` high, to reach
   Test-Logic-Reset.
2. Load the instruction SCAN (0b0010) and go to Run-Test/Idle. SCAN raises
   the test mode, which hands the core reset directly to ``rst_n``. Keep
   SCAN loaded for the whole test.
3. Raise ``scan_en`` while the clocks are stopped.
4. Shift with ``clk`` and ``hclk`` at 100 MHz, in phase from one tester
   source and at most 500 ps apart at the pins. Drive ``scan_in`` within
   the first 40% of the cycle after each rising edge, and strobe
   ``scan_out`` 60% into the cycle or later, before the next rising edge.
   A chain that ends on ``hclk`` changes ``scan_out`` through a lockup
   latch at the falling edge.
5. Stop the clocks and lower ``scan_en``.
6. Capture with one or two pulses of ``clk`` at 800 MHz and of ``hclk``
   at 200 MHz, then stop the clocks, raise ``scan_en`` and shift out.
   Under SCAN, ``rst_n`` drives the core flops' reset without its
   synchronizer, and its hold is not timed in any mode, so change
   ``rst_n`` only while ``clk`` and ``hclk`` are stopped.

MBIST runs in the functional clocking. With ``clk`` running at 800 MHz,
load the instruction MBIST (0b0011). Each Update-IR that loads it starts a
run of all ten SRAMs in parallel, whose length and start are given in the
interface document (Mesquite-PPT interface, section MBIST results).
Then read the 12-bit status through the same instruction until done = 1.
A fail bit marks one macro (Mesquite-PPT interface, section MBIST
results). The results on the final netlist are in ``runs/test_results``.

Timing models
=============

The window and log SRAMs are the kit's fakeram7_256x32 and fakeram_256x64.
Their Liberty is typical only, so they carry a 10% derate in every mode,
and every figure that rests on them is an estimate. They have no GDS and
stand as black boxes in the block's GDS, DRC and LVS, so your chip-level
checks must treat them the same way.

Each corner has a late model (``mesquite_CORNER.lib``) and an early one
(``mesquite_CORNER_early.lib``). Read the late one with ``read_liberty
-max`` and the early one with ``-min``, because output hold is optimistic
with the late model alone. The figures of both are measured on the final
layout under the functional constraints, with the 5% derates, the port
drivers and loads, and without common-path credit (Mesquite-PPT
specification, section Block timing models). Each model times its ports
from its own clock pin, so add the clock insertion delay that your tree
gives the block's clock pin. The arcs of ``rst_n``, ``trst_n``,
``hresetn`` into ``clk`` and the ``hclk`` scan outputs leave out the clock
latency that their delay bounds ignore, so they suit the functional mode
only.

``make readback`` (and, at the release 2.1 commit, ``make readback-eco2``)
compares every port of the SS, TT and FF models with flat timing of each
final layout
(``runs/liberty_readback.rst``). In the release 2.1 complete run both
passed: every one of the 525 ports is within 0.01 ps for setup and hold at
SS, TT and FF, so the 30 ps margin that earlier releases asked for at the
block's ports is no longer needed. A setup check that ends
on a lockup latch at the head of a chain is
exact only at the arrival that the functional constraints give the port.
A later arrival in your design fails in the model where flat timing would
let the latch borrow more, which errs on the safe side.

Hand-off views
==============

Revision 2.1 is the current hand-off. It is a metal-only change of the
revision 2.0 mask set: the base layers, the outline, the pins and the pin
order are those of 2.0, and only the masks in the list below are made
again. At the release 2.1 commit (3bc719e), ``make release`` rebuilds both revisions from a clean checkout,
signs both off and writes the views below into ``build/eco2/views/``
(revision 2.1) and ``build/flow/views/`` (revision 2.0), with the mask
list in ``build/eco2/masks/mesquite_masks.txt``. Use the 2.1 netlist for
chip-level LVS, since its reconnected spares differ from the 2.0 netlist.

The masks to make again, from a flat XOR of every drawing layer of the
two GDS files:

======  ========  ==========================  ==============
Layer   GDS       Differing shapes            XOR area (µm²)
======  ========  ==========================  ==============
M1      19/0      22                          0.0041
V1      21/0      136                         0.0441
M2      20/0      1,584                       2.7079
V2      25/0      615                         0.1993
M3      30/0      974                         3.5545
V3      35/0      74                          0.0320
M4      40/0      109                         1.4416
======  ========  ==========================  ==============

Every other layer, the base layers, V4 to M9 and the supply grid
included, is unchanged.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``mesquite.gds``                final layout, SRAMs as empty black boxes
``mesquite.lef``                abstract with the pins and blockages, supplies
                                as M9 straps
``mesquite.v``                  scan-inserted final netlist
``mesquite_CORNER.lib``         late timing model at SS, TT and FF, each
                                written in a session of its own
``mesquite_CORNER_early.lib``   early timing model, read as the minimum
                                library
``mesquite_CORNER.spef``        parasitics of the final layout, one a corner
``mesquite_MODE.sdc``           constraints of func, shift, capture and mbist,
                                as timed
``mesquite_pins.txt``           every port's edge, layer and position, in the
                                order placed
``mesquite_scan_chains.txt``    each chain's flops in order with their
                                clocks, and the lockup latches
``mesquite_spares.txt``         every spare cell's master, place, cluster,
                                clock and use (free, or its function in 2.1)
==============================  ==============================================

The netlist holds 600 spare cells (``spare_*``). In revision 2.1 seven
gates of clusters 4 and 8 and the tie of cluster 4 carry the change, as
the spare view marks them. Every other spare has its inputs tied and its
output open, and the 100 spare flops are on the clock trees but on no scan
chain. Keep them through any chip-level step that removes unloaded cells,
because a later metal-only change reconnects them. The
decap and fill cells are in the GDS and the DEF but not in the netlist.

The scan, MBIST, TAP and reset simulation results on the final netlists
are in ``runs/test_results/rev2_1/`` (revision 2.1). ``runs/test_results/``
holds those of release 3.0, and the
revision 2.0 results are at the release 2.1 commit. The results of releases 1.0 and 1.1
are at their release commits (539098b and 1a3c7d8).
