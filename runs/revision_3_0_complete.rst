Revision 3.0 complete run
=========================

The gated RTL went through the complete flow twice in the working build
and, side by side, in a fresh clone whose build folder started empty.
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
