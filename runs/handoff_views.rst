Hand-off views
==============

Mesquite is handed to the chip as a hard block. ``make views``
(``flow/views.sh`` and ``flow/views.tcl``) writes its views into
``build/flow/views`` from the final database, the final GDS and netlist,
and the chain record of the scan stage. Every OpenROAD session reads the
same ``final/final.odb``, so the views describe one layout. ``make release``
writes them again from the layout that it signs off.

The views listed here come from the release 1.0 run (``make release`` in
a fresh clone of commit 539098b, ``runs/release_1_0.rst``), with eight
threads a session, in 413 s: 75 to 80 s for each corner's model and 41 to
44 s for each mode's SDC. A direct run of ``flow/views.sh`` with four
threads a session on the third complete run's layout, which is byte for
byte the same, took 9 minutes 51 seconds and wrote files of the same
sizes.

Views
-----

============================  ==========  ======================================
File                          Bytes       Content
============================  ==========  ======================================
``mesquite.gds``              87,701,146  layout, 124.416 by 185.760 µm, with
                                          the cell layouts merged from the kit
``mesquite.lef``              83,856      abstract, with pins, supply straps and
                                          obstructions
``mesquite.v``                6,144,020   final netlist with scan, 57,947
                                          instances
``mesquite_SS.lib``           402,552     timing model at SS (0.63 V, 100 °C)
``mesquite_TT.lib``           402,030     timing model at TT (0.70 V, 25 °C)
``mesquite_FF.lib``           401,422     timing model at FF (0.77 V, 0 °C)
``mesquite_SS.spef``          84,498,069  parasitics of 58,661 nets
``mesquite_TT.spef``          84,498,069  the same, for TT
``mesquite_FF.spef``          84,498,069  the same, for FF
``mesquite_func.sdc``         243,869     functional mode constraints, as timed
``mesquite_shift.sdc``        589,407     scan shift constraints, as timed
``mesquite_capture.sdc``      243,869     scan capture constraints, as timed
``mesquite_mbist.sdc``        243,912     memory BIST constraints, as timed
``mesquite_pins.txt``         30,837      pin order, 540 ports
``mesquite_scan_chains.txt``  488,505     scan chain order, 24 chains
``views.txt``                 466         the views above with their sizes
============================  ==========  ======================================

The script fails when a view is missing or empty.

GDS
---

The GDS is a copy of ``final.gds``, which the finish stage streams from the
final DEF with the kit's layer map and merges with the kit's cell GDS. Read
back with KLayout, it holds one top cell, ``mesquite``, with every cell
layout below it. The kit has no layout for the SRAMs, so they are black
boxes: ``fakeram7_256x32`` (placed 8 times) and ``fakeram_256x64`` (placed
twice) are empty cells, with no shapes, no outline and no pins. The block's
own wiring and straps over them are in the top cell. Before tape-out you
must replace these two cells with the memory layouts, or the GDS stays
incomplete.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` writes the abstract at the die
size. It has 540 signal pins (387 on M4 at the west edge and 153 on M5 at
the south edge), and VDD and VSS as 23 M9 straps each. M1 to M9 and the
four Vt layers are obstructed over the block's bounding box, from (0, 0)
to (122.256, 184.379) µm. The 2.160 µm strip at the east edge and the
1.381 µm strip at the north edge of the die hold no shapes of the block
and are left free. The obstruction also covers the pin shapes, which are
not cut out of it.

Netlist
-------

``mesquite.v`` is a copy of ``final.v``: the netlist after scan stitching,
the clock trees, the repairs and the timing ECO, without taps and fill. It
contains the 4,993 SDFHx1 scan flops, the four DLLx1 lockup latches and the
ten SRAM instances. It has no supply ports.

Liberty models
--------------

Each corner's model is written in an OpenROAD session of its own, on
parasitics extracted in that session, with only that corner's Liberty
loaded. The session reads ``constraints/func.sdc`` without the input
drivers, because ``write_timing_model`` would otherwise count each port's
driver into every arc from it, and the top adds its own. The session stops
when the constraints still hold a ``set_driving_cell``.

A model has 338 setup and 334 hold constraints from inputs to ``clk``,
``hclk`` and ``tck``, and 189 clock-to-output arcs, with the pin
capacitances of the layout. The arcs on falling edges belong to the lockup
latches (``scan_in[23]``, ``scan_out[22]``, ``scan_out[23]``), to
``tap_tdo`` and to ``trst_n``. The model has no combinational arc.

The model's arcs count from its clock pins, and the block's budgets count
from the mean register clock arrival, so you must not compare slacks of the
model against the block's budgets directly. The run record Liberty
read-back compares the models with flat timing of this layout and gives
the margins to keep.

SPEF
----

Each corner's session extracts the final layout with the kit's rules and
writes the SPEF. ASAP7 has one set of extraction rules, so the three files
differ only in their date line. Eleven drivers have no parasitics: the
inputs ``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hmastlock``,
``ahb_hprot`` and ``ahb_htrans[0]``, which drive nothing in the block.

SDC
---

Each mode's constraints are read on the final database with the SS
parasitics and propagated clocks, as sign-off reads them, and written back
with ``write_sdc``. The port budgets therefore appear with a
``-reference_pin`` on the register that ``at_mean_arrival`` chose, and case
analysis and exceptions name leaf pins. The files serve to time the block
flat with its netlist and SPEF, not to time the Liberty model. The shift
file of this run was written from the shift constraints of commit b6c35f8,
which name the scan flops' D pins as ``-to`` points of the hold exceptions,
on the layout of commit 04a7acb. In the release run the layout and the
constraints come from the same commit.

Pin order
---------

``mesquite_pins.txt`` lists every signal port with its edge, layer and pin
centre in µm, as placed in the final database. The north and south edges are
listed west to east, and the east and west edges north to south. The
session stops when a port has other than one pin shape or lies inside the
die.

Scan chain order
----------------

The chain table is written in the abstract session from the scan stage's
chain record, after the session has traced every chain through the final
database as the finish stage does (``flow/check_chains.tcl``:
``24 chains traced, 0 failures``). It begins with one commented line for
each chain:

=======  ===============  ================  =====  =======  ========
Chain    Scan in          Scan out          Flops  Lockups  Inverted
=======  ===============  ================  =====  =======  ========
0 to 21  ``scan_in[i]``   ``scan_out[i]``   208    0        0
22       ``scan_in[22]``  ``scan_out[22]``  208    2        0
23       ``scan_in[23]``  ``scan_out[23]``  209    2        1
=======  ===============  ================  =====  =======  ========

A row follows for each cell in shift order, from ``scan_in`` to
``scan_out``: chain, position, kind (``flop`` or ``lockup``), clock,
parity, master and instance. Parity is the number of inversions, modulo 2,
between ``scan_in`` and the cell's data input, because SDFH has only a QN
output. The master and the clock come from the final database, and the
session stops when the clock port behind a cell's clock pin is not the one
in the chain record. There are 4,993 flops and four lockup latches:

=====  ========  =================  =====
Chain  Position  Lockup latch       Clock
=====  ========  =================  =====
22     11        scan_lockup_22_0   clk
22     209       scan_lockup_22_1   hclk
23     0         scan_lockup_23_0   clk
23     210       scan_lockup_23_1   hclk
=====  ========  =================  =====

The first latch of each chain holds the data from a ``clk`` flop (or from
``scan_in``, which is timed against ``clk``) for the first ``hclk`` flop,
and the last holds the last ``hclk`` flop for ``scan_out``.

Two bad chain records were read in the same session as a test. In one,
one flop was listed on ``hclk``, and in the other, two flops of chain 0 were
swapped. The session stopped on both::

   Error: views.tcl, 144 views: u_track.u_jones.cor_data[93]$_SDFF_PP0_ is clocked by 'clk' in the database and by hclk in .../bad_clock.txt
   check_chains: FAIL chain 0: scan_out[0] is fed by 'u_front.u_capture.write_data[123]$_DFF_P_' with parity 1 after 1 flops, expected 'u_track.u_jones.cor_data[93]$_SDFF_PP0_' with parity 0 after 208 flops

Not checked
-----------

The views were not read by another tool than the ones that wrote them,
except for the GDS read in KLayout and the SS and FF models in the Liberty
read-back. The LEF was not placed in a top level.
