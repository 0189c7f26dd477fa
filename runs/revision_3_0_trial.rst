Revision 3.0 placed trial
=========================

The gated RTL was synthesized, placed on the released die and given its
clock tree before the complete run, and every mode was timed at SS, TT
and FF with scan flops, clock gates, OCV and uncertainty in
(``make trial-timing``, ``scripts/trial_timing.tcl`` on the clock tree
stage after the shift hold repair, wires estimated from placement). The
part-one layout (release commit of part one's complete run, built at
af1340f) was timed by the same script at the same stage for comparison.
Three runs were made.

=========  ===========================================  ======================================
Run        Sources                                      Outcome
=========  ===========================================  ======================================
Part one   af1340f, clock tree stage                    reference
Trial 1    b9771ba with ``sym_valid`` in the beat       beat gate enable +10.0 ps at SS; the
           enable                                       reciprocal gate 88 µm from its
                                                        registers
Trial 2    6fbd543 (first stages of the complete run)   meets the bar with its allowance
=========  ===========================================  ======================================

Trial 1
-------

Register-to-register timing matched part one at the same stage, but two
gates were placed or fed badly.

* The capture beat gate's enable met setup at SS by +10.0 ps. The path
  started at the ``sym_valid`` port (500 ps budget, counted from a
  register clocked at 423 ps), crossed about 100 µm of buffered wire and
  ended at a gate whose clock arrived at 228 ps, 195 ps before the
  registers. A route would have taken the rest. The enable now leaves
  ``sym_valid`` out (``rtl/mq_capture.sv``), so the gate also opens for
  the invalid beats of an open capture span, whose values are never
  written.
* The placer had pulled the register gates toward their enable logic.
  The reciprocal gate stood 88 µm from its registers on average (part
  one's gates 7 to 52 µm), and its enable, a NAND2x1 driving 14.5 fF
  across the block (249 ps of slew), met setup by +71.9 ps. The clock tree
  stage now moves every register gate to the middle of its registers
  before the tree is built (``flow/cts.tcl``).

Allowance
---------

The bar is the worst register-to-register setup at SS and hold at FF, at
least +5 ps on the routed and extracted database. The shift from the
clock tree stage to routing was measured on part one's own databases with
the same script (functional mode, which equals capture and MBIST at these
corners).

===================================  ==============  ==============
Part one database                    Setup SS (ps)   Hold FF (ps)
===================================  ==============  ==============
Clock tree stage, estimated wires    +1.4            +14.9
Detailed route, extracted            −5.5            +9.0
Final, after the ECO stage           +19.4           +8.6
===================================  ==============  ==============

Routing took 6.9 ps of setup and 5.9 ps of hold, and the ECO stage's LVT
swaps then gave back 24.9 ps of setup for 0.4 ps of hold. Setup at the
clock tree stage is set by the repair, which stops at a margin of 0, so
part one would have missed a bar of +11.9 ps there and still signed off
at +19.4 ps. The trial is therefore held to part one's shift to the
final database: setup at least 5 − 18.0 = −13.0 ps and hold at least
5 + 6.3 = +11.3 ps, with every gate enable and macro figure below in its
window.

Trial 2
-------

======================  ==================  ==================  ==================
Register to register    SS setup / hold     TT setup / hold     FF setup / hold
======================  ==================  ==================  ==================
Part one                +1.4 / +24.2        +293.4 / +19.3      +431.9 / +14.9
Trial 1                 +0.3 / +28.3        +374.0 / +19.5      +432.8 / +14.8
Trial 2 func            +7.2 / +22.2        +358.0 / +20.8      +422.3 / +14.8
Trial 2 capture         +7.2 / +22.2        +358.0 / +20.8      +422.3 / +14.8
Trial 2 MBIST           +7.2 / +22.2        +358.0 / +20.8      +422.3 / +14.8
Trial 2 shift           +873.2 / +22.2      +993.9 / +20.8      +1059.8 / +14.8
======================  ==================  ==================  ==================

Setup at SS is +7.2 ps against the bar of −13.0 ps and hold at FF
+14.8 ps against +11.3 ps, so the complete run was started.

Gate enables. The worst enable setup slack at SS is +115.0 ps (the
reciprocal gate) in the functional, capture and MBIST modes, and
+320.1 ps in shift. The beat gate's enable has +138.8 ps. Each register
gate's clock arrives 90 to 172 ps before the earliest clock at its registers
at SS (``build/flow/hold/trial/trial_func_SS.tsv`` lists every gate).

Macro gates (ICGx8DC beside each clock pin):

==========================================  ==============  ==============
Figure                                      Part one        Trial 2
==========================================  ==============  ==============
Clock pin slew, SS                          36.3 to 37.1    34.8 to 35.7
Clock pin slew, TT                          25.1 to 25.8    23.7 to 24.3
Clock at the pin less the free mean, SS     +9.4 to +26.4   +4.0 to +32.6
Clock at the pin less the free mean, FF     +3.1 to +14.6   −2.3 to +24.5
Worst input hold, FF                        +15.0           +15.7
Worst input setup, SS                       +348.3          +445.0
Worst read path setup, SS                   +494.8          +540.7
==========================================  ==============  ==============

Every macro clock stays inside the window of ±35 ps around the mean
clock at the free registers, and every clock pin is far under the limit
of 60 ps. All figures in ps.

Skew between gated and free branches of ``clk`` (registers behind the
AHB gates are on ``hclk`` and left out):

==========  =====================  ===============================
Corner      Free registers         Gated registers, against the
            against their mean     free mean
==========  =====================  ===============================
SS, part    −33.7 to +13.1         −44.8 to −6.7 (9 gates)
one
SS          −17.3 to +34.5         −77.6 to +8.7 (30 gates)
FF          −12.7 to +26.6         −44.8 to +10.0
==========  =====================  ===============================

The earliest gated registers are those of the reciprocal unit, whose 227
flops spread over the north-east corner, so its branch is the least
balanced.

Hold buffers. The new skew took hold buffers from 3,858 to 5,166, from
3.82% to 5.17% of the logic area (fill, decap, taps and spares left
out), against the bar of 8%. Of them, 274 stand in front of macro inputs
(part one 147).

What was not checked here: the trial's slack per endpoint against part
one by RTL name, which the order asks for as a report of causes only,
was not written, because no endpoint missed. Enable slack after routing
is judged by sign-off on the final database.
