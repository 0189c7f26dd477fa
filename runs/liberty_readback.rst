Liberty read-back
=================

Mesquite is handed off with two Liberty models per corner. The late model
``mesquite_CORNER.lib`` carries the setup and hold constraints of every
input and the late clock-to-output delay of every output. The early model
``mesquite_CORNER_early.lib`` is the same model with the early
clock-to-output delays, and you must read it as the minimum library
(``read_liberty -min``, the late one with ``-max``). If you read the late
model alone, output hold is optimistic.

How the models are written
--------------------------

``flow/views.tcl`` writes each corner in a session of its own, and the
three corners run side by side within the thread count of ``OPENROAD``.
The session reads ``constraints/func.sdc`` as sign-off does, drivers,
derates and loads included, and lets ``write_timing_model`` write the
arcs. It then replaces every figure of every arc with one measured on the
final layout under those constraints:

- An input's setup or hold constraint, per port edge and clock edge, is
  the worst over its paths of the data delay against the capture clock's
  latency, plus the register's check. Both count from the arrival that
  the top's driving cell gives the model pin, as a separate OpenSTA
  session on the raw model finds it. Derates apply, and no common path
  credit is taken.
- A setup path that ends at a latch is checked as flat timing checks it.
  OpenSTA times a latch's data against the opening edge without the
  library setup, and lends the latch the time that the data arrives after
  that edge. The constraint is therefore the data delay against the
  latency less the borrowed time, which the session reads from the path's
  report, since the path end in Tcl does not give it.
- An output's clock-to-output delay, early and late, is the derated
  arrival at the port less the top's clock driver delay, divided by the
  derate that the top applies to the model (0.95 and 1.05). The load
  table is shifted so that it gives that delay at the port's load plus the
  model pin's capacitance.
- Paths bounded by a ``set_max_delay -ignore_clock_latency`` (``rst_n``,
  ``trst_n``, ``hresetn`` to ``clk``, and ``scan_out[22]`` and
  ``scan_out[23]`` launched by ``hclk``) are written without the clock
  latency that the bound ignores. These arcs suit the functional mode
  only, so don't use them where clock latency counts.

The session stops when the constraints lack a global derate, when a delay
bound counts clock latency, when a latch path report has no borrowed
time, or when a measured figure and an arc don't pair up.

The figures are measured with the timer and constraints that the read-back
uses. The read-back therefore checks that the models carry what was
measured, for every port, and that OpenSTA reads them back as intended. It
is not an independent check of accuracy, and the models have no margin
beyond the functional constraints.

How the read-back works
-----------------------

``make readback`` (``scripts/liberty_readback.sh`` and
``scripts/liberty_readback.tcl``) runs two sessions per corner. The flat
session is OpenROAD on the final database with the corner's SPEF. The
model session is OpenSTA with the late and early models in a wrapper whose
ports come from the hand-off netlist, and the cell Liberty for the
drivers. Both read ``constraints/func.sdc`` with ``::clock_tree_built``
set. For every port bit and for setup and hold, each session keeps the
worst path per clock on the far side of the block. The clock ports are not
compared, because a model has no arcs into its own clocks.

For each pair the script writes the rest, which is flat slack less model
slack less the reference shift. The reference is the gap between the
budgets' reference pins (the register clock pin nearest the mean arrival
flat, the model's clock pin in the model), taken from the launch arrival
at an input and the output delay's clock arrival at an output. A negative
rest is optimistic. The specification's limits are -2 and +30 ps. The
script fails on a rest outside them, on a path that has no counterpart in
the other session, on a port missing from a session, on a port without a
path unless it is listed with its reason, and on an unreadable line.

Results
-------

The run that counts is on revision 2.0, with the latch rule above. The
views were written from the working build's final database
(``build/flow/final/final.odb``, MD5 854017a1) by the command of ``make
views`` with ``STAGE_DIR=build/h_open/views`` and ``-threads 4``, in 6
minutes 44 seconds (229 s for the three model sessions side by side). The
read-back was the command of ``make readback`` with
``VIEWS=build/h_open/views`` and ``OUT=build/h_open/readback``, in 136 s.
Figures are in ps.

======  =====  =====  ================  =================  ======
Corner  Check  Paths  Worst optimistic  Worst pessimistic  Misses
======  =====  =====  ================  =================  ======
SS      setup  526    -0.01             0.01               0
SS      hold   521    -0.01             0.01               0
TT      setup  526    -0.01             0.01               0
TT      hold   521    -0.01             0.01               0
FF      setup  526    -0.01             0.01               0
FF      hold   521    -0.01             0.01               0
======  =====  =====  ================  =================  ======

At each corner 525 signal ports were compared, and the three clock ports
were left out. Every rest lies within 0.01 ps, and the script ended::

   SS     setup   526    -0.01 ahb_hwdata[25]      0.01 ahb_hrdata[0]       0
   readback: PASS

The per-port table is ``build/h_open/readback/liberty_readback_ports.txt``,
for example::

   cor_data[0]     output setup clk   SS     output       279.76    544.82    265.06     0.00  ok
   sym_data[5]     input  setup clk   SS     check        754.85    489.79   -265.06     0.00  ok
   scan_in[23]     input  setup clk   SS     check        265.06      0.00   -265.06     0.00  ok

The lockup latch at the head of chain 23
----------------------------------------

``scan_in[23]`` reaches ``scan_lockup_23_0/D``, a DLLx1 on ``clk`` that
is transparent while the clock is low. Before the latch rule, the model
writer treated this end like a flop. It added the latch's library setup
to the margin at the opening edge and lent no time. Flat timing adds no
setup at the opening edge and lends the late data its borrowed time, so
the model was pessimistic by both. The flat report at SS::

   625.00  625.00   clock clk (fall edge)
   ...
   925.38 v scan_lockup_23_0/CLK (DLLx1_ASAP7_75t_L)
   -30.00  895.38   clock uncertainty
    42.04  937.42   time borrowed from endpoint
           937.42   data required time
             0.00   slack (MET)

   library setup time                    -22.49
   max time borrow                       590.16
   actual time borrow                     42.04

The 64.53 ps miss at SS is the 42.04 ps borrowed plus the 22.49 ps setup.
At TT and FF the data arrives before the opening edge and nothing is
borrowed, so the rests of 14.71 and 12.76 ps were the latch's setup
alone (14.71 and 12.77 ps in the flat reports). The writer now takes the
borrowed time off the margin and adds no setup at a latch. In each corner
only the two setup constraints of ``scan_in[23]`` changed, and every
other line of the six models is the same as in the release views, except
that the FF models list the two ``trst_n`` setup arcs in the other order
with the same figures. The other views are byte for byte those of the
release, and the SPEF files differ only in their date line. Each model
session reported two latch checks::

   views: measured 348 inputs, 1342 margins, 2 latch checks among them, in 133 s

======  ==========  ===================  ==================  ===========  ==========
Corner  Flat slack  Model slack, before  Model slack, after  Rest before  Rest after
======  ==========  ===================  ==================  ===========  ==========
SS      0.00        200.53               265.06              64.53        0.00
TT      0.69        183.75               198.46              14.71        -0.00
FF      24.54       172.07               184.84              12.76        -0.01
======  ==========  ===================  ==================  ===========  ==========

The setup constraints of ``scan_in[23]`` against the falling edge of
``clk``, in the late and the early model alike:

======  ============  ============  ===========  ===========
Corner  Rise, before  Fall, before  Rise, after  Fall, after
======  ============  ============  ===========  ===========
SS      -124.97       -135.73       -189.50      -189.15
TT      -99.43        -102.67       -114.14      -116.45
FF      -83.02        -85.92        -95.79       -96.58
======  ============  ============  ===========  ===========

Every other row of the per-port table and every flat figure are the same
as in the release read-back (``build/flow/readback``), so the models stay
within 0.01 ps of flat timing on every other port.

A Liberty setup constraint is a fixed time against the clock, while a
latch's required time follows its data. The constraint of
``scan_in[23]`` is therefore exact only at the arrival that
``constraints/func.sdc`` gives the port. If the chip drives the port
later, the model fails where flat timing would borrow more, up to the
590 ps above at SS, and charge it to the latch's path into
``u_ahb_regs.status[84]``, which has 1179.6 ps of slack under its delay
bound. If the chip drives it earlier, the model shows up to the borrowed
time more slack than flat timing reports at the latch, and passes only
arrivals that flat timing passes too.

The release views of revision 2.0 (``build/flow/views``) were written
before this rule. Their read-back failed on this arc alone::

   SS     setup   526    -0.01 ahb_hwdata[25]     64.53 scan_in[23]         1
   TT     setup   526    -0.01 ahb_hrdata[8]      14.71 scan_in[23]         0
   FF     setup   526    -0.01 ahb_hrdata[20]     12.76 scan_in[23]         0

The first run of these scripts, on the release 1.0 views, missed the
same port by 93.22 ps at SS and 31.85 ps at TT.

These ports and checks have no path, and the script accepts them only with
these reasons:

=========================================  ======  ==========================================
Port                                       Check   Reason
=========================================  ======  ==========================================
``scan_en``                                both    held low by the functional case analysis
``ahb_haddr[1:0]``                         both    unconnected, registers are word addressed
``ahb_htrans[0]``                          both    unconnected, ``htrans[1]`` marks a transfer
``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``    both    unconnected, no burst or protection use
``ahb_hmastlock``                          both    unconnected, no locked transfers
``rst_n``, ``trst_n``                      hold    false path for hold
``scan_out[23:22]``                        hold    false path for hold from ``hclk`` to ``clk``
``rst_n``                                  setup   flat only, the bound ends at the test-mode
                                                   reset bypass, which case analysis holds off
=========================================  ======  ==========================================

The flat session confirms that every port listed as unconnected reaches
no pin.

Failure on a bad input
----------------------

The script was run on a copy of the views whose SS late model had the
setup constraint of ``sym_data[5]`` lowered by 10 ps::

   env CORNERS=SS VIEWS=build/h_models/bad/views INPUT=build/ref_1_0/flow/final/final.odb \
     OUT=build/h_models/bad/readback OPENROAD="openroad -no_init -no_splash -exit -threads 8" \
     scripts/liberty_readback.sh

It ended with exit status 1::

   readback: sym_data[5] setup clk rest -9.99 ps at SS
   SS     setup   526    -9.99 sym_data[5]        93.22 scan_in[23]         2
   readback: FAILED, see the messages above and build/h_models/bad/readback/liberty_readback_ports.txt

The model writer's reading of the borrowed time was run on the SS layout
in a session of its own, on the latch end of ``scan_in[23]`` and on the
flop end of ``sym_data[5]``, whose report has no borrowed time::

   check: latch end scan_lockup_23_0/D is_latch_check 1 borrowed 42.039818
   check: borrowed on the flop end failed as it must: views: no borrowed time in the latch path report

Not covered
-----------

Only the functional mode was read back. The shift, capture and mbist
constraints were not, and the arcs written without clock latency are
wrong for them. The comparison is OpenSTA against itself, with figures
that OpenSTA measured. No other timer read the models. The latch rule was
checked on the one latch that a port reaches.

The release 2.1 complete run (``runs/release_2_1.rst``) wrote the views
with the rule by ``make release`` and read back both revisions. ``make
readback`` on revision 2.0 and ``make readback-eco2`` on revision 2.1 both
ended ``readback: PASS``, with 525 ports at each corner and every rest
within 0.01 ps, for example on revision 2.1::

   SS     setup   526    -0.01 ahb_hwdata[25]      0.01 ahb_hrdata[23]      0
   SS     hold    521    -0.01 ph_data[29]         0.01 sym_data[164]       0
