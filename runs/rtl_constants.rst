Constant registers and the rtl check
====================================

The second complete sign-off run (``runs/signoff_second_complete.rst``)
left the rtl check open::

    fail registers: 269 of 5327 registers' next states differ from the RTL:
      u_track.u_cordic.x[1][10], u_track.u_cordic.x[1][13], ... and 264 more
    note: 26 registers of the RTL have no partner:
      u_track.u_recip.seed_stage5[15], u_track.u_recip.seed_stage4[15],
      u_track.u_recip.seed_stage3[15], u_track.u_recip.seed[15],
      u_track.u_cordic.z[2][0] and 21 more

Cause
-----

The 26 registers without a partner only ever load a constant. The CORDIC
loaded the gain into ``x[0]`` and zero into ``y[0]`` on every start, so
the first stage's ``x[1]`` and ``y[1]`` took one of four values, and some
of their bits never change. The low bit of every angle register is the
parity of the table angles applied so far, which is the same for every
input. Every reciprocal seed lies between 2^15 and 2^16, so bit 15 of the
seed and of its three pipeline copies is always one. Synthesis ties these
registers off. The check starts both designs from the same random state,
in which the RTL's copy of such a register holds a random value and the
netlist's holds the constant, so every register behind them differs.
Listing them under ``[[retimed]]`` did not help, because the check's
random cycles never load them.

Fix
---

Commit f728e6e writes the constants as constants. The CORDIC starts from
a constant vector, its first stage stores only the two turn directions
(``first_turn``) and derives ``x[1]`` and ``y[1]`` from them, and each
stage stores the angle without its parity bit (``angle_upper``). The
reciprocal stores the 15 fraction bits of the seed and restores the two
upper bits as ``01``. The arithmetic is unchanged bit for bit.

A first attempt kept the shortened angles in an unpacked array. Synthesis
named those flops by flat offsets (``z_upper[0][91]``), so the check
could pair none of them (301 registers differed). Registers declared in
each stage's generate scope keep matching names.

Results
-------

The checks below ran on commit f728e6e, the rtl check against its
synthesized netlist placed on the floorplan.

==========================  ==========================  ==========================
Check                       Before (0ce06d5)            After (f728e6e)
==========================  ==========================  ==========================
rtl                         open, 269 of 5327 differ    pass, 7 of 7 items
Registers without partner   26                          0
bench                       17 of 17                    17 of 17
mutants                     30 of 30, 17 of 20          30 of 30, 17 of 20
==========================  ==========================  ==========================

The rtl check proves every point but 90 (lane terms such as
``term_g2``), which rest on its 20,000 random cycles, as its
note says. The complete run on the rebuilt layout is recorded in the run
table.
