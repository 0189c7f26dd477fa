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

=============================  ============  ===========  ============
ABC on one network             Script        Gates        Delay (ABC)
=============================  ============  ===========  ============
Revision 2.1 sources           released      47,810       757.9 ps
Revision 2.1 sources           balance first 47,258       733.6 ps
Revision 3.0 sources           released      stops        
Revision 3.0 sources           balance first 47,293       723.7 ps
=============================  ============  ===========  ============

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
any mode misses 5 ps of hold at FF after the route, ``flow/eco_hold.tcl``
plans delay cells by the same rules on the new timing, clears the decap
and fill cells within 3 µm of each endpoint (the finish stage fills the
gap with plain fill, whose cells carry no shapes beside the routed
pins), inserts the cells with every other cell locked, routes only the
touched nets among the held wires and writes the database, which is
timed in every mode again. On this database it cleared 39 cells (23 of
them decap), inserted one delay cell before ``u_mbist.fail[8]``, left no
routing violation, and the worst hold at FF became +8.6 ps. The stage
stops as before if a miss remains.
