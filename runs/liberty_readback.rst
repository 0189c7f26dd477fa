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
bound counts clock latency, or when a measured figure and an arc don't
pair up.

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

The run that counts is on revision 2.0. ``make views readback`` ran on
the working build's final database (``build/flow/final/final.odb``) with
``-threads 8``: the three model sessions took 223 to 227 s side by side,
the views 401 s in all, and the read-back 136 s. Figures are in ps.

======  =====  =====  ================  =================  ======
Corner  Check  Paths  Worst optimistic  Worst pessimistic  Misses
======  =====  =====  ================  =================  ======
SS      setup  526    -0.01             64.53              1
SS      hold   521    -0.01             0.01               0
TT      setup  526    -0.01             14.71              0
TT      hold   521    -0.01             0.01               0
FF      setup  526    -0.01             12.76              0
FF      hold   521    -0.01             0.01               0
======  =====  =====  ================  =================  ======

At each corner 525 signal ports were compared, and the three clock ports
were left out. Apart from ``scan_in[23]`` setup, every rest lies within
0.01 ps. The per-port table is
``build/flow/readback/liberty_readback_ports.txt``, for example::

   cor_data[0]     output setup clk   SS     output       279.76    544.82    265.06     0.00  ok
   sym_data[5]     input  setup clk   SS     check        754.85    489.79   -265.06     0.00  ok
   scan_in[23]     input  setup clk   SS     check        200.53      0.00   -265.06    64.53  MISS

The read-back fails on ``scan_in[23]`` setup at SS, 64.53 ps pessimistic,
and passes it at TT (14.71 ps) and FF (12.76 ps). That port reaches the
lockup latch at the start of chain 23, which borrows time in flat timing
and so reports zero slack. The model checks the port against the latch's
opening edge and lends no time, because it can't charge the borrowed time
to the path behind the latch. It is pessimistic by the borrowed time and
never optimistic. The first run of these scripts, on the release 1.0
views, missed the same port by 93.22 ps at SS and 31.85 ps at TT.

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

Not covered
-----------

Only the functional mode was read back. The shift, capture and mbist
constraints were not, and the arcs written without clock latency are
wrong for them. The comparison is OpenSTA against itself, with figures
that OpenSTA measured. No other timer read the models.
