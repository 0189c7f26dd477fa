Revision 2.0 flow runs
======================

Revision 2.0 is a new layout of the revision 1.1 function with spare
clusters and decap. These are the runs of ``make finish`` in the working
build, eight threads a stage, that brought the flow there. Each failed run
is listed with the tool's lines, the cause and the fix that followed.

Place: supplies of the spares
-----------------------------

The first place stage with ``flow/spares.tcl`` stopped at its supply
check::

   [WARNING ODB-0383] spare_49_xor2 is marked do not touch and will be skipped in global connections.
   Error: place.tcl, 74 place: 1000 supply pins are unconnected

``global_connect`` skips dont_touch cells, so the 500 spare gates and
ties were never connected to VDD and VSS. The script now runs
``global_connect`` once the clusters are built and sets dont_touch after
it. The next place stage passed: 50 clusters, 600 cells (450 gates, 50
ties, 96 flops on ``clk`` and 4 on ``hclk``), 82.4 µm², the farthest cell
15.2 µm from a cluster before legalization, worst slack +0.71 ps after
repair. The scan stage left the 100 spare flops off the chains and traced
24 chains of 208 and 209 flops, as in release 1.0.

Timing ECO: open outputs
------------------------

The timing sessions of the ECO stage stopped on every spare output::

   eco_timing: 561 unannotated drivers, 550 of them with loads, 0 partly annotated
   Error: eco_timing.tcl, 45 eco_timing: func SS has loaded nets without wires: spare_00_ao22/Y ...

The check counted every unannotated driver that is not a port as loaded.
The spare outputs have no net at all, so the check now passes a pin
without a net, as it passed an unused input port.

Timing ECO: setup at SS
-----------------------

The routed database then timed at -4.6 ps of setup at SS in func,
capture and mbist (TNS -8.5 ps), on the Kalman gain update::

   Startpoint: u_track.u_mul_array.product[17]$_DFFE_PP_
   Endpoint: u_track.u_kalman.gain_phase[10]$_DFFE_PP_
   ...
        2    7.01  111.13   75.14 1476.97 ^ _87247_/Y (AO21x1_ASAP7_75t_R)
   ...
                                  -4.64   slack (VIOLATED)

Release 1.0 met the same path with +13.6 ps at sign-off. The placement
differs by the spare clusters and the small revision 1.1 logic, and the
global-route repair had left it at 0.0 ps on its estimate, without margin.
The ECO stage repaired hold only. It now also swaps the RVT cells on the
data path of every endpoint under 10 ps of setup at SS for their LVT
twins, which share the layout but for the threshold implant, so no wire
moves. Of the 21 endpoints under 10 ps, 15 had RVT cells on their path,
and 55 cells were swapped (4 on the failing path).

Timing ECO: decap and the router's access points
------------------------------------------------

With decap and fill placed after the hold repair, the stage's detailed
route stopped in its first iteration::

   [ERROR DRT-1231] Pin u_ahb_regs.status\[87\]$_SDFF_PP0_/SE does not have access point
   Error: eco.tcl, 209 DRT-1231

On a routed database the router computes access points only for the
cells it routes anew (2,638 pins here) and keeps the others' from the
first route. A decap beside a pin can leave that pin no access, which the
router finds only when it reaches the net. The stage now takes up every
signal and clock wire after the decap is in, keeping the guides, so that
every pin is accessed anew and every net is routed once more.
