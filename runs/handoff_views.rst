Hand-off views
==============

``flow/views.sh``, the command of ``make views``, wrote these views from the
finished layout of commit 7a2c9c8 (the database of the second complete
sign-off run), with two threads a session. Each corner's Liberty model was
written in a session with only that corner loaded, from the functional
constraints read without input drivers. ASAP7 has one set of extraction
rules, so the three SPEF files differ only in their headers.

==========================  ============  ===================================
View                        Bytes         Content
==========================  ============  ===================================
``mesquite.gds``            88,910,800    layout, merged with the cell GDS
``mesquite.lef``            83,851        abstract
``mesquite.v``              6,505,876     final netlist
``mesquite_SS.lib``         402,368       timing model, slow corner
``mesquite_TT.lib``         401,636       timing model, typical corner
``mesquite_FF.lib``         401,110       timing model, fast corner
``mesquite_CORNER.spef``    86,529,030    parasitics, one file a corner
``mesquite_MODE.sdc``       235,962 to    constraints of func, capture,
                            919,791       mbist and shift, as timed
``mesquite_pins.txt``       30,837        540 ports: edge, layer, position
==========================  ============  ===================================
