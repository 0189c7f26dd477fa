Revision 1.1 functional ECO
===========================

Revision 1.1 changes the ID and IDCODE versions, the reset value of
APPLY_DELAY and the ENTRIES count (Mesquite-PPT interface, section
Differences from revision 1.0). It is built by ``make eco1`` as a
functional ECO on the release 1.0 final database, in the steps of the
specification (section Revision 1.1 build). The figures below come from
``make eco1`` and ``signoff run signoff/mesquite_eco1.toml --record`` in
the working build at commit 9fea287 (the sign-off took 15 minutes), on a 1.0 database byte for byte that
of release 1.0 (MD5 7788c887 of ``final.odb``). A second clone built the
same ECO from its own empty build folder and wrote a final database with
the same checksum (MD5 e027e641).

Patch
-----

=========================  =======================================  =============
File                       Contents                                 Lines changed
=========================  =======================================  =============
``eco/eco1/rtl.patch``     ``DEFAULT_APPLY_DELAY``, ``ID_VALUE``,   5
                           ``IDCODE_VALUE``, the ENTRIES enable
``eco/eco1/tb.patch``      testbench, equalizer model, reference    94 added or
                           model and unit benches                   removed
=========================  =======================================  =============

The comparison of both revisions without technology mapping
(``eco/cone_diff.py compare``) listed 26 changed endpoints and no other:
APPLY_DELAY bits 3 to 5 in the fabric and in the core, the 16 ENTRIES
bits, IDCODE capture bits 28 and 29, and ``ahb_hrdata`` bits 8 and 9.
Comparing the mapped netlists instead had listed 4,346 endpoints, because
ABC maps the whole design anew after any change.

Steps
-----

==========  ============================================================  ========
Step        Result                                                        Time
==========  ============================================================  ========
cones       242 gates copied, 26 endpoints moved, 4 pins already on       66 s
            their source (the IDCODE flops' set and reset), 90 gates
            and 90 nets swept
place       242 cells placed among 57,847 locked ones, the farthest       21 s
            1.8 µm from its start; 349 changed nets routed globally
route       detailed route of the changed nets: 690, 101, 104 and then    844 s
            0 violations; antennas clean
repair      every mode at SS and FF; no endpoint under the 5 ps hold      291 s
            target, so no delay cell
refill      291,156 released fill cells put back, 667 displaced           53 s
final       fill, netlist, DEF and GDS                                    42 s
==========  ============================================================  ========

Frozen figures
--------------

The goals were set from the first cone plan before the first ECO run:
at most 300 cells added (243 planned, with room for delay cells), 90
removed, none moved and 600 nets rerouted (350 planned, with room for
neighbours that the router moves).

================  =========  ========
Figure            Goal       Measured
================  =========  ========
cells_added       300        242
cells_removed     90         90
cells_resized     none       0
cells_moved       0          0
nets_rerouted     600        521
================  =========  ========

The frozen check kept ports, pins, pin order, outline, clock tree and
placement, with the 90 swept gates as its exceptions, and passed 7 of 7
items. Synthesis of the patched sources gave 52,860 cells (52,400 for
release 1.0), and the final cell area is 7,338.1 µm² (7,328.2 µm²).
The record run wrote the figures of ``mesquite_eco1`` into
``runs/signoff.csv``.

Slack
-----

``runs/revision_1_1_slack.rst`` gives the worst setup, hold and port
slack in every mode at SS and FF, from the release 1.0 sign-off report and
the revision 1.1 one. The worst setup reads 0 ps at SS in both, at the
lockup latch of chain 23, which borrows. Between flops, the ECO's own
timing at SS puts the worst setup at +13.6 ps in both revisions
(``u_track.u_recip.normal[24]``, 13.55 ps before and 13.57 ps after), and
the worst hold at FF at +5.3 ps in both.

First run
---------

The first ECO copied the inverter that drives ``test_mode`` into the cones
of APPLY_DELAY and ENTRIES, because the cone stopped only at registers.
The test modes hold ``test_mode`` by case analysis on that net, so the
copies were left live, and the crossings check failed in func, capture and
mbist (19 crossings from ``u_tap.test_mode`` to the core registers). Every
other check passed. The cones now stop at the mode nets that synthesis
keeps by name, and the plan copies 242 gates in place of 243.

Sign-off
--------

``signoff run signoff/mesquite_eco1.toml --record``::

  SIGNOFF PASS mesquite_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

What was not run
----------------

The record run is the working build's. The complete run from a clean
checkout is recorded in the README and ``runs/runs.csv``.
