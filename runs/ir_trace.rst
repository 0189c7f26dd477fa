Tracking IR drop, release 1.0 and revision 2.0
==============================================

``make ir-drop`` gave the tracking workload a drop of 2.27% on the
release 1.0 layout and 1.65% on the revision 2.0 layout, at nearly the
same design power (44.6 and 44.4 mW). The capture case moved only from
0.89% to 0.87%. This record traces the fall of the tracking figure. It is
a change of placement. The power of every unit, the activity, the power
grid and the bump sites are the same in both layouts, and the script
counts both layouts correctly, so it was not changed.

Layouts and runs
----------------

The release 1.0 layout is ``build/ref_1_0/flow/final/final.odb``, whose
MD5 7788c887 is the one recorded for release 1.0. There is no
``final.odb`` in ``build/ref_1_0/signoff_mesquite``, and
``build/flow_oldrtl/final/final.odb`` (MD5 28378626, 291,507 fill cells
against 291,823) is a different layout. The revision 2.0 layout is
``build/flow/final/final.odb`` (MD5 854017a1).

Both layouts were solved by the command of ``make ir-drop`` with the
revision 2.0 workload table, so that only the layout differs::

   env ODB=build/ref_1_0/flow/final/final.odb IR_DIR=build/h_open/ir/run_1_0x \
     IR_ACTIVITY=build/metrics/ir/workload_activity.txt python3 scripts/ir_drop.py
   env ODB=build/flow/final/final.odb IR_DIR=build/h_open/ir/run_2_0 \
     IR_ACTIVITY=build/metrics/ir/workload_activity.txt python3 scripts/ir_drop.py

Both ran side by side in about 6 minutes, and each gave the released
figures again::

   ir_drop: note VDD tracking case at 44.6 mW drops 15.9 mV, 2.27%
   ir_drop: note VSS tracking case at 44.6 mW drops 15.9 mV, 2.27%
   ir_drop: note VDD tracking case at 44.4 mW drops 11.5 mV, 1.65%
   ir_drop: note VSS tracking case at 44.4 mW drops 10.6 mV, 1.52%

The revision 2.0 table differs from the release 1.0 one in 47 of its
31,173 signals, all of them bits of the ID and IDCODE constants, of the
apply delay setting and its paths, and of the AHB read data. A tracking solve of the release 1.0 layout with its own table
(``build/irdrop/after/workload_activity.txt``) gave the same 12.70 mV
before the 1.25 factor, so the table plays no part.

The power of each instance and the activity of each net were written by
a copy of ``scripts/ir_drop.tcl`` that stops before the solve
(``build/h_open/ir/ir_units.tcl``), so the annotation is exactly the
script's. The synthesized gates carry no hierarchy in their names, so
each was given the unit of the nearest named cells in its fan-out, or
else its fan-in, in the final netlist. Clock tree buffers are counted
apart.

Power by unit
-------------

Tracking case, in mW before the 1.25 factor:

=============================  =========  ======  =========  ======
Unit                           Cells 1.0  mW      Cells 2.0  mW
=============================  =========  ======  =========  ======
``u_front``, 8 SRAMs           8          12.000  8          12.000
``u_front``, cells             11,176     11.985  11,228     11.651
``u_track``                    40,333     5.299   40,617     5.234
clock tree                     754        3.021   770        3.077
``u_log``, 2 SRAMs             2          3.000   2          3.000
``u_core_regs``                1,345      0.175   1,400      0.175
spare cells                    0          0.000   600        0.146
``u_log``, cells               1,122      0.065   1,140      0.066
``u_mbist``                    1,098      0.055   1,131      0.055
``u_ahb_regs``                 1,708      0.055   1,778      0.055
``u_tap`` and synchronizers    397        0.025   392        0.025
total                                     35.680             35.482
=============================  =========  ======  =========  ======

No unit moved by more than 0.34 mW. The activity has the same shape in
both layouts. OpenSTA's propagation gives 178 nets more than 10
transitions per clock cycle on release 1.0 and 173 on revision 2.0, and
the busiest net reaches about 26 transitions per cycle in both.

Drop maps
---------

The drops below are the solver's, before the 1.25 factor. The worst node
is the instance terminal of lowest VDD or highest VSS voltage in the
solver's voltage file.

==========  ==============  ================  =========================  ==========================
Layout      Rail and drop   Worst node (µm)   Power within 5 µm          Power within 12 µm
==========  ==============  ================  =========================  ==========================
1.0         VDD 12.70 mV    (77.1, 182.8)     0.870 mW in 145 cells      1.132 mW in 336 cells
1.0         VSS 12.70 mV    (77.0, 183.1)     0.800 mW in 137 cells      1.128 mW in 326 cells
2.0         VDD 9.22 mV     (4.6, 179.0)      0.545 mW in 328 cells      1.223 mW in 1,039 cells
2.0         VSS 8.51 mV     (74.0, 182.5)     0.355 mW in 125 cells      0.928 mW in 341 cells
==========  ==============  ================  =========================  ==========================

Every worst node lies at the north edge of the core over ``u_front``
cells, and most of the power near it is in XOR2x2 cells of the lanes'
error logic. On release 1.0 eleven of these cells, each above 0.03 mW,
sit in an area of 5.1 by 5.4 µm at x 73.7 to 78.8 µm and y 177.5 to
182.9 µm, against the edge (``_58362_``, ``_54566_``, ``_58361_``,
``_58366_`` and others). On revision 2.0 the nine XOR cells above 0.03
mW in that area lie in a column at x 74.0 to 78.7 µm from y 165.1 to
182.7 µm, and only two of them are at the edge. The gates are renamed by
synthesis, so the two groups were matched by place and power, not by
name. Spare cluster 47 is centred at (74.7,
173.5) µm, 7.7 µm from the release 1.0 spot. Whether it made the placer
spread the group was not tried, because that needs a new layout.

The release 1.0 map has one spot far above the rest, and the revision 2.0
map has none. The worst VDD nodes at least 20 µm apart, in µm:

======  =========  =========  =========  =========
Layout  First      Second     Third      Fourth
======  =========  =========  =========  =========
1.0     (77, 183)  (15, 180)  (5, 147)   (98, 164)
\       12.67 mV   8.28 mV    8.10 mV    7.38 mV
2.0     (5, 179)   (36, 181)  (79, 172)  (4, 141)
\       9.22 mV    8.96 mV    8.51 mV    7.34 mV
======  =========  =========  =========  =========

The highest power within any 5 µm radius fell from 1.065 mW at (77, 180)
to 0.747 mW at (8, 178), by 30%, and the worst VDD drop fell by 27%.
The cells above 0.03 mW fell from 36 with 1.86 mW to 28 with 1.50 mW.

Power grid and bumps
--------------------

No commit changed ``flow/pdn.tcl`` or ``flow/settings/pdn.tcl`` after
9ba99ce, which came before release 1.0, and ``git diff 539098b 8a09bcc``
shows no change to them, to the floorplan or to the bump sources in
``signoff/mesquite.toml``. The grids of the two final databases were
counted shape by shape (``build/h_open/ir/grid_count.tcl``), and both
gave these figures:

====  ======  =====  ===========  ===========  ==========  ==================
Net   Vias    Kinds  M1 (µm)      M2 (µm)      M5 (µm)     Pins without a net
====  ======  =====  ===========  ===========  ==========  ==================
VDD   39,430  17     30,821.8     30,821.8     7,324.7     0
VSS   40,240  14     30,941.9     30,947.6     7,352.1     0
====  ======  =====  ===========  ===========  ==========  ==================

The count of every via kind and the wire length on every layer from M1
to M9 are equal between the two databases.

The die is 124.416 by 185.760 µm in both, so the script writes the same
six VDD and six VSS bump sites. The capture case, whose activity is the
same everywhere, drops 5.00 mV at 51.34 mW of case power on release 1.0
and 4.85 mV at 51.87 mW on revision 2.0, about 0.097 and 0.094 mV per
mW, as a grid that did not change should.

The script
----------

Both layouts have all 5,078 functional flops and 348 input ports
annotated. Revision 2.0 adds 600 spare cells, whose 100 flops are idle
with their clocks running, and they draw 0.146 mW. Its 42,910 decap
cells draw no power in the kit's Liberty, and the script leaves them out
of the sum with the fill. No part of the design lacks activity, so the
revision 2.0 figure is not low through the script, and the script was not
changed.

Cause
-----

The tracking drop is set by the local density of a few XOR cells, not by
the total power. OpenSTA's propagation gives their outputs 21 to 25
transitions per cycle at the release 1.0 spot. The revision 2.0
placement spreads the group that release 1.0 packed against the north
edge, so the peak power within 5 µm fell by 30% and the drop fell with
it. The figure will move again with any change of
placement in that area, in either direction, although the power does not.

Not checked
-----------

* Why the placer spread the group was not traced, because that needs a
  rebuilt layout.
* The unit of each synthesized gate comes from its nearest named cells,
  which is a rule of thumb. The flop, SRAM and clock tree figures need
  none.
* The sign-off command's own drop analysis was not read.
* The drop is static. No dynamic drop was analysed.
