Revision 3.0 complete run
=========================

The gated RTL went through the complete flow in the working build and,
side by side, in a fresh clone whose build folder started empty.
Every stage's database was identical between the two builds up to the
failure below (same MD5 from synthesis to global route).

First attempt: slew on the tie net
----------------------------------

The first attempt (6fbd543) stopped in the timing ECO stage::

    eco: func at SS has 20 pins over their slew limit after the ECO
    u_front.g_ram[0].u_ram.u_clock_gate.u_cell/SE 320.00 398.10
    u_front.g_lane[2].u_lane.term_s3[0]$_DFF_P_/D 320.00 332.21

Synthesis maps every constant to one tie cell (``hilomap -singleton``),
and the flow never split it. In part one that net fed 22 register inputs
in the Kalman engine. The tied-low test enables of the ten SRAM clock
gates stretched it across the die. The ECO stage's second pass found the
net over its limit and, as it does for any such net, put one buffer
halfway to its far loads. With loads in every corner that buffer's own
net was as long, and the stage's final timing found 20 pins over the
limit.

The placement stage now gives every load of a constant a tie cell of its
own after global placement (``repair_tie_fanout`` with 0.5 µm of
separation). On the first attempt's placement that adds 56 TIELO and 60
TIEHI cells. The first form of the change (ca98cb5) split the ties after
the placement parasitics were estimated, and repair_design then stopped
with ``[ERROR EST-0104] inconsistent parasitics state``. The ties are now
split before the estimate (2bae9ea), and both builds were restarted from
placement.

The other figures of the first attempt were in line with the trial. The
detailed route ended with 0 violations, the ECO stage's LVT swap pass
found nothing under 10 ps of setup at SS, and hold at FF went from
−8.3 ps after routing (window SRAM 7 data inputs) to +5.1 ps with 19
delay cells and 2 more in the second pass.

Second attempt: hold after the second ECO pass
----------------------------------------------

The second attempt (2bae9ea) routed with 0 violations and stopped in the
timing ECO stage on its own hold target of 5 ps at FF::

    func     FF          21.6          5.2         -7.5          4.8
    eco: func at FF misses setup 0 or hold 5.0 ps after the ECO

The first pass took hold at FF from −7.5 ps (window SRAM 7 data inputs)
to +3.0 ps and met setup and slew. The second pass repaired the two
endpoints under 5 ps (``wd_in[11]`` and ``wd_in[2]`` of window SRAM 7)
and routed their four nets again, which took the neighbouring
``wd_in[14]`` from +5.05 ps to +4.77 ps. The tie nets were clean: no pin
was over its slew limit. The second pass now takes every endpoint up to
1 ps above the target (8048469), and both builds were restarted from
the ECO stage. The endpoint is a macro data input, not a register; the
sign-off limit for hold is 0 ps after 8 ps of uncertainty.

A mistake during the second attempt started a second ECO stage in the
clone's build folder beside the running one. It was stopped after it had
written only the timing of the routed database, which the first had
written identically, and both builds then ran the ECO stage afresh.

Third attempt: layout built, sign-off fails one clock pin
---------------------------------------------------------

The third attempt (8048469) completed in both builds, and their final
databases are identical (MD5 06f72aac). The ECO stage ended with setup
met at SS, hold at FF from −7.5 ps to +6.1 ps, and no pin over its slew
limit. Sign-off (``signoff run signoff/mesquite.toml --record``) passed
every check but one, with the power goal met::

    PASS  slack        84 of 84 items passed
    PASS  electrical   25 of 25 items passed
    PASS  power        5 of 5 items passed
    PASS  goals        9 of 9 items passed
    FAIL  clocks       40 of 44 items passed
            fail slew/func/TT: 75.205 ps (at most 60), scan_lockup_22_0/CLK; 1 of 5193 pins over
    SIGNOFF FAIL mesquite (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Its record (power_mw 27.6074, hold_slack_ns 0.006106, cell_area_um2
7382.76, synth_cells 50270) was not committed, so ``runs/signoff.csv``
keeps part one's figures until a run of the fixed layout records.

Sign-off's workload power is 27.61 mW (12.61 mW of Liberty power in its
``instances.tsv`` plus the specification's 1.5 mW for each of the ten
SRAMs), against part one's 48.20 mW and the goal of 31.46 mW. The saving
of 20.59 mW compares with the estimate's 19.36 mW, or 16.74 mW after its
allowance. It is an estimate, since most of it is SRAM clock energy from
the abstract, typical-only models.

The scan stage clocked each lockup latch from the net of the flop before
it. On chain 22 that flop is a register of the reciprocal unit, which is
now behind its clock gate, so the latch joined the gated branch. The
latch stands 94 µm south of that branch's buffers, where the chain meets
the AHB registers, and the tree builder hung it on a second-level net
of the branch. The scan stage now clocks every lockup latch from its
clock's port net (``flow/scan_stitch.tcl``). The gates are open in
shift, so the latch sees the same edges, and it joins the free tree
where it stands. On the same placement the change puts all four latches
on ``clk`` and ``hclk``.

Own measurements on this layout (``scripts/trial_timing.tcl`` on the
final database with extracted wires, functional mode):

=================================  ====================================================================
Figure                             Value
=================================  ====================================================================
Register to register, setup at SS  +28.4 ps
Register to register, hold at FF   +8.4 ps
Worst gate enable setup at SS      +153.7 ps (capture beat gate)
Macro clock pin slew at SS         34.7 ps at most
Macro clock less the free mean     +1.0 to +30.5 ps at SS, −4.2 to +23.6 ps at FF
Macro input hold at FF             +6.1 ps at least
Read path setup at SS              +540.8 ps at least
Hold buffers                       5,198, 5.19% of the logic area, 299 at macro inputs
Registers behind a clock gate      4,690 of 5,193 registers and latches (part one 1,253 of 5,078 flops)
=================================  ====================================================================

Fourth attempt: the lockup latch fix
------------------------------------

The working build of 2943eb1, whose layout inputs are those of the fix
(f9d14fe), was judged on the two checks that the fix touches
(``signoff run signoff/mesquite.toml --only clocks,electrical``)::

    PASS  electrical   25 of 25 items passed
    PASS  clocks       44 of 44 items passed
    slew/func/TT 37.173 ps (at most 60), u_front.g_lane[1].u_lane.received[0][7]$_DFF_P_/CLK; 0 of 5193 pins over

The four lockup latches were all on ``clk`` and ``hclk``. This layout
predates the RTL mends of 132c59a (``runs/revision_3_0_defects.rst``), so
no other check was run on it.

Fifth attempt: the mended RTL, one register on a branch net
-----------------------------------------------------------

The mended RTL (132c59a) was built in a fresh clone. Sign-off
(``make signoff SIGNOFF_ARGS=--record``) failed one check::

    FAIL  clocks       40 of 44 items passed
            fail slew/func/TT: 69.558 ps (at most 60), u_track.u_jones.cor_data[13]$_SDFF_PP0_/CLK; 2 of 5365 pins over
    SIGNOFF FAIL mesquite (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every other check passed, with power_mw 27.569. The tree builder had left
``cor_data[13]`` on ``clknet_2_1_0`` of the output gate's branch, a
BUFx12 net that also drives 13 leaf buffers across 30 µm, and
``u_track.u_recip.normal[31]`` on a branch net of the reciprocal gate. The
output gate now also clocks the issued rotation copies beside the Jones
unit, which widened its branch. The clock tree stage now moves each
register left on a net that drives clock buffers to the nearest leaf
buffer below it (e4e8930), which also gives it its neighbours' clock. On
the same scan database that moves exactly those two registers, by 2.8
and 19.6 µm.

``make checks`` passed on that layout (both proofs, reset 3 of 3 with 0
unknown, MBIST and TAP 11 of 11, scan shift of 24 chains and 5,176 flops
at 3 skews, random starts 36 of 36, lockstep and its fault, gate enable
unit bench, layout metrics) except the IR drop check, whose bench build
stopped in Verilator 5.046 with an internal error under SAIF tracing
(``V3Localize.cpp:210: AstVarRef not under function``). The same build
stops on the RTL of 2943eb1, and builds without SAIF tracing or with
``-O0``, which ``scripts/ir_drop.py`` now uses. Its record was not
committed.

Sixth attempt: no access point in the ECO stage's second pass
-------------------------------------------------------------

The working build was rebuilt from the clock tree stage with e4e8930 (the
two registers moved to leaf nets). Synthesis to global route had the same
databases as the fresh clone's fifth attempt (MD5 e29699aa at the tree,
650b5489 at global route). The ECO stage's first pass met setup, and its
second pass took three endpoints under 6 ps of hold at FF (``wd_in[4]``
of window SRAM 7 at +4.5 ps, ``wd_in[23]`` of window SRAM 1, the scan
input of ``u_track.u_mul_array.partial_low[24]``). Routing their six
nets among the held wires stopped 40% into the first iteration::

    [ERROR DRT-1231] Pin u_track.u_recip.fraction_stage4\[7\]$_DFFE_PP_/SE does not have access point

That pin belongs to none of the six nets, and its cell stands 50 µm and
more from the new delay cells. Taking up the nets of every cell beside
the new ones (428 nets) stopped on the same pin. The pass now reads the
router's message, takes up every signal net of the named cell and routes
again (ea983d8). Run by hand on the same database, the second attempt
routed, but left 6 shorts with VDD on M6, all on ``net1921``, a two-pin
net between hold buffers ``hold1922`` and ``hold6628``::

    violation type: Short
        srcs: net:VDD net:net1921
        bbox = (19.8810, 170.3130) - (19.9660, 170.3360) on Layer M6
    eco_repair: 6 violations left by the router

A second trial by hand took up only the blocked pin's net (``net1150``,
the scan enable of 34 flops) and left the same 6 shorts on ``net1921``.
That net is one of the six planned nets, the hold buffer chain of a
window SRAM data input at the north edge, so the shorts come from
routing a planned net among the held wires over the window SRAMs, not
from the retry. The stage fails on any violation, so no layout of the
mended RTL has passed sign-off. Not tried yet: a different place for
that delay cell, clearing more of the region around it, or a route of
the planned nets with the M5 and M6 straps over the SRAMs kept out of
their guides.

Seventh attempt: the repair routes fewer nets
---------------------------------------------

The three ways not yet tried were run by hand on the sixth attempt's
routed database (MD5 36edb1e2, the same in both builds). Moving the
delay cell of ``wd_in[23]`` back along its buffer chain to the input of
``hold1922``, whose net spans 13.6 µm against 23.1 µm for the SRAM pin's
net over window SRAM 0, removed the six M6 shorts but left one M4 short
with a neighbour at the west edge::

    violation type: Short
        srcs: net:u_front.g_ram\[1\].u_ram.macro_wdata\[23\] net:u_front.g_ram\[1\].u_ram.macro_wdata\[26\]
        bbox = (7.9680, 168.6240) - (8.0640, 168.6480) on Layer M4

Both nets run from AO21 drivers among the hold buffers of the symbol
inputs at x = 7 µm to hold buffers at x = 19 µm, and their guides share
one row of global routing cells. Taking up the nets at the violation and
routing again cleared it in a trial at 7 threads (80 nets, and 192 nets
around the six M6 shorts of the first placement), and the pass now does
that, up to five attempts (2f3a369). At 8 threads the same retry left
the same short three times in a row, so it is a help, not a cure.

The cause is that the pass routed nets that needed no repair. Of the
three endpoints, only ``wd_in[4]`` of window SRAM 7 (+4.5 ps) was under
the 5 ps target. The other two (+5.2 ps and +5.1 ps) were taken by the
1 ps allowance, which is there because routing repaired nets again moves
their neighbours' slack (``wd_in[14]``, 1.6 µm from the repaired
``wd_in[11]``, in the second attempt). Both lie far from window SRAM 7.
The allowance now applies only within 10 µm of an endpoint under the
target, and the repair is a stage of its own (``make repair``), so that
a change to it reruns only the repair (8e9372b). On the same database
the pass then inserted one delay cell, routed its 2 nets, stopped once on
DRT-1231 at the same untouched pin, and routed with 0 violations on the
second attempt.

The complete run then used that pass. In the working build the ECO's
first pass was rebuilt for the new stage split (the same database, MD5
36edb1e2), and the repair stage gave::

    eco_repair: 1 endpoints under 5.0 ps of hold, 0 of 2 under 6.0 ps beside them
    eco_repair: no access point on u_track.u_recip.fraction_stage4\[7\]$_DFFE_PP_/SE, its 4 signal nets taken up, route attempt 2
    eco_repair: 0 violations left by the router
    func     FF          24.4         26.7          2.3          5.1

A fresh clone of 2f3a369 had built synthesis to the detailed route with
the same databases; pulled to 8e9372b, it found them up to date, built
the ECO, the repair and the finish, and its final database equals the
working build's (MD5 82c1f58d). Sign-off on that layout in the working
checkout, where the locked limits are found::

    SIGNOFF PASS mesquite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run recorded ``runs/signoff.csv`` (power_mw 27.571, hold_slack_ns
0.005133, the scan input of ``partial_low[24]``, which the repair left at
+5.1 ps). Every own check passed in the clone (``make checks``). The
release target's own sign-off step stopped at once, because ``--record``
cannot run with ``--release``, and its views stage stopped on an arc
that the model writer did not expect::

    Error: views.tcl, 511 views: ahb_hrdata[31] has a combinational arc, which the model does not expect

The link reset of the fabric (``hresetn`` low, or the core reset seen
by the fabric) clears the status snapshot at once since the mends of
132c59a, so the read data depends on ``hresetn`` through logic. The model
writer now measures such an arc from the model pin, as it does the
other arcs (the late arc is 399.8 ps at SS at the smallest load). The
views were then written in the working build, and the read-back missed
on that arc alone::

    corner check paths low_rest at              high_rest at              misses
    SS     setup   526    -0.01 ahb_haddr[7]      197.94 hresetn             1
    SS     hold    521    -0.01 scan_in[8]         76.52 ahb_hrdata[28]     11

Three faults of the new arc's model showed in that read-back and in
path reports of the model session against flat timing. The arc was not
divided by the OCV derate as the other arcs are (the model's late arc
read 315.5 ps against 300.5 ps measured, 1.05 times). Arcs without a
timing sense, which Liberty reads as non-unate (``ahb_hrdata[0]``, where
the PENDING bit falls as the others rise), took the sense of the
previous arc. The clock-to-output measurement took the arrivals of paths
launched at ``hresetn`` as clock-to-output delays (2,437 ps for
``ahb_hrdata[0]`` against 350 ps). ``flow/views.tcl`` now mends all
three. The read-back now keeps paths from an input through the block to
an output apart, with no reference shift, because both of their budgets
count from the same clock, and it lists up to 400 paths to an output,
because the routes from ``hresetn`` had crowded the register paths out
of its list of 20. A second search restricted by ``-from`` (the inputs,
or the registers' clock pins) crashed the flat session (signal 11), so
the read-back lists up to 3,000 paths to an output instead. With those
changes every compared path is within the limits (rest −0.01 ps to
+1.54 ps), but for 4 read data bits and for ``hresetn`` itself the flat
lists still end before the hold path through the block, which the model
session lists, so 15 rows (5 at each corner) have no counterpart and the
read-back fails::

    readback: ahb_hrdata[4] hold hclk/through has no counterpart or no path (model) and no listed reason at SS
    readback: hresetn hold hclk/through has no counterpart or no path (model) and no listed reason at SS

The miss is listed in ``signoff/pending``.

Own measurements on the released layout (``scripts/trial_timing.tcl`` on
the final database with extracted wires, functional mode):

=================================  ====================================================================
Figure                             Value
=================================  ====================================================================
Register to register, setup at SS  +18.8 ps (part one +19.4 ps)
Register to register, hold at FF   +5.1 ps (part one +8.6 ps)
Worst gate enable setup at SS      +118.9 ps (multiplier operand gate)
Macro input hold at FF             +5.2 ps at least (``wd_in[23]`` of window SRAM 1)
Hold buffers                       5,366, 5.27% of the logic area, 235 at macro inputs
Registers behind a clock gate      4,861 of 5,365 registers and latches (part one 1,253 of 5,078 flops)
=================================  ====================================================================

Mutant survivors
----------------

Sign-off's mutants check on the gated RTL, before and after the mends of
132c59a, catches 28 of 30 mutants of the whole design (bar 85%) and 16 of 20 of the control logic (bar 70%), with
3 and 2 more proved equivalent. The survivors, which the locked bench
cannot answer in this revision:

* ``rtl/mq_mul_array.sv:28``: bit 0 of the reset value of ``stage_valid``
  inverted, so the partial products load once after a reset.
* ``rtl/mq_front.sv:131``: ``read_enable[4]`` inverted in the chip enable
  of window SRAM 5.
* ``rtl/mq_kalman.sv:488`` (476 before the mends): ``history_old`` loaded
  without the reset term.
* ``rtl/mq_reader.sv:119``: ``reading`` stuck at 1 in the odd-cycle read
  enable.
* ``rtl/mq_core_regs.sv:189``: ``log_state == LOG_IDLE`` stuck at 1 in the
  log address hold.
* ``rtl/mq_kalman.sv:487`` (475 before the mends): ``history_new``
  loaded whatever the state.

The second survivor changes which cycles window SRAM 5 is read in, which
the bench should see in the statistics. It is listed for the next
revision of the bench, as are the others.

Eighth attempt: the layout of the second defect mends
-----------------------------------------------------

The mends of b31a423 (WAITING masked with ``mbist_active`` in
``mq_reader``, and the read data masked with the registered core reset
instead of the link reset in ``mq_ahb_regs``) went through the complete
flow in the working build and in a fresh clone whose build folder
started empty (clone of 15a86f5, whose flow inputs are those of
b31a423). Both final databases have MD5 fe01895b. Global routing had no
overflow, the detailed route left 0 violations, the ECO's first pass
inserted 11 delay cells, and the repair stage found nothing to do::

    eco: 11 endpoints to repair, 0 that delay cells cannot repair
    eco: 0 violations left by the router
    eco: no hold miss or slew over its limit after the first pass
    func     FF          35.0         17.6         -1.4          5.1

``make signoff SIGNOFF_ARGS=--record`` in the working checkout::

    SIGNOFF PASS mesquite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed after it, and so did the read-back, which now has
no arc through the block to compare::

    corner check paths low_rest at              high_rest at              misses
    SS     setup   526    -0.01 cor_data[15]        0.01 tap_tms             0
    SS     hold    521    -0.01 cor_data[24]        0.01 ahb_hrdata[5]       0
    readback: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh attempt (8e9372b)
     - Eighth attempt (b31a423)
   * - Sign-off power_mw
     - 27.571
     - 27.583
   * - Register to register setup at SS, hold at FF
     - +18.8 ps, +5.1 ps
     - +22.6 ps, +5.1 ps
   * - Macro input hold at FF, least
     - +5.2 ps
     - +5.6 ps (``wd_in[27]`` of window SRAM 7)
   * - Worst gate enable setup at SS
     - +118.9 ps (multiplier operand gate)
     - +77.2 ps (capture beat gate)
   * - Worst clock pin slew (sign-off, TT)
     - 27.8 ps
     - 39.2 ps (``u_front.u_tree.u_sum_g3.total[1]``)
   * - Delay cells, ECO first pass and repair
     - 3 and 1
     - 11 and 0
   * - Hold buffers
     - 5,366, 5.27%
     - 5,565, 5.45%
   * - Final utilization with and without spares
     - 54.46%, 54.08%
     - 54.54%, 54.17%
   * - Read-back
     - failed, 15 rows of the ``hresetn`` arc without a flat counterpart
     - passed, 525 ports within 0.01 ps
   * - Mutants, whole design and control
     - 28 of 30, 16 of 20
     - 27 of 30, 16 of 20

The own timing figures come from ``scripts/trial_timing.tcl`` on the
final database with extracted wires in the functional mode. The
synthesized netlist has 144 more cells than the seventh attempt's
(51,287), so placement, the tree and the hold repair all moved. The
clock pin slew rose but stays under the 60 ps limit. It was not traced
further.

Sign-off's mutant draw follows the netlist, so it changed. A new
survivor, ``rtl/mq_reader.sv:106`` (``stat_lag[1]`` inverted), is missed
by the locked bench, whose runs keep the lag at 1 or 2 with small
increments. The front-end unit bench catches it (all 23 of its scenarios
fail, at 8 and at 4 lanes, on a copy of the RTL with the inversion), and it now runs in
``make checks`` (``make check-front-unit``). Its model had expected the
old WAITING in one MBIST scenario and was corrected with the mend. The
other survivors are those listed above, with ``rtl/mq_reader.sv:119``
now at line 120.

Each survivor was then tried by hand, as a patch on a scratch copy of
``rtl/``, against the two unit benches of the data path:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Survivor
     - Unit bench
     - Outcome
   * - ``rtl/mq_reader.sv:106``, ``stat_lag[1]`` inverted
     - front end
     - caught, all 23 scenarios at each lane count
   * - ``rtl/mq_reader.sv:120``, ``reading`` stuck at 1 in the even read
       enable
     - front end
     - caught, all 23 scenarios at 4 lanes
   * - ``rtl/mq_kalman.sv:487``, ``history_new`` loaded with all ones
     - back end
     - caught (``TRACK UNIT FAIL: 211168 mismatches over 700 updates``)
   * - ``rtl/mq_kalman.sv:488``, ``history_old`` not cleared by the reset
     - back end
     - missed; after a reset the lag is 0 until the first issue, which
       loads ``history_old`` from the cleared ``history_new``, so the
       stale value is never used
   * - ``rtl/mq_mul_array.sv:28``, ``stage_valid`` reset to 01
     - back end
     - missed; the partial products load once after a reset from
       operands that no consumer takes, so the outputs do not change
   * - ``rtl/mq_front.sv:131``, window SRAM 5 enabled on the inverse of
       ``read_enable[4]``
     - front end
     - missed at 4 lanes; the macro then reads the same address one
       cycle early and holds it, so only its enable cycles change
   * - ``rtl/mq_core_regs.sv:189``, the log address loaded in every state
       while a read is pending
     - not tried
     - the fabric holds the address until the acknowledge, so the load
       repeats the same value

The back-end unit bench now runs in ``make checks`` as well (``make
check-track-unit``). The four missed rows rest on reading the RTL, not on
a proof of equivalence.

``make release`` then ran in the clone at afc6639, on its own build of the
same layout, and passed (exit status 0): the release bars gave ``SIGNOFF
PASS mesquite: 29 passed; not applicable: lock, frozen, antenna, rebuilt,
levels`` with the record 20 of 20 (the lock check does not apply outside
the folder of the locked limits), every own check passed beside it, and
the views, the read-back (``readback: PASS``) and the pictures were
written.
