Power grid rework
=================

These runs decided the grid of commit 9ba99ce. Each is a run of
``scripts/ir_drop.tcl`` in the capture case, on one thread, with the bumps
of the specification (one 50 µm grid, VDD and VSS on alternate sites,
16 µm pads). The drop is the solver's worst VDD drop before the 1.25 factor.

What the tool said
------------------

On the placed database of commit 97867b3 the capture case read 126 mW of
cells and SRAMs (157 mW with the factor) and a VDD drop of 65.7 mV, 11.7%
of 0.7 V after the factor. On the finished database of the second routed
pass (commit a5db021) the same case read 52 mW and a drop of 20.2 mV,
3.6% after the factor, and 3.57% on VSS.

Diagnosis
---------

The placed figure overstates the power. Before the clock tree and the
repair, high-fanout nets carry slews of nanoseconds, and the cells' internal
power grows with their input slew. The finished database is the one to
judge, and it missed the 3% limit by 0.6 points.

To find where the drop arises, the same finished database was solved with
the resistance of some layers and their vias set to almost nothing.

==============================================  ===============  ==========
Layers made ideal                               VDD drop (mV)    Saved (mV)
==============================================  ===============  ==========
none                                            20.2             0
M1, M2, V1                                      16.9             3.3
M3, M4, M5, V2 to V4                            6.3              13.9
M6, M7, V5 to V7                                12.2             8.0
M8, M9, V8                                      13.6             6.6
M1 to M7, V1 to V7                              0.8              19.4
==============================================  ===============  ==========

The single-cut stacks from the M2 rails up to the M5 stripes carried most
of the drop, and the climb from M5 to M8 the next share.

First fix, and why it failed
----------------------------

Commit 022e5cc halved the M5 stripe pitch to 2.7 µm and widened M8 and M9
to 1.8 µm at a 6.0 µm pitch. On its placed database the drop rose to 0.53 mV
per mW, against 0.42 for the first grid. The voltage map showed the south
band and three other bands of the core at the far end of every path, and
a count of the grid's vias by 12.5 µm band showed why: no stack from M5 to
M8 existed in those bands. The grid generator drops a stack from M5 to M8
wherever M6 metal lies under the strap, and the new strap pitch put M6
under most straps. Centring the straps in the gaps of the M6 mesh left no
stack at all.

Second fix
----------

Commit 9ba99ce climbs from M6 to M8 through M7 risers (0.544 µm, one pair
every 10.8 µm) and drops the direct stack. The via count then shows cuts
from M6 to M7 and from M7 to M8 in every band. On the same placed database
the drop fell to 16.7 mV at 156 mW of design power, 0.107 mV per mW, a
quarter of the first grid's. The final figure is the one that
``make ir-drop`` measures on the finished database of the full run.

Global routing on the first fix's denser M5 stripes ended with no
overflow, and M7 carried 0.4% of its capacity, so the risers cost little.
