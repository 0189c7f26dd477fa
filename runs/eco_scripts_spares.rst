ECO scripts on a base with spares and decap
===========================================

The revision 2.0 base layout holds spare cells and decap. The spare
gates and ties are named ``spare_*`` and are dont_touch, and the gates
have their inputs on the cluster's tie and their outputs open. The decap
cells (DECAPx1 to DECAPx10, both flavours) are LEF class CORE SPACER
with M1 obstructions and go in before the last detailed route. The
functional ECO scripts of revision 1.1 break on such a base. The cone
step swept by the count of cells that drive nothing, so it took the
spares as well, and the place step listed only plain fill while
``remove_fillers`` took every spacer cell, so the decap was lost. The
scripts were changed and run on a stand-in base made from the release
1.0 final database, since no revision 2.0 database exists yet.

Changes
-------

======================  ==========================================================
Script                  Change
======================  ==========================================================
``eco/cones.tcl``       Notes by name the cells that drive nothing before the
                        edit, and sweeps only cells that drive nothing after it
                        and did not before, repeating until none is left. A
                        ``spare_*`` cell is never swept. Any other dont_touch
                        cell that the edit leaves dead stops the run. The log
                        gives the cells dead before the edit, the spares seen
                        and kept, and the cells swept.
``eco/place.tcl``       Lists every spacer cell that is not locked, which is
                        what ``remove_fillers`` takes, with master, location,
                        orientation and status, and deletes exactly the listed
                        cells. Masters named DECAP* count as decap, the others
                        as fill.
``eco/refill.tcl``      Takes out the spacer cells that a stage after place
                        added, then puts back each listed fill and decap cell
                        whose sites are free, and counts both kinds put back
                        and displaced. ``displaced.txt`` gives name and master.
======================  ==========================================================

Stage order
-----------

Decap must go in after the last placement change, because the legalizer
cannot move cells past spacer cells, and before the last detailed route,
because of its M1 obstructions. The ECO therefore runs the route stage
once more after the refill:

==========  ===========================  =====================================
Stage       Script                       Input
==========  ===========================  =====================================
cones       ``eco/cones.tcl``            release final database
place       ``eco/place.tcl``            ``cones/cones.odb``
route       ``flow/route.tcl``           ``place/placed.odb``
repair      ``flow/eco.sh``              ``route/routed.odb``
refill      ``eco/refill.tcl``           ``repair/eco.odb``
route       ``flow/route.tcl``           ``refill/refill.odb``
finish      ``flow/finish.tcl``          ``routed.odb`` of the second route
==========  ===========================  =====================================

``flow/route.tcl`` and ``flow/finish.tcl`` need no change for this
order. The ``eco1`` target of the Makefile still takes ``refill.odb``
straight to the finish stage, so a route stage between refill and finish
must be added there. The timing repair in the working tree places decap
and fill in every free site before its own route. The refill takes those
out again, so that the released cells return to their sites.

Stand-in base
-------------

The stand-in base is a copy of the release 1.0 final database (MD5
7788c887 of ``final.odb``), changed in ``build/h_eco/base`` by a script
in the build folder:

1. The 291,823 released fill cells were removed with ``remove_fillers``.
2. A tie ``spare_test_tielo`` (TIELOx1_ASAP7_75t_L) and three gates
   ``spare_test_nand_0`` to ``_2`` (NAND2x1_ASAP7_75t_L) were added, with
   both inputs of each gate on the tie's net and the outputs open. They
   were legalized with every other cell locked, connected to the
   supplies, then set dont_touch, and the tie net was routed globally.
3. ``filler_placement`` with DECAPx10, x6, x4, x2 and x1 and FILLER and
   FILLERxp5, of both flavours, gave 43,302 decap and 38,952 fill cells.

The base holds no spare flop. Sequential cells are outside the sweep in
both versions of the cone step.

Results
-------

Every run was made in the working tree at commit 2b18e20, before the
changed scripts were committed, in ``build/h_eco``. The stand-in base,
the stand-in repair fill, the faulty bases and the placement check were
made by small scripts in that folder, which are not part of the
repository. The cone step ran with the revision 1.1 plan
(``build/eco1/cones/plan.txt``, prefix ``eco1``). The plan made again by
``eco/cone_diff.py plan`` from ``build/ref_1_0/flow/synth/synth.v`` and
``build/eco1/synth/synth.v`` with the mode nets kept was byte for byte
the same. The timing repair was not run. In its place,
``filler_placement`` of decap and fill on ``place/placed.odb`` stood in
for the fill that it now adds. The cone, place and refill steps took 51,
18 and 20 seconds.

======  ==================================  ==================================
Stage   Scripts of commit 2b18e20           Changed scripts
======  ==================================  ==================================
cones   26 gates swept, then stopped on     3 cells dead before the edit, all
        ``spare_test_nand_2`` with          spares; 4 of 4 spares kept;
        ODB-0362                            90 gates and 90 nets swept
place   38,952 fill cells listed, and       38,952 fill and 43,302 decap cells
        every one of the 43,302 decap       listed and removed; 242 cells
        cells removed without a listing     placed, the farthest 1.7 µm from
                                            its start
refill  not run                             82,222 stand-in spacer cells taken
                                            out; 38,882 fill and 43,104 decap
                                            cells put back; 70 fill and 198
                                            decap cells displaced
======  ==================================  ==================================

The swept list and the list of changed nets are the same as those of the
revision 1.1 build (``build/eco1/cones/swept.txt`` and ``touched.txt``).
``check_placement`` found nothing on the refilled database, and the four
spare cells are still at their places, placed and dont_touch::

  cones: 975 plan lines, 3 cells drive nothing (3 of them spares) and 0 nets connect nothing before the edit
  cones: 4 spare cells in the database
  cones: 4 of 4 spare cells kept, 0 of them left driving nothing by the edit
  cones: 90 cells swept, 90 nets removed
  place: 38952 fill and 43302 decap cells listed and removed
  refill: 82222 spacer cells added after the place stage taken out
  refill: 38882 fill cells put back, 70 displaced by the ECO
  refill: 43104 decap cells put back, 198 displaced by the ECO

The refilled database then went through ``flow/route.tcl`` at three
threads (33 minutes) and ``flow/finish.tcl``, both as they stand in the
working tree. The router left 659, 124, 88, 3, 1 and then 0 violations,
with no antenna violation. The finish stage placed 977 plain fill cells
in the sites left free, traced 24 chains with no failure and wrote the
netlist and GDS. Its database holds 39,859 fill and 43,104 decap cells,
and the four spare cells where the base had them.

On the revision 1.1 inputs without spares or decap, the changed scripts
give the results of the revision 1.1 build. The cone step on the release
1.0 database swept the same 90 gates. The place step on
``build/eco1/cones/cones.odb`` wrote a fill list byte for byte that of
``build/eco1/place/fill.txt`` (291,823 fill, no decap), and the refill on
``build/eco1/repair/eco.odb`` put back 291,156 fill cells and displaced
the same 667.

Bad inputs
----------

Two faulty copies of the stand-in base were made, each from the buffer
``_75241_``, which drives the old cone of APPLY_DELAY bit 3 and is swept
in the first pass.

With ``_75241_`` set dont_touch, the cone step stops before it writes a
database::

  cones: _75241_ BUFx2_ASAP7_75t_R is dont_touch and drives nothing after the edit
  Error: cones.tcl, 292 cones: the edit left 1 dont_touch cells that are not spares driving nothing

With ``_75241_`` renamed ``spare_test_from__75241_``, the spare is kept.
The cone step then swept 87 gates, which are the 90 of revision 1.1
without the renamed cell and the two gates (``_75239_`` and ``_75240_``)
that it still loads::

  cones: keeping the spare spare_test_from__75241_, which the edit left driving nothing
  cones: 5 of 5 spare cells kept, 1 of them left driving nothing by the edit
  cones: 87 cells swept, 87 nets removed

What was not run
----------------

No ECO has run these scripts on a revision 2.0 database. The timing
repair, sign-off and the frozen check were not run on the stand-in, and
the stand-in base has no spare flop. The decap of the stand-in base went
in after the release 1.0 route, unlike that of a revision 2.0 base, so
the test route also had to clear conflicts between decap and released
wires. The Makefile was not changed, so ``make eco1`` still runs the
finish stage on the refilled database without a route.
