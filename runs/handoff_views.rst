Hand-off views
==============

``make views`` (``flow/views.sh``) wrote these views from the finished
layout of the third complete sign-off run (commit 6bdff1e, built in a
clean clone), with eight threads a session, in 7 minutes. Each corner's
Liberty model was written in a session with only that corner loaded, from
the functional constraints read without input drivers. ASAP7 has one set
of extraction rules, so the three SPEF files differ only in their
headers.

==========================  ============  ===================================
View                        Bytes         Content
==========================  ============  ===================================
``mesquite.gds``            87,701,146    layout, merged with the cell GDS
``mesquite.lef``            83,856        abstract
``mesquite.v``              6,144,020     final netlist
``mesquite_SS.lib``         402,552       timing model, slow corner
``mesquite_TT.lib``         402,030       timing model, typical corner
``mesquite_FF.lib``         401,422       timing model, fast corner
``mesquite_CORNER.spef``    84,498,069    parasitics, one file a corner
``mesquite_MODE.sdc``       243,869 to    constraints of func, capture,
                            931,350       mbist and shift, as timed
``mesquite_pins.txt``       30,837        540 ports: edge, layer, position
==========================  ============  ===================================

The views of the second complete run (commit 7a2c9c8) were written the
same way, with two threads a session, and differed only in size.
