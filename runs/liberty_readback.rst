Liberty read-back
=================

The block's Liberty models are written by ``write_timing_model`` on the
final layout, one corner a session, from the functional constraints read
without input drivers. ``make readback`` (``scripts/liberty_readback.sh``
and ``scripts/liberty_readback.tcl``) times the SS and FF models against the
layout they came from, so that you can see what the model keeps of the
block's port timing before a top level relies on it.

How the figures are taken
-------------------------

Each corner has two sessions. The flat session is OpenROAD on the final
database with the corner's hand-off SPEF and the cell and SRAM Liberty. The
model session is OpenSTA with the block's Liberty alone, instantiated once
in a wrapper whose ports come from the hand-off netlist, and with the cell
Liberty only for the port drivers. Both read ``constraints/func.sdc`` as
sign-off does, with the clocks, margins, derates, drivers, loads and port
budgets, and with ``::clock_tree_built`` set.

For three port groups the flat session finds the worst port for setup and
for hold: an input of ``sym_data``, an output of ``cor_data`` (clock to
output) and an AHB-Lite input (``ahb_h*``). The model session times the
same ports, and the script writes model slack, flat slack and their
difference (flat minus model). A session that can't find a path, a slack
or the reference pin of a budget stops the script with an error, and the
table is written only when all twelve pairs are there.

The port budgets count from a reference pin that ``at_mean_arrival`` picks:
in the flat session the clock pin of the register nearest the mean clock
arrival, in the model session the model's own clock pin, which is the only
register that OpenSTA sees there. The difference therefore holds the gap
between those two arrivals, with the sign of the check. The table gives
that gap as the reference column, and what is left over as the rest.

Results
-------

Run on the views of the run record Hand-off views, written from the final
database of commit 04a7acb, with four threads, in 2 minutes 14 seconds.
Figures are in ps.

========  =====  ==============  ======  ========  ========  ==========  =========  ======
Arc       Check  Port            Corner  Model     Flat      Difference  Reference  Rest
========  =====  ==============  ======  ========  ========  ==========  =========  ======
sym_data  setup  sym_data[242]   SS        774.59    484.91     -289.68    -273.61  -16.07
sym_data  hold   sym_data[223]   SS       -147.52     64.29      211.81     237.42  -25.61
cor_data  setup  cor_data[62]    SS        248.01    517.36      269.35     273.61   -4.26
cor_data  hold   cor_data[0]     SS        342.73     90.89     -251.84    -237.42  -14.42
AHB-Lite  setup  ahb_haddr[3]    SS       2714.69   2515.04     -199.65    -179.11  -20.54
AHB-Lite  hold   ahb_hwdata[12]  SS        -82.59     47.61      130.20     155.77  -25.57
sym_data  setup  sym_data[203]   FF        790.63    608.09     -182.54    -165.66  -16.88
sym_data  hold   sym_data[248]   FF       -119.56     18.08      137.64     144.46   -6.82
cor_data  setup  cor_data[18]    FF        423.74    595.84      172.10     165.66    6.44
cor_data  hold   cor_data[76]    FF        196.80     37.48     -159.32    -144.46  -14.86
AHB-Lite  setup  ahb_haddr[3]    FF       2870.34   2753.95     -116.39    -102.82  -13.57
AHB-Lite  hold   ahb_haddr[12]   FF        -65.81     14.05       79.86      87.95   -8.09
========  =====  ==============  ======  ========  ========  ==========  =========  ======

The flat sessions report the budgets' reference pins and their arrivals,
for example at SS::

   readback: flat SS sym_data setup sym_data[242]    slack   484.91 ps, from sym_data[242] to u_front.u_capture.write_data[242]$_DFF_P_/D, budgets from u_track.u_recip.fraction_stage4[13]$_DFFE_PP_/CLK at 342.26 ps
   readback: model SS sym_data setup sym_data[242]    slack   774.59 ps, from sym_data[242] to u_block/sym_data[242], budgets from u_block/clk at 68.65 ps

What the differences mean
-------------------------

Most of each difference is the reference. The block's budgets count from a
register clock pin that the ``clk`` edge reaches in 300 to 342 ps at SS and
171 to 195 ps at FF (early and late, port driver included), while the
model counts from its own clock pin, which the port driver reaches in 62 to
69 ps at SS and 27 to 29 ps at FF. The model's input arcs are exact against
that pin, as the last column of the second table shows. If you time the
model with the block's budget figures applied at the clock pin, input hold
fails by 148 ps (SS) on ``sym_data`` and by 83 ps on the AHB-Lite inputs,
and output setup looks 270 ps worse than it is. A top level that times the
model against its real launching and capturing registers does not see this
offset. A top that applies the block's budgets must count them from the
mean register clock arrival, as the block's SDC does.

The rest is between -26 and +7 ps, and the model is optimistic in eleven of
the twelve arcs. To find where it comes from, the read-back was run three
more times with a copy of ``scripts/liberty_readback.tcl`` that changed both
sessions by one line: without the on-chip derates (``unset_timing_derate``
after the SDC), without the port drivers (``::without_driving_cell``), and
without either, which are the conditions that the model was written under.
The worst port of a group can change between these runs.

========  =====  ======  =========  ===========  ==========  =======
Arc       Check  Corner  Sign-off   No derates   No drivers  Neither
========  =====  ======  =========  ===========  ==========  =======
sym_data  setup  SS        -16.07        5.27      -20.64      -0.01
sym_data  hold   SS        -25.61       -7.66      -18.14       0.00
cor_data  setup  SS         -4.26       -4.05        7.75       7.39
cor_data  hold   SS        -14.42      -15.18      -23.96     -25.22
AHB-Lite  setup  SS        -20.54        6.77      -26.19      -0.00
AHB-Lite  hold   SS        -25.57      -13.32      -11.18       0.00
sym_data  setup  FF        -16.88       -5.81      -11.82       0.00
sym_data  hold   FF         -6.82        4.57      -10.70       0.00
cor_data  setup  FF          6.44        6.13        3.22       3.07
cor_data  hold   FF        -14.86      -15.64      -11.61     -12.22
AHB-Lite  setup  FF        -13.57        0.18      -13.44       0.00
AHB-Lite  hold   FF         -8.09       -1.09       -6.60       0.00
========  =====  ======  =========  ===========  ==========  =======

Under the model's own conditions the input arcs match flat timing to
0.01 ps, so the setup and hold constraints are exact, and the read-back
itself adds no error. Under sign-off's constraints two things move them:

- ``write_timing_model`` sets the SDC's derates (0.95 and 1.05) aside while
  it writes the arcs. OpenSTA derates the model's clock-to-output arcs
  again as cell delays, but not its setup and hold constraints, so input
  checks lose about 5% of the data path and of the internal clock latency.
- The model was written with ideal edges at its ports, so the BUFx2
  driver's slew into the first cell inside the block is missing from it.
  This moves the input arcs by up to 13 ps either way.

The output arcs keep their rest without derates and drivers. For hold it
comes from ``write_timing_model``, which writes one clock-to-output table
from the late arrivals and uses it for the min delay too, so output hold
reads 12 to 25 ps optimistic. The few ps on output setup were not traced
further.

Against sign-off's constraints, the model was up to 26 ps optimistic for
hold and 21 ps for setup at the inputs, and 15 ps for hold at the outputs.
A top level that times the block through these models should keep that
much margin at the block's ports, or time the block flat with its netlist
and SPEF.

Failure on a bad input
----------------------

The script was run on a copy of the views in which the SS Liberty had lost
the two timing groups of ``sym_data[242]``. The flat session passed, and the
model session stopped without a table::

   Error: liberty_readback.tcl, 136 readback: no setup path for sym_data (-from sym_data[242])
   readback: FAILED, the model session at SS could not read its figures, see .../model_SS.log

Not covered
-----------

The TT model and the test modes (shift, capture, mbist) were not read
back, and only the worst port of each group was compared, not every port.
The comparison is of OpenSTA against itself. No other timer read the
models.
