Revision 3.0 fold and HEAD layout
=================================

Revision 3.0 starts from the function of revision 2.1 in ``rtl/``, with
both version fields at 5. The layout of these sources was built with the
revision 2.0 flow in a fresh clone with an empty build folder,
``make finish`` at eight threads a stage. Two stages stopped on the way,
and each needed a change to the flow. This record gives the tool's lines,
the cause and the change.

Synthesis: ABC assertion
------------------------

The first synthesis of the folded sources (commit e2fc087) stopped in
the mapping step::

   22. Executing ABC pass (technology mapping using ABC).
   yosys-abc: /.in/yosys/abc/src/aig/aig/aigDup.c:602: abc::Aig_Man_t* abc::Aig_ManDupDfs(Aig_Man_t*):
     Assertion `p->pEquivs != NULL || Aig_ManBufNum(p) != 0 || Aig_ManNodeNum(p) == Aig_ManNodeNum(pNew)' failed.
   ERROR: ABC failed with status 6

It fails the same way on every run. The 2.0 sources and the revision 2.1
sources at ID version 4 pass with the same script, so the version
constants alone move the netlist onto the fault. ABC's ``dch`` rewrites
the network into three snapshots before it computes choices, and its
rewriting can leave an AND node that no output reaches. The installed
``yosys-abc`` is built with assertions, and ``Aig_ManDupDfs`` asserts
that it copied every node. Run alone on the network that Yosys writes
for ABC, the script stops the same way with ``dch``, ``dch -f``, ``dch
-g`` and with ``cleanup`` ahead of ``dch``. It passes with ``balance``
or ``dc2`` ahead of ``dch``, or with ``dch -x``.

``flow/synth.tcl`` now runs ``balance`` ahead of ``dch`` (commit
f0b644d). ABC balances the network itself as the first step of its
snapshots, so this is the change closest to the released script. It
changes the mapping of any source, so the layout of revision 2.0 is not
rebuilt by this script. Releases 2.0 and 2.1 are rebuilt from their
release commits, where the script is unchanged.

=============================  =============  =======  ============
ABC on one network             Script         Gates    Delay (ABC)
=============================  =============  =======  ============
Revision 2.1 sources           released       47,810   757.9 ps
Revision 2.1 sources           balance first  47,258   733.6 ps
Revision 3.0 sources           released       stops
Revision 3.0 sources           balance first  47,293   723.7 ps
=============================  =============  =======  ============

The synthesized netlist has 10,530 µm² of cells against 10,540 µm² for
revision 2.0, and the floorplan gave the released die, 124.416 µm by
185.760 µm.

Timing ECO: hold after the full route
-------------------------------------

Placement met setup at SS with +1.75 ps on its estimate (revision 2.0:
+0.71 ps), and the detailed route ended with no violation. The timing ECO
stage timed the routed database at -5.5 ps of setup at SS on the Kalman
state update and +2.2 ps of hold at FF on one scan input. It swapped 16
RVT cells on the setup paths for their LVT twins and put one delay cell
on the hold path. It then placed the decap and routed every net again,
as it must, and its own check failed::

   mode     corner setup_before  setup_after  hold_before   hold_after
   func     SS          -5.5          0.0         13.4         12.5
   func     FF          16.8         15.6          2.2          1.9
   eco: func at FF misses setup 0 or hold 5.0 ps after the ECO

The new worst hold path was not one the stage had repaired::

   Startpoint: scan_in[17] (input port clocked by clk)
   Endpoint: u_mbist.fail[8]$_SDFFE_PP0P_
     160.42 ^ u_track.u_cordic.x[57]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     197.93 v u_mbist.fail[8]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
     187.42 ^ u_mbist.fail[8]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       1.92   slack (MET)

It stood at +11.5 ps before the stage. The full route lays the clock
wires again too, and the clock at ``u_mbist.fail[8]`` moved later against
the port's reference register, which took 9.5 ps off the slack. The stage
planned its delay cells before that route, so it could not see this.

The stage now repairs what the full route leaves (commit 0852bc9). When
any mode misses 5 ps of hold at FF after the route, a second pass plans
delay cells by the same rules on the new timing, clears the decap and
fill cells within 3 µm of each endpoint (the finish stage fills the gap
with plain fill, whose cells carry no shapes beside the routed pins),
inserts the cells with every other cell locked, routes only the touched
nets among the held wires and writes the database, which is timed in
every mode again. On this database it cleared 39 cells (23 of them
decap), inserted one delay cell before ``u_mbist.fail[8]``, left no
routing violation, and the worst hold at FF became +8.6 ps. The stage
stops as before if a miss remains.

Sign-off: slew over the limit
-----------------------------

With that stage the layout was complete, and ``make signoff`` passed
every check but one::

   FAIL  electrical   21 of 25 items passed, 408 s
     fail slew/func/SS: 4 pins over; worst _79117_/A 0.3468 ns (at most 0.32),
       u_track.u_recip.stage_valid[1]$_SDFF_PP0_/SI 0.3301 ns (at most 0.32)

The four pins are on one net. ``u_track.u_recip.mantissa[13]`` (an
SDFHx1 at y = 155.5 µm) drives a NOR2 and the next flop of its scan chain
beside it and an inverter, ``_79117_``, at y = 62.6 µm, 93 µm away. The
flow's own timing sessions saw the same four pins at the same slews, but
no stage after placement checked slew.

The timing sessions of the ECO stage now list the pins over their slew
limit, and the pass on the routed database (``flow/eco_repair.tcl``,
commit 100ee63) buffers each such net: a BUFx4 halfway between the
driver and its loads farther than 20 µm, which it then drives. The stage
fails if any pin is still over after the pass. On this database the pass
cleared 102 decap and fill cells (50 decap) at the two new cells, the
router needed two passes to end with no violation, and the pin list came
back empty in every mode at SS and FF, with the same worst slacks as
before (setup at SS +19.4 ps between flops, hold at FF +8.6 ps). This was
tried on the database of the stage before the stage itself ran again in
the complete run.

Complete run
------------

The clone's build folder was emptied at commit f0b644d, and ``make
finish`` built every stage there (67 minutes, up to the ECO stage's
failure above). The stages from synthesis to the detailed route were not
built again, because none of their inputs changed after f0b644d; the
ECO and finish stages were built again at 0852bc9 and at 100ee63 (47
minutes). The final database of 100ee63 has MD5 ad1f181d. ``make signoff
SIGNOFF_ARGS=--record`` then ran at 100ee63::

   PASS  electrical   25 of 25 items passed, 241 s
   PASS  slack        84 of 84 items passed, 243 s
   PASS  power         5 of 5 items passed, 558 s
   PASS  faults       12 of 12 items passed, 143 s
   SIGNOFF PASS mesquite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=====================================  ============  ============
Figure                                 Release 2.0   HEAD
=====================================  ============  ============
Synthesized cells                      52,793        52,566
Cell area (µm²)                        7,446.3       7,447.4
Wire length (µm)                       329,244       328,537
Worst setup between flops, SS (ps)     +12.2         +19.4
Worst hold, FF (ps)                    +5.2          +8.6
Power at the workload, TT (mW)         48.18         48.20
Utilization with spares                54.16%        54.16%
Hold buffers                           3.73%         3.82%
=====================================  ============  ============

The project's checks ran beside it (``make -k -j4 checks``), and all
passed but the four-state reset check, whose Icarus build of the
synthesized netlist read the shared cell model file while the scan check
rewrote it::

   build/checks/cells/asap7_cells.v:12009: sorry: ifnone with an edge-sensitive path is not supported.
   tb/models/fakeram7_256x32.sv:3: syntax error
   RESET XCHECK FAIL: Icarus build of build/flow/synth/synth.v

The three checks that build netlists each write that file, and did so in
place. ``scripts/asap7_models.py`` now writes it in one step and only
when its content changes (commit af1340f), and ``make checks`` ran again
in the same clone on the same layout: every check passed (both log proofs; four-state reset 3 of 3
with 0 unknown of 7,576 samples; MBIST and TAP 11 of 11 with IDCODE
0x54D5101F; scan shift through 24 chains of 4,993 flops at three skews;
36 of 36 runs from random starts; layout metrics with utilization 54.16%
and 53.79% without spares, SLVT 0%, hold buffers 3.82%, chains of 208 and
209 flops; IR drop 0.87% and 0.76% in the capture case at 64.9 mW and
1.53% and 1.43% in the tracking case at 44.0 mW). The result tables are
in ``runs/test_results/``.
