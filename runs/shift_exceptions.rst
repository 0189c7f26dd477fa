Shift hold exceptions at scan flops' D pins
===========================================

The first complete sign-off run (``runs/signoff_first_complete.rst``)
reported that the two hold exceptions of the shift mode, from ``clk`` to
``hclk`` and back through the D pins of scan flops, match no path in any
mode. Commit e9270bd therefore moved them out of ``constraints/shift.sdc``
into the shift hold stage of the flow.

The ECO stage of the next build times every mode as sign-off does, with
the SPEF read back and ``scan_en`` held high. Without the exceptions it
read the shift mode as follows, on the routed database of commit e9270bd.

======  ======  ===============  ===============  =================
Mode    Corner  Setup WNS (ps)   Hold WNS (ps)    Hold TNS (ps)
======  ======  ===============  ===============  =================
shift   SS      +320.1           -582.3           -130,718
shift   FF      +452.0           -563.3           -142,951
======  ======  ===============  ===============  =================

The ECO stage listed 307 D pins that delay cells cannot repair, the worst
being ``u_fabric_reset_sync.first_stage$_DFF_P_/D``. Every other mode was
unchanged. So the paths exist, and the exceptions do remove them: with
the exceptions in place the same view reads shift hold +3.8 ps at FF.
Commit 7a2c9c8 put them back in the shift constraints, and the
exceptions check stays open as a fault of the check.

The exceptions are true. With ``scan_en`` high every SDFH flop takes SI,
so its D pin captures nothing while the chains shift, and the crossings
that end there are timed in the other modes by their own bounds.
