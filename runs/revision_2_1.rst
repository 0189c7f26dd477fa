Revision 2.1: the metal-only ECO runs
=====================================

Revision 2.1 re-arms the log trigger only on a rising LOG_ARM, clears and
disarms it during MBIST, and raises both version fields to 4, on the
release 2.0 layout with every base layer unchanged (specification, section
Metal-only ECO). The runs below were made in the working build, whose 2.0
final database has the release's MD5 (854017a1). The complete run of the
release is recorded in ``runs/release_2_1.rst``.

Change and patch
----------------

``make eco2-synth`` synthesized the patched copy with the released script
and settings in 88 s (53,083 cells against 52,793 for 2.0).
``make eco2-changed`` took both revisions through synthesis without
mapping and compared the cone of every register and output::

   register u_log.armed
   register u_log.frozen
   register u_log.triggered
   register u_tap.dr_shift[28]
   register u_tap.dr_shift[29]
   register u_tap.dr_shift[30]
   port ahb_hrdata[10]
   port ahb_hrdata[8]
   port ahb_hrdata[9]

These are the log's ``triggered`` and ``frozen``, ``armed`` for the MBIST
disarm, the IDCODE version bits that change (3 to 4 turns bits 28 and 29
off and 30 on) and the ID word's bits 8 to 10. No new register appears.
The 2.0 netlist was read cone by cone to find nets that already carry the
terms the patch needs: ``config_loaded & log_arm``, ``~armed``,
``mbist_running``, the ``data_word == 0`` decode, the Capture-DR state and
the IDCODE instruction decode. ``eco/eco2/patch.tcl`` names them, and
``eco/spare_patch.tcl`` placed the gates::

   spare_patch: log_clear group of 2 gates to cluster 8, 8.0 um from its pins
   spare_patch: armed_next group of 2 gates to cluster 8, 7.7 um from its pins
   spare_patch: id_bit10 group of 2 gates to cluster 4, 13.5 um from its pins
   spare_patch: idcode_bit30 group of 1 gates to cluster 4, 4.5 um from its pins
   spare_patch: 24 nets changed, 13 spare uses

Equivalence of the patched database with the resynthesized netlist first
failed on two registers::

   FAIL  equiv        5 of 6 items passed, 90 s
         fail registers: 2 of 5078 registers' next states differ from the synthesised netlist: u_tap.dr_shift[28], u_tap.dr_shift[29]

Tying the Capture-DR term of the two bits off left Shift-DR's term on in
the states where both one-hot bits are set. These states are unreachable,
but the next-state functions differ there, since the RTL gives Capture-DR
priority. The patch now also moves the Shift-DR input of both bits to the
2.0 net that already decodes Shift-DR outside Capture-DR (``_30179_``).
Equivalence then passed 6 of 6, and the RTL check 7 of 7.

Routing
-------

The first route held every other net by the DEF special-net method: a
scratch session from the patched DEF made the 59,215 other routed nets
special (964,827 shapes) and routed the changed nets on M2 and M3. The
router left no violation on a changed net, and the wires were spliced into
the patched DEF. Its sign-off run failed::

   FAIL  drc          3 of 4 items passed, 718 s
         fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (72.46, 33.08) in mesquite, (92.51, 6.00) in mesquite; stock blocks have none
   FAIL  routing      5 of 7 items passed, 736 s
         fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _04915_ and _30184_ at 94.278 10.089 um, ...
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _13957_ and _14040_ at 90.243 11.981 um

Each fault pairs a changed net with a held one. The router checks no
corner-to-corner spacing against special shapes, so it never saw them. The
same run's frozen check also failed, because ``layers`` listed the layers
that the patch changes instead of those that it must hold. The
configuration now holds V4 and everything above. Slack (84 of 84), LVS,
equivalence, gate simulation and the RTL check passed in that run.

Three changes to the scratch route were tried and stopped, each at 8
threads:

==========================================================  ==========================  ======================
Change                                                      Violations on the passes    Outcome
==========================================================  ==========================  ======================
Twice the layer spacing on all 24 changed nets              925, 790, ... 598 (9th)     stopped, not converging
21 nm on M2 and 20 nm on M3 on all 24 nets                  832, 599, 547 (3rd)         stopped
Twice the spacing on the four nets that sign-off flagged    106, 96, 95, 92 (4th)       stopped
A 2 nm obstruction 1 nm off each outer corner of the held   2,696 ... 166 (20th)        failed, 166 left
M2 and M3 shapes near the changed nets (445,840)
==========================================================  ==========================  ======================

The wider spacing also applies at the pin access points, where the cells'
pins sit at the minimum pitch, and the obstructions crowd the same places.

The route that stands runs the detailed router on the patched database
itself, where every rule is checked between all nets. The changed nets'
2.0 guides are replaced with guides on M1 to M3 over their cells and 2 µm
around, and every other net keeps its wires. The router cleared 80
violations in three passes, and a DEF comparison shows that it moved no
other net::

   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   held_wires: 59226 held nets compared, 0 changed, 0 new nets
   held_wires: PASS every net outside the change keeps its pins and wires

The comparison was seen to fail when a changed net was left off its list
(``held_wires: FAIL wires moved on _50511_``). ``make eco2`` takes 11
minutes, most of it the router's pin access and its first pass over the
whole die. The router left the M1 to M3 guides for 17 short M4 segments.

Sign-off
--------

``signoff run signoff/mesquite_eco2.toml --record`` on that layout (12
minutes)::

   PASS  frozen       16 of 16 items passed, 261 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS mesquite_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Its patch figures against the goals set from the patch table:

=============  ====  ========
Figure         Goal  Measured
=============  ====  ========
cells_added    0     0
cells_removed  0     0
cells_moved    0     0
cells_resized  0     0
nets_rerouted  24    24
=============  ====  ========

The flat XOR of the two GDS files (``make eco2-masks``) finds these
layers changed, and every other drawing layer the same::

   M1 19/0 22 0.0041
   M2 20/0 1584 2.7079
   V1 21/0 136 0.0441
   V2 25/0 615 0.1993
   M3 30/0 974 3.5545
   V3 35/0 74 0.0320
   M4 40/0 109 1.4416

The layout metrics take the used spares from the spare use table and
passed on the 2.1 database (seven gates used as their rows say, every
other spare tied, open and dont_touch). With the row of ``spare_08_nor2``
removed from the table they fail with ``spare_08_nor2/A is not tied to
its cluster's tie``, which is the ``metrics_spare_use`` fault of the 2.1
configuration.

Not run: an ECO on the spare flops, since the change needs no new
register.
