==========================
Mesquite-PPT specification
==========================

Mesquite-PPT tracks polarization and carrier phase for one line-side
channel of a coherent DSP. Lightning on overhead ground wire can turn the
polarization faster than the equalizer's LMS loop follows, so the block
takes a 32-beat window of the equalizer output once per update, runs an
extended Kalman filter over three Jones rotation angles and the carrier
phase, and returns a 2x2 complex correction W for the equalizer's MIMO
taps. It also sends a phase and frequency word to carrier recovery. It is
one flat block (``mesquite``) in ASAP7, closed at 800 MHz at SS
(0.63 V, 100 C) with hold at FF, with full scan, a TAP and memory BIST.

The ports, registers and bit layouts are in the interface document
(Mesquite-PPT interface).

This specification describes revision 3.0, the next mask set on all layers.
It has the function of revision 2.1, in which only a rising LOG_ARM re-arms
the log trigger and an MBIST run clears and disarms it (section Log
trigger), with both version fields raised to 5 and four mends: a held MBIST
start request starts no run at a core reset, an MBIST run leaves the filter
in the state of the last issued update, the fabric reads the reset values
of the crossings from the first cycle of a core reset, and STATUS.WAITING
falls with TRACKING as an MBIST run starts. It cuts the workload power by
gating the clocks of the SRAM macros and of most register groups (section
Clock gating).

Revision 2.0, the production mask set, has the function of revision 1.1 (a
reset value of 40 for APPLY_DELAY and a LOG_STATUS.ENTRIES count that stops
at 65535). Revision 2.1 is a metal-only change of the 2.0 layout made on its
spare cells (section Metal-only ECO). The values and reasons of every
revision are in the interface document (Mesquite-PPT interface, section
Differences between revisions). A layout built by this flow carries spare
cells and decap for later metal-only changes (sections Spare cells and
Decap and fill).

Units
=====

Each window goes into a ring of eight 256x32 SRAMs, one per symbol
position. Statistics lanes read it back, decide each symbol and form the
Jacobian terms, and adder trees sum them over the window. The Kalman engine
holds the filter state in flops and updates it on a shared multiplier array
with a reciprocal unit. A CORDIC turns the posterior into cosine and sine
pairs, and the Jones unit multiplies them into the stored rotation and
forms W.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Function
     - Plan cells at 8 lanes
   * - ``mq_capture``
     - Input register, effect points, correction counters, capture span,
       restart rule, window tag and ring write pointer
     - 700
   * - ``mq_window_ram`` x8
     - fakeram7_256x32 behind a wrapper with the MBIST port
     - 1,200
   * - ``mq_reader``
     - Frame counter and wait, load points, read addresses, lane mapping,
       lag of the window being read
     - 300
   * - ``mq_lane`` x ``LANES``
     - Lane input register, slicer (QPSK, 16-QAM) and the nine per-symbol
       terms, one symbol per cycle
     - 8 x 2,500
   * - ``mq_stat_tree``
     - Cross-lane carry-save sums, one window accumulator per statistic
       (``mq_stat_sum`` x9), statistics register
     - 2,000
   * - ``mq_kalman``
     - Sequencer, variances and state, innovation with the lag term,
       decorrelation of the phase row
     - 5,000
   * - ``mq_mul_array``
     - Four signed 18x18 multipliers shared by the Kalman engine and the
       Jones unit, operand register and two stages
     - 14,000
   * - ``mq_recip``
     - Leading-zero normalize, seed table, Newton-Raphson step on two
       multipliers of its own
     - 3,500
   * - ``mq_cordic``
     - Cosine and sine of the three half-angle increments and the phase,
       nine stages of two iterations
     - 4,500
   * - ``mq_jones``
     - Stored quaternion, increment product, renormalization, correction
       matrix, phase word, output registers
     - 1,500
   * - ``mq_log``
     - Posterior log writer, transient trigger, two ``mq_log_ram``
       (fakeram_256x64)
     - 800
   * - ``mq_ahb_regs``, ``mq_core_regs``
     - AHB-Lite slave and software registers in the fabric, and the core
       side of the crossings (configuration shadows, status snapshot, log
       read responder)
     - 2,500
   * - ``mq_tap``
     - IEEE 1149.1 TAP, instruction register, BYPASS, IDCODE, SCAN and
       MBIST instructions
     - 500
   * - ``mq_mbist``
     - March C- engine at 800 MHz, comparator and fail bit per macro
     - 2,000
   * - ``mq_clock_gate``, ``mq_sync``, ``mq_reset_sync``
     - Wrappers of the ICG cell and of the two-flop synchronizers
     - 300
   * - Total
     -
     - about 59,000 at 8 lanes, 48,000 at 4

The front end (``mq_capture`` to ``mq_stat_tree``) forms the group
``mq_front`` and the filter (``mq_kalman`` to ``mq_jones``) the group
``mq_track``. ``LANES`` is 8 or 4. A count between them would read the
window in two passes like 4, so its extra lanes would serve no function.
The first synthesis counts cells at both values and ``LANES`` is set to the
count nearer 50,000. If that count is far from the plan, the plan is
corrected, and the design is never padded or cut to match it. That
synthesis gave 60,396 cells at 8 lanes and 53,547 at 4, so ``LANES`` is 4
and T is 160 cycles. The unit estimates in the table are the plan's; the
lanes came out at about 1,710 cells each and the filter group at about
31,000.

Each SRAM macro and 32 register groups are clocked through
``mq_clock_gate`` (section Clock gating). The other registers stay on the
free clocks. They are control that acts in most cycles, the
synchronizers, and groups whose gate would save little power.

Modes and clocks
================

The three clocks are mutually asynchronous in the functional, capture and
MBIST modes. ``tck`` runs at 50 MHz in every mode.

=========  ============  ===================  ===========  ======================
Mode       ``clk``       ``hclk``             ``scan_en``  Use
=========  ============  ===================  ===========  ======================
func       800 MHz       200 MHz              0            tracking
shift      100 MHz       100 MHz, with clk    1            scan load and unload
capture    800 MHz       200 MHz              0            at-speed capture
mbist      800 MHz       200 MHz              0            memory test
=========  ============  ===================  ===========  ======================

In shift, ``clk`` and ``hclk`` are driven in phase from one tester source,
with at most 500 ps of skew between the two pins. They are then timed as
related clocks, so the lockup latches between the two domains are timed
with that skew. In every other mode they are asynchronous.

Update frame
============

The core runs a fixed frame of T = R + 96 cycles, where R = 256/``LANES``
is the number of read cycles. That is 128 cycles at 8 lanes and 160 at 4.
Frame cycles are counted from the first read (frame cycle 0). The cycle
numbering is that of the interface document (Mesquite-PPT interface,
section Symbol input).

=====================  ==========================================================
Frame cycles           Work
=====================  ==========================================================
0 to R − 1             Read window n from its ring slot. At 8 lanes all eight
                       SRAMs read address slot·32 + f in frame cycle f. At 4
                       lanes SRAMs 0 to 3 read in even cycles and 4 to 7 in odd
                       cycles, at address slot·32 + f/2. In frame cycle 0 the
                       two variances take the process noise and the stored
                       quaternion is renormalized.
R to T − 1             Statistics, Kalman updates, CORDIC, rotation and
                       correction. W and the phase word are registered at the
                       port in frame cycle T − 1.
32 cycles up to T − 1  Capture of window n + 1 into the next ring slot while
                       the SRAM ports are idle.
=====================  ==========================================================

Capture and read never meet, because the capture span always lies after
frame cycle R − 1.

Front-end pipeline
------------------

A read in frame cycle f passes the stages below. The accumulators hold
their final sums from frame cycle R + 4, and the statistics register loads
at the end of frame cycle R + 7. The statistics and their valid strobe
therefore appear in frame cycle R + 8, 9 cycles after the last read.

=========  =============================================================
Cycle      Stage
=========  =============================================================
f          SRAM read
f + 1      SRAM output. At 4 lanes the lane input takes SRAMs 4 to 7 in
           the cycle after an odd read.
f + 2      Lane input register
f + 3      Decision sign and magnitude, error magnitude
f + 4      Per-symbol terms of each lane
f + 5      Cross-lane sum and window accumulators
R + 8      Statistics register
=========  =============================================================

The window accumulators sit after the cross-lane sum rather than in each
lane. One accumulator per statistic then replaces one per lane and
statistic, and the carry-save rows of the lanes are added in the same cycle
as the accumulation.

Latency budget
--------------

The requirements allow at most 96 cycles from the window's last SRAM read
to the correction registered at the port. The block takes exactly 96, since
the port register loads in frame cycle T − 1, and you can read that count
in the LATENCY register. The table counts cycles from the last read (cycle 0).
A multiplier issued in cycle n gives its products in cycle n + 3, and a
reciprocal started in cycle n gives its exponent in cycle n + 1 and its
mantissa in cycle n + 6.

=========  ======================================================================
Cycle      Step
=========  ======================================================================
2          Lane input register
9          Statistics register. Floor a, normalize the gradients and Stokes
           terms, start 1/a.
10         Issue s1·g1, s2·g2 and s3·g3 for the decorrelation of the phase row
15         1/a is ready. Issue R_MEAS·r, r·4/π and the cross term times r.
19         Form the innovation variances of the angles and the phase, issue
           the four pseudo-measurements
20, 21     Start the angle and phase reciprocals
26, 27     Reciprocals ready, issue the gain products
30, 31     Issue the state and variance corrections
35         Posterior state. The increments enter the history and φ advances.
35 to 38   CORDIC issues x1, x2, x3 and φ on consecutive cycles
47, 52,    Multiply the stored rotation by the three single-axis rotations,
57         each level in two halves of four products
62         Issue the correction level
67         W registered
95         Port registers load at the end of this cycle
96         ``cor_valid`` and ``ph_valid`` high, LATENCY reads 96
=========  ======================================================================

W is ready 29 cycles before it is due, so the timing is the same at 8 and
at 4 lanes and the filter sees only the frame strobes. Each multiplier of
the array has an operand register and two stages (two 18x9 partial
products, then their sum), and the Kalman engine and the Jones unit issue
to it in cycles of their own. The reciprocal unit
takes 6 cycles (leading-zero normalize, seed table, and one Newton-Raphson
step as two multiplies with a fused add on its own multipliers), and the
consumer applies the exponent shift. The reciprocal unit, the multiplier
stages and the CORDIC stages set the clock.

A CORDIC stage holds at most three iterations, because each iteration
resolves a carry of about 16 bits (about 280 ps at SS in LVT) before the
next can start. The CORDIC uses two iterations a stage and takes 11
cycles, nine stages and an input and an output stage.

Capture span and lag
====================

The rules in this section are exact, and the reference model and the RTL
follow them cycle for cycle.

Each correction has an effect point E, the write cycle of the first beat
that carries it, E = t + D + 1, where t is the cycle with ``cor_valid`` = 1
and D is APPLY_DELAY. Two counters, modulo 4, follow the corrections.
C_issued increments with ``cor_valid``. C_force increments in write cycle E
of each correction, so it counts the corrections in force at the SRAM
write port. The effect point uses the APPLY_DELAY value in force in the
``cor_valid`` cycle. The effect points and both counters run on while
tracking is stopped, and only the core reset clears them.

Frame n occupies cycles F(n) to F(n) + T − 1, plus any wait, and captures
window n + 1 into the next ring slot. Windows go to slots 0, 1, ..., 7, 0
and so on, at address slot·32 + beat.

1. Span. Let p = E − F(n) be the frame cycle of the next pending effect
   point, if one is pending. If T − 31 ≤ p ≤ T − 1, the span starts at frame
   cycle p − 32. Otherwise it starts at frame cycle T − 32.
2. Capture. The window is the first 32 valid beats whose write cycle is at
   or after the span start. Its tag is C_force at the span start.
3. Restart. If an effect point occurs while a window holds 0 to 31 beats,
   the partial window is discarded and capture starts again in write cycle
   E. The beat with write cycle E, if valid, is beat 0, and the tag is
   C_force after the increment.
4. Frame boundary. Frame n + 1 starts in the cycle after frame cycle T − 1
   if window n + 1 is complete by then (its last write cycle is at most
   F(n) + T − 1). Otherwise the frame waits, and F(n + 1) is the cycle after
   the last write cycle of window n + 1. The restart rule applies during the
   wait.
5. Lag. The lag of window n + 1 is C_issued at F(n + 1) minus its tag,
   modulo 4. It is always 0, 1 or 2.

With a continuous stream the correction of frame n − 1 is issued in cycle
F(n) − 1, so its effect point lies at p = D. From window 2 on, the lag then
depends on D alone, and every frame lasts exactly T cycles. Window 0 has
lag 0 after a reset, and window 1 has lag 1 for every D.

==================  ===========  ===========  ====================  ====
D                   8 lanes      4 lanes      Span (frame cycles)   Lag
==================  ===========  ===========  ====================  ====
0 to T − 32         0 to 96      0 to 128     T − 32 to T − 1       1
T − 31 to T − 1     97 to 127    129 to 159   D − 32 to D − 1       2
==================  ===========  ===========  ====================  ====

APPLY_DELAY must be the equalizer's true delay, so you do not choose the
lag. Lag 1 arises when the previous correction takes effect before the normal
span, so the window is captured under it. Lag 2 arises when the previous
correction would take effect inside the last 31 cycles of the frame. The
span then ends just before the effect point, and the window carries the
correction before it. In both cases the span stays clear of the read
cycles, because D − 32 ≥ R for every legal D in the second row.

Lag 0 arises only after a wait or a start. When a gap in ``sym_valid``
makes a frame wait and the correction just issued takes effect during the
wait, the window is captured again under that correction. The same happens
when window 0 of a tracking start meets an effect point.

The legal range of D is 0 to T − 1. A larger value written to APPLY_DELAY
is stored as T − 1, which keeps every effect point inside the frame that
follows its correction.

Starting and stopping
---------------------

Tracking starts, or restarts, when a configuration with ENABLE = 1 loads,
whether tracking was stopped or running. Capture starts in the next write
cycle. Window 0 is the first 32 valid beats with write cycle at or after
the load cycle + 1, tagged with C_force, and frame 0 starts in the cycle
after its last write cycle. The lag of window 0 is C_issued minus
its tag, which is 0 after a reset.

A load while tracking discards every captured window that has not started
its frame, complete or not, and the new window 0 goes to ring slot 0.

When a configuration with ENABLE = 0 loads, the partial window is
discarded and no new frame starts. A frame in progress completes its
correction first, because loads happen only at the load points of the
interface document (Mesquite-PPT interface, section Configuration
transfers). The outputs hold their last values.

A core reset or the start of an MBIST run ends the frame in progress at
once, and that frame gives no correction. A frame whose ``cor_valid`` cycle
is the first or second cycle of an MBIST run, or the first cycle of a core
reset, still gives its correction, and after the run the filter holds that
update. While either lasts no beat is written. An MBIST run leaves the
filter in the state of the last issued update. The variances, the phase and
the stored rotation return to the copies taken at that update's issue, so
an update that the filter had begun is dropped whole, and so are the
prediction and the renormalization of the aborted frame's cycle 0. The
increment history loads at each issue, so the lag term counts issued
corrections only. When an MBIST run ends with ENABLE set, capture restarts
as at a tracking start, and window 0 takes the first valid beats from the
first write cycle after the run.

Tracking filter
===============

State and measurement
---------------------

The state is x = (α1, α2, α3, φ). The three angles are an error state about
the stored rotation U, which is held as a unit quaternion, and φ is the
absolute carrier phase. Absolute Euler angles would make the closed-form
Jacobian below wrong away from zero, while an error state keeps it exact at
the linearization point at every rotation. The phase column is exact at any
phase, so the phase stays absolute. The covariance P (4x4 symmetric, ten
entries) is held in flops.

For a decided symbol d = [dx; dy] and received r = [rx; ry], the window
was taken after the equalizer applied W, so the residual rotation is small:

.. math::

   r = \Bigl(I + i\,\varepsilon + i \sum_{k=1}^{3} \alpha_k \sigma_k\Bigr) d,
   \qquad
   \sigma_1 = \left(\begin{matrix} 1 & 0 \\ 0 & -1 \end{matrix}\right),\;
   \sigma_2 = \left(\begin{matrix} 0 & 1 \\ 1 & 0 \end{matrix}\right),\;
   \sigma_3 = \left(\begin{matrix} 0 & -i \\ i & 0 \end{matrix}\right)

where ε is the phase error against the applied correction. The α_k are
half-angles of the rotation exp(i Σ α_k σ_k). The Jacobian columns are
iσ_k d and i d, and with the real inner product Re(u^H v) summed over the
window:

.. math::

   J^T J = \left(\begin{matrix} a I_3 & s \\ s^T & a \end{matrix}\right),
   \qquad J^T e = g = (g_1, g_2, g_3, g_4)^T

Here a is the decision energy, s = (s1, s2, s3) the decision Stokes vector
and e = r − d the error. Their exact integer forms are in section
Fixed-point formats. The angle block is diagonal, so only the phase row
couples to the angles, and only through s.

Pseudo-measurements
-------------------

The filter turns the statistics into four scalar pseudo-measurements, each
with h = e_j (the j-th unit vector) and noise R = r_meas / a:

.. math::

   y_k = \frac{g_k}{a} \quad (k = 1, 2, 3), \qquad
   y_4 = \frac{1}{a}\Bigl(g_4 - \frac{s_1 g_1 + s_2 g_2 + s_3 g_3}{a}\Bigr)

The phase row is decorrelated from the angle rows with 1/a before its
update, so that the sequential scalar updates see independent noise. 1/a
comes from the reciprocal unit.

Prediction
----------

During the read phase the covariance is predicted with the process noise
of the NOISE_Q register:

.. math::

   P \leftarrow P + \mathrm{diag}(q_\mathrm{angle}, q_\mathrm{angle},
   q_\mathrm{angle}, q_\mathrm{phase})

The prior of each update is the latest posterior.

Lag term
--------

The window was captured under a correction that is ``lag`` updates older
than the state (section Capture span and lag). The filter keeps the last
two applied increments δ(n) and δ(n−1), each of four components (three
angle increments and the phase change). The innovation base is y minus the
sum λ of the last ``lag`` increments, so λ = 0, δ(n), or δ(n) + δ(n−1).

Sequential scalar updates
-------------------------

The angle error state starts at 0 in each frame and φ at the absolute
phase φ(n−1). Let x⁰ = (0, 0, 0, φ(n−1)) be that starting state. Four
scalar updates run in order, j = 1 to 4:

.. math::

   S_j = P_{jj} + R, \qquad K = P_{:,j} / S_j, \\
   x \leftarrow x + K \bigl(y_j - \lambda_j - (x_j - x^0_j)\bigr), \qquad
   P \leftarrow P - K P_{j,:}

After update j the next denominator is S(j+1) = A − c²·r, where A is the
current P(j+1, j+1) + R, c the current P(j+1, j) and r = 1/S(j). This is
the reciprocal loop.

Diagonal covariance
-------------------

P starts diagonal, the process noise is diagonal, and every scalar update
has h = e_j. The gain column P[:, j] / S_j then has a single nonzero entry,
so each update changes only its own state and its own variance, and P
stays diagonal. The loop term c²·r is zero, and the three angle variances
see the same prior, noise and corrections. The block therefore keeps one
angle variance and one phase variance instead of ten entries, and runs the
angle and phase updates side by side with two reciprocals. Because each
update leaves the other states at zero, the innovation reduces to
y_j − λ_j. The float reference in the model runs the general sequence on
the full 4x4 matrix, and its covariance stays diagonal in every test.

Rotation update
---------------

The posterior increment is δ(n) = (x1, x2, x3, φ(n) − φ(n−1)). The stored
rotation takes the three angle increments in order:

.. math::

   U_n = U_{n-1}\, e^{i x_1 \sigma_1}\, e^{i x_2 \sigma_2}\,
   e^{i x_3 \sigma_3}

Each factor is built from the CORDIC cosine and sine of its half-angle,
e^{i x σ_k} = cos x + i sin x σ_k. A rotation is held as the quaternion
q = (q0, q1, q2, q3), with U = q0 I + i(q1 σ1 + q2 σ2 + q3 σ3), and the
product of two rotations is

.. math::

   (a_0, \mathbf{a})(b_0, \mathbf{b}) = \bigl(a_0 b_0 - \mathbf{a}\cdot
   \mathbf{b},\; a_0 \mathbf{b} + b_0 \mathbf{a} - \mathbf{a} \times
   \mathbf{b}\bigr)

The angles are then zeroed. The quaternion is renormalized to unit length
during the next read phase, off the latency path.

Correction
----------

The correction removes the stored rotation and the common phase:

.. math::

   W = e^{-i\varphi}\, U^H, \qquad
   U^H = \left(\begin{matrix} q_0 - i q_1 & -q_3 - i q_2 \\
   q_3 - i q_2 & q_0 + i q_1 \end{matrix}\right)

W is registered at the port with ``cor_valid`` = 1 in frame cycle T − 1,
and ``ph_data`` with ``ph_valid`` in the same cycle. Because W already
removes φ, carrier recovery uses only the phase change (Mesquite-PPT
interface, section Phase output).

Reset state
-----------

After a core reset q = (1, 0, 0, 0), φ = 0, the stored increments are 0,
P = diag(p0_angle, p0_angle, p0_angle, p0_phase) with the values of
section Fixed-point formats, and the port holds the identity W with
``ph_data`` = 0 until the first update.

Fixed-point formats
===================

Every rounding below is round half up, written round(v / 2^k), and every
saturation clips to the range of the stated width. The reference model
(section Verification) matches the RTL bit for bit.

Front end
---------

Symbol components are signed 8-bit, and each real component r is decided
on its own. CONTROL.QAM16 selects the levels.

================  ======  ======
Component r       QPSK    16-QAM
================  ======  ======
r < −32           −32     −48
−32 ≤ r < 0       −32     −16
0 ≤ r < 32        +32     +16
r ≥ 32            +32     +48
================  ======  ======

The errors e = r − d are 9-bit signed. For each symbol, with
dx = dxr + i·dxi and dy = dyr + i·dyi the decisions and ex, ey the errors,
the statistics are the sums of these terms:

=========  ==================================================================
Term       Per symbol
=========  ==================================================================
a          dxr² + dxi² + dyr² + dyi²
s1         (dxr² + dxi²) − (dyr² + dyi²)
s2         2(dxr·dyr + dxi·dyi)
s3         2(dxr·dyi − dxi·dyr)
g1         (dxr·exi − dxi·exr) − (dyr·eyi − dyi·eyr)
g2         (dxr·eyi − dxi·eyr) + (dyr·exi − dyi·exr)
g3         (dyr·exr + dyi·exi) − (dxr·eyr + dxi·eyi)
g4         (dxr·exi − dxi·exr) + (dyr·eyi − dyi·eyr)
err        exr² + exi² + eyr² + eyi²
=========  ==================================================================

Each statistic is the exact sum over the 256 symbols of the window, held as
a 26-bit two's complement integer that cannot overflow. The order of the
sum does not matter.

A decision is 16·k, with k = ±2 for QPSK and k = ±1 or ±3 for 16-QAM, so
the lanes work in units of 16 and a product with k is one or two shifted
rows. The g terms are formed from the received components instead of the
errors, because the decision part of each cancels (d^H σk d is real). The
error energy of a component comes from its magnitude \|e\| = 16h + l as
256h² + 32hl + l². The lanes pass on p = Im(dx* rx) and q = Im(dy* ry)
instead of g1 and g4, and the statistics register forms g1 = p − q and
g4 = p + q once per frame.

=========  ==============  ==========  ===================
Term       Lane bits       Unit        Accumulator bits
=========  ==============  ==========  ===================
a          6, unsigned     256         14
s1         6, signed       256         14
s2, s3     6, signed       512         14
p, q       10, signed      16          18
g2, g3     11, signed      16          19
err        16, unsigned    1           24
=========  ==============  ==========  ===================

The cross-lane sum offsets each signed term by half its range, so the
carry-save rows stay unsigned and need no sign extension. The 256 offsets
of a window add up to half the range of the accumulator, which therefore
starts with only its top bit set.

Filter
------

Angles are counted in turns, so the phase wraps without a modulo
operation. A half-angle of the rotation and the carrier phase share one
unit, 2^-20 turn (about 6.0 µrad).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Format
     - Scale and range
   * - Statistics a, s1 to s3, g1 to g4
     - 26-bit signed
     - Exact window sums. A value of a below 2^18, the least that a window
       of decisions gives, is taken as 2^18. The filter does not use err.
   * - Normalized gradients and Stokes terms
     - 18-bit signed
     - round(g / 2^(e_a − 16)), where e_a (18 to 24) is the position of
       the leading one of a
   * - Angle states x1 to x3, phase state x4, increments
     - 18-bit signed
     - 2^-20 turn, range ±1/8 turn
   * - Carrier phase φ
     - 20-bit unsigned
     - 2^-20 turn, wraps at one turn
   * - Angle and phase variances
     - 32-bit signed
     - 2^-44 turn², the square of the angle unit divided by 16
   * - Measurement noise R
     - 31-bit unsigned
     - 2^-44 turn², held between 2^16 and 2^30
   * - Reciprocal mantissa r
     - 17-bit unsigned
     - 1.0 = 2^16, value in [0.5, 1.0], with 1/v = r · 2^(−16 − e) and
       the exponent e beside it
   * - Cosine and sine
     - 18-bit signed
     - 1.0 = 2^16
   * - Stored quaternion q0 to q3
     - 18-bit signed
     - 1.0 = 2^16
   * - Correction entries
     - 12-bit signed
     - 1.0 = 1024
   * - Reported phase and phase change
     - 16 bits
     - 2^-16 turn (φ[19:4]), the change wrapped to signed

After a core reset both variances are 2^30 (2^-14 turn², about 49 mrad
rms). The quaternion is (2^16, 0, 0, 0), and the phase and the increment
history are zero.

Noise registers
---------------

The three fields are unsigned. Their defaults track QPSK and 16-QAM at
about 20 dB at the front end's symbol scale (amplitude 32 per component
for QPSK) in the model's closed-loop runs.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Field
     - Default
     - Meaning
   * - Q_ANGLE
     - 1024
     - Each angle variance grows by Q_ANGLE · 2^10 covariance units per
       frame, which is Q_ANGLE · 2.30e-9 rad². The default gives
       2.35e-6 rad², or 1.5 mrad rms per update.
   * - Q_PHASE
     - 4096
     - The same for the phase variance. The default gives 9.4e-6 rad², or
       3.1 mrad rms per update.
   * - R_MEAS
     - 4096
     - Error variance σ² per real component of the symbols, as
       R_MEAS = 4096 σ² / π² (415.0 per LSB²). The filter uses
       R = R_MEAS · 2^30 / a covariance units, which is σ² / a rad². The
       default is σ² = 9.87 LSB², QPSK at Es/N0 = 20.2 dB.

Measurements
------------

With g and s normalized by 2^(e_a − 16), a normalized to the range 2^16 to
2^17, and r_a the reciprocal mantissa of a, the pseudo-measurements are
formed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Fixed-point form
   * - Cross term c
     - round((s1 g1 + s2 g2 + s3 g3) / 2^17), saturated to 18 bits
   * - Decorrelated phase gradient
     - g4 − round(c · r_a / 2^15), saturated to 18 bits
   * - Reciprocal in turns
     - r_t = round(r_a · 83443 / 2^16), where 83443 = round(2^16 · 4/π)
   * - Pseudo-measurement less the lag term
     - ν_k = y_k − L_k with y_k = round(n_k · r_t / 2^15), where n_k is
       the gradient or the decorrelated phase gradient. ν_k saturates to
       18 bits, and y_k is not saturated before L_k is subtracted.
   * - Noise R
     - round(R_MEAS · r_a / 2^(e_a − 14)), held between 2^16 and 2^30

The lag term L_k is zero at lag 0, the last increment at lag 1, and the
sum of the last two increments at lag 2. A lag field of 3 is taken as 2.

Scalar updates
--------------

Each variance P works in a normalized domain set by the exponent of its
innovation variance, so that every array operand fits 18 bits. Let E be
the position of the leading one of S = max(P, 0) + R (at least 16, because
R is at least 2^16), sh = E − 16, and r the reciprocal mantissa of S.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Fixed-point form
   * - Normalized variance
     - ĉ = P >> sh, rounded down and saturated to 18 bits
   * - Gain, 17 fraction bits
     - K = round(ĉ · r / 2^15)
   * - Posterior state
     - x_k = round(K · ν_k / 2^17), with ν_k of section Measurements
   * - Posterior variance
     - P − round(K · ĉ / 2^(17 − sh)), saturated to 32 bits

The angle variance serves x1 to x3 and the phase variance x4. The phase
path runs one cycle behind the angle path and shares its normalizer and
its variance subtractor.

Reciprocal unit
---------------

``mq_recip`` takes a 32-bit unsigned value v and returns e and r with
1/v ≈ r · 2^(−16 − e). The relative error of r is within 4e-5.

=========  ================================================================
Stage      Work
=========  ================================================================
1          Count leading zeros in five halving steps and normalize,
           e = 31 − zeros.
2          Take the seed r0 from a 128-entry table indexed by the seven
           bits after the leading one. Entry k is
           round(2^16 / (1 + (k + 0.5)/128)), computed as
           (2^25 + 257 + 2k) div (514 + 4k).
3, 4       Multiply the 17-bit mantissa m by r0 and form the error in the
           same adder, ε = (2^32 − m·r0) >> 8, saturated to 18 bits.
5, 6       Multiply r0 by ε and add, r = r0 + round(r0·ε / 2^24).
=========  ================================================================

CORDIC
------

``mq_cordic`` works in rotation mode on a 20-bit angle in 2^-20 turn. The
input stage splits off the nearest quarter turn, k = (θ + 2^17) >> 18, and
keeps the residual θ − k·2^18 (±1/8 turn) in a 24-bit angle register in
2^-24 turn. Nine stages hold two iterations each (i = 0 to 17), so a
stage resolves two dependent carries. The
vector starts at (159188, 0) with 1.0 = 2^18, which removes the gain of 18
iterations, and each iteration turns by the table angle
round(2^24 · atan(2^-i) / 2π) in the direction of the sign of the
residual. Its shift terms x >> i and y >> i are arithmetic shifts that
truncate. The output stage rounds to 1.0 = 2^16 and turns the result by k
quarter turns. It takes 11 cycles and gives one result per cycle, within
3.2 LSB of 2^-16 over all 2^20 input angles.

A register that could only ever load a constant is not built, because
synthesis would tie it off and the netlist would then differ from the RTL
in the state it starts from. The start vector is therefore a constant,
the first stage stores only its two turn directions (its x and y take one
of four values), and the angle registers leave out their least significant
bit, which is the parity of the table angles applied so far. In the same
way the reciprocal stores only the 15 fraction bits of r0, since every
seed lies between 2^15 and 2^16.

Rotation and correction
-----------------------

Each single-axis factor E_k = cos x_k + i sin x_k σk is one array level of
eight products (c·q_i and s·q_i), issued in two halves of four whose
products pair up within the half. The sums are rounded to 18 bits with
round(v / 2^16).

======  ==============  ==============  ==============  ==============
Axis    q0'             q1'             q2'             q3'
======  ==============  ==============  ==============  ==============
1       c q0 − s q1     c q1 + s q0     c q2 − s q3     c q3 + s q2
2       c q0 − s q2     c q1 + s q3     c q2 + s q0     c q3 − s q1
3       c q0 − s q3     c q1 − s q2     c q2 + s q1     c q3 + s q0
======  ==============  ==============  ==============  ==============

The correction is one more level with c = cos φ and s = sin φ. Each part
is round(v / 2^22), saturated to 12 bits.

======  ====================  ====================
Entry   Real part             Imaginary part
======  ====================  ====================
W11     c q0 − s q1           −c q1 − s q0
W12     −c q3 − s q2          s q3 − c q2
W21     c q3 − s q2           −c q2 − s q3
W22     c q0 + s q1           c q1 − s q0
======  ====================  ====================

In frame cycle 0 the stored quaternion is renormalized with one Newton
step for the inverse square root, f = round((3·2^32 − Σ q_i²) / 2^17) and
q_i ← round(q_i·f / 2^16). The identity passes unchanged.

The phase word and the log entry carry φ[19:4] and its change since the
previous update. The log and the QUAT registers carry each q_i as
round(q_i / 4) (1.0 = 16384), and the log's M field is
(\|x1\| + \|x2\| + \|x3\|) >> 4 in 2^-16 turn, saturated to 16 bits. The entry
layouts are in the interface document (Mesquite-PPT interface, sections
Phase output and Log).

Log trigger
===========

The trigger rules and the software sequences are in the interface document
(Mesquite-PPT interface, section Log). In ``mq_log`` the flop ``armed``
already holds the LOG_ARM of the last configuration load, and the core
reset clears it. Since revision 2.1 the next state of ``armed``,
``triggered`` and ``frozen`` follows two rules, with no register added:

* A load clears ``triggered`` and ``frozen`` only when it carries
  LOG_ARM = 1 and ``armed`` is 0.
* While ``mbist_running`` (``bist_mode`` in ``mq_log``) is high, all three
  are held at 0 in every ``clk`` cycle. This assignment follows the load's
  in the same process, so it overrides a load during the run.

An entry fires the trigger only while ``armed`` is 1 and ``triggered`` is
0, so ``armed`` stays 1 after the trigger fires, and a fired trigger is
re-armed only by a load with LOG_ARM = 0 followed by one with LOG_ARM = 1.
When a load meets an entry in one cycle, the entry acts first, so a load
with LOG_ARM = 1 keeps the TRIGGERED that the entry set and a load with
LOG_ARM = 0 keeps it and disarms the trigger. In the full block the two
never meet in one cycle. A running frame reaches its load point in the
``cor_valid`` cycle, which is also the cycle of its log entry, and
``config_loaded`` follows the load by one cycle, so the load acts one cycle
after the entry, with the same outcome. The rules come from the Revision
2.1 change request, and revision 3.0 keeps them.

Resets
======

Every register except the TAP's has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. Registers that only carry data
have no reset.

===========  ==========================  ================================================
Reset        Minimum length              What it must clear
===========  ==========================  ================================================
``rst_n``    20 ns (16 ``clk``,          core synchronizer (two flops), every core
             4 ``hclk`` cycles)          pipeline, the core's ends of the handshakes, and
                                         the fabric's ends through two ``hclk`` flops
``hresetn``  20 ns (4 ``hclk`` cycles)   fabric flops directly, and the core's ends of the
                                         handshakes through two ``clk`` flops
``trst_n``   20 ns, and at power-up      TAP flops, asynchronously. The TAP has no
                                         power-on reset of its own, so assert
                                         ``trst_n`` at power-up (for example from
                                         the chip's power-on reset).
===========  ==========================  ================================================

The core reset passes through ``mq_reset_sync`` (two plain flops), which the
test mode bypasses. The fabric flops take ``hresetn`` directly, because
AHB-Lite releases it synchronously, so a transfer in the first ``hclk``
cycle after its release is served. Both ends of every toggle pair are reset
by either domain's reset, each reset being synchronized into the other
domain by two flops. 20 ns gives each synchronizer at least three edges of
its clock, so the reset is seen on both sides of every handshake.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is asserted
     - After release
   * - ``rst_n``
     - No beat is stored. The filter, the frame, the log counters and the
       configuration shadows reset, and the port holds the identity W and
       ``ph_data`` = 0. Snapshot registers read 0 with STATUS.CORE_RESET =
       1, and log reads end with ERROR. Register writes are accepted.
     - The fabric sends its current registers in an automatic transfer,
       so tracking resumes with the software configuration, from the
       reset state of the filter.
   * - ``hresetn``
     - No AHB transfer is accepted, and the software registers reset. The
       core keeps tracking with its shadows.
     - The automatic transfer carries the defaults (ENABLE = 0). The core
       loads them at its next load point, so tracking stops after the
       correction of the frame in progress, and the outputs hold. The load
       has LOG_ARM = 0, so it disarms the log trigger and keeps a frozen
       log.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset, IDCODE is current and the test
       mode is low. An MBIST run goes on.
     - None beyond the TAP.

A log read that is waiting when the core reset starts ends with an ERROR
response. One that is waiting when ``hresetn`` falls is dropped with the
fabric. The log SRAMs are not cleared by any reset, and a core reset ends
an MBIST run and clears its status.

Test structures
===============

Scan
----

Full scan covers every core and fabric flop. The TAP flops stay off the
chains. The flow swaps flops for SDFH by a script on the database. SDFH has
only an inverted output, so a chain may invert between ``scan_in`` and
``scan_out``. It stitches at most 24 chains in placement order, with
lengths within 2% of each other, and puts a DLLx1 lockup latch wherever a
chain passes between ``clk`` and ``hclk`` flops. The tester times the scan
ports against ``clk``, so a chain that starts or ends on ``hclk`` flops
also gets a lockup latch at that end. Clock gates are ICG cells
behind ``mq_clock_gate`` with their test enable on ``scan_en``.

The TAP instruction SCAN raises the test mode, which bypasses the core's
reset synchronizer. The tester loads SCAN before any scan clock runs, then
shifts at 100 MHz with ``clk`` and ``hclk`` in phase (section Modes and
clocks) and captures at 800 MHz and 200 MHz.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions IDCODE, SCAN, MBIST and BYPASS (Mesquite-PPT interface,
section TAP). ``trst_n`` resets it asynchronously. Start and results of
MBIST cross between ``tck`` and ``clk`` through two-flop synchronizers, and
the test mode is static, set before any scan clock runs.

MBIST
-----

``mq_mbist`` runs March C- on all ten macros in parallel at 800 MHz, with
solid 0 and 1 backgrounds:

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is ten operations per address, 2,560 cycles for 256 words, and a run
length with the pipeline as the interface document gives it
(Mesquite-PPT interface, section MBIST results). Each macro has its own comparator and fail
bit. While a run is active the SRAMs belong to MBIST, tracking is stopped
with the filter in the state of the last issued update (section Starting
and stopping), and AHB log reads end with ERROR. When the run ends,
tracking restarts as at a tracking start if ENABLE is set. The log contents
are undefined afterwards, so the run clears TRIGGERED and FROZEN and leaves
the log trigger disarmed (section Log trigger).

The kit's behavioural SRAM model ORs a write into the old word, so the
bench and the MBIST simulations use the project's own correct models and
one defective model. Chains, MBIST (good models, then one defective macro)
and the TAP are simulated on the final netlist.

Floorplan
=========

The outline is a 3:2 rectangle with the long edge west, sized for 54%
utilization of standard cells, taps and macros over the core area on the
final placement. Up to revision 2.1 the floorplan script sized the core
from the synthesized netlist (cell area, the growth of the scan flops, a
10% allowance for the clock tree and repair, and the macros). At 4 lanes
that gave a core of 120.1 µm by 181.4 µm, which matches the plan's 120 µm
by 180 µm, so the numbers below stand. The die outline is frozen with the
RTL, and it shrank by 0.648 µm in width with the RTL change that followed
the freeze. From revision 3.0 the script takes the released die as it
stands (section Clock gating, Die and floorplan).

===================  ===========================================
Outline              Size
===================  ===========================================
Die                  124.416 µm by 185.760 µm, long edge west
Core                 120.096 µm by 181.440 µm, 2.16 µm inside the die
Final utilization    54.2% with the spare cells, 53.8% without (revision 2.0)
===================  ===========================================

Outline
-------

================================================  ================
Item                                              Area (µm²)
================================================  ================
Core, 120 x 180 µm                                21,600
Window SRAMs, 8 x 8.36 x 42.0 µm                  2,809
Log SRAMs, 2 x 16.72 x 42.0 µm                    1,404
Taps every 25 µm, about 3,300 of 0.029 µm²        about 100
Standard cells at 54%                             about 7,350
================================================  ================

The standard-cell share is 0.54 x 21,600 less the macros and taps. At the
planned 50,000 cells that is an average of 0.147 µm² a cell. The first
synthesis gives the real cell area C, and the core area becomes
(C + 4,213 + taps) / 0.54 at the same 3:2 ratio, rounded to whole rows of
0.27 µm.

Regions
-------

=====================  ========================================================
Region                 Contents
=====================  ========================================================
West band, 20 µm       Capture registers beside the symbol pins, output
                       registers beside the correction and phase pins
North-west             Window SRAMs in two rows of two facing pairs
North-east             Lanes beside their SRAM rows
Centre, south-centre   Adder tree, Kalman engine, multiplier array,
                       reciprocal unit, CORDIC
South-west             Jones unit and output registers toward the lower
                       west pins
South-east             Log SRAMs flush with the east edge, AHB slave and
                       registers beside them
South edge, centre     TAP, MBIST engine, scan ports, ``clk`` pin
=====================  ========================================================

Macros
------

Each facing pair is an MY macro, a 10 µm pin channel and an R0 macro, so
that both macros' pins face the channel. The two pairs of a row stand back
to back. A row is 2 x (8.36 + 10 + 8.36) = 53.44 µm wide and starts at the
inner edge of the 20 µm west band. The upper row is flush with the north
edge and holds positions 0 to 3, level with their pins. The lower row holds
positions 4 to 7, 14 µm below it.

==========  ===========  ===============  ===============================
Macro       Orientation  Lower left (µm)  Note
==========  ===========  ===============  ===============================
window 0    MY           20.00, 138.00    upper row, flush north
window 1    R0           38.36, 138.00
window 2    MY           46.72, 138.00
window 3    R0           65.08, 138.00
window 4    MY           20.00, 82.00     lower row
window 5    R0           38.36, 82.00
window 6    MY           46.72, 82.00
window 7    R0           65.08, 82.00
log 0       R0           103.28, 0.00     flush east and south
log 1       R0           103.28, 44.16    above log 0, 2.16 µm gap
==========  ===========  ===============  ===============================

The SRAM block then spans x = 20 to 73.44 µm and y = 82 to 180 µm, which
leaves about 46 µm by 96 µm north-east of it for the lanes.

Macros stay in R0 or MY, on the manufacturing grid, and each side is flush
with a core edge, abuts another macro, or has 14 µm or more of rows beside
it. The 14 µm gap between the SRAM rows follows from that rule, and the
20 µm west band leaves room beyond it for the capture registers. The pair
channels and the 2.16 µm gap between the log SRAMs are the exceptions. The
channels' rows get taps from the tap step and carry only the lane input
registers (64 flops per channel at 8 lanes), and they get no soft
blockage. The log SRAMs stand apart because a pin 48 nm from their shared
edge had no legal M4 access when they abutted. Every other gap between macros gets a soft placement blockage.

Each macro has a halo of 1.08 µm (four rows, twenty sites) in which no
standard cell is placed. It keeps the M4 pin access and the end of the
M1 and M2 rails clear, and it leaves 7.84 µm of rows in each pair channel.
The macros block M1 to M4, so routes between the SRAMs and the lanes cross
them on M5 to M7.

Each fakeram input needs about 50 ps of hold at every corner. The SRAM
clock pins are therefore joined to the register tree after the macro tree
is built, which keeps hold buffers under 8% of cell area.

Pins
----

The west edge carries 387 pins: 257 symbol pins, 97 correction pins and 33
phase pins, in the order of the interface document (Mesquite-PPT interface,
section West-edge pin order). Over 180 µm that is one pin every 0.47 µm,
about ten M4 tracks at the 48 nm pitch. Positions 0 to 3 sit level with the
upper SRAM row (128 pins over 42 µm, one every 0.33 µm) and positions 4 to
7 level with the lower row. The correction and phase pins fill the edge
below the lower row. The south edge carries 153 pins (clocks, resets, AHB,
TAP and scan), one every 0.78 µm over 120 µm on M5. Signals use M1 to M7.

Placement-ordered chains must cross the congested west band, so the chain
order is taken after placement and the lockup latches are placed with
their chains.

Power grid
==========

==========  ==========  ==========================================================
Layers      Direction   Use
==========  ==========  ==========================================================
M1, M2      horizontal  rails on every row boundary, following the cells
M5          vertical    mesh, 0.12 µm stripes, one pair every 2.7 µm
M6          horizontal  mesh, 0.288 µm stripes, one pair every 5.4 µm
M7          vertical    risers, 0.544 µm, one pair every 10.8 µm
M8          horizontal  straps, 1.6 µm, one pair every 5.4 µm
M9          vertical    straps, 1.6 µm, one pair every 5.4 µm, under the bumps
==========  ==========  ==========================================================

The M5 stripes are twice as dense as the M6 mesh, because the single-cut
stacks from the M2 rails up to M5 carried most of the drop in the first
grid. The grid climbs from M6 to M8 through the M7 risers. A direct stack
from M5 to M8 is dropped by the grid generator wherever M6 metal lies
under the strap, which left bands of the first grid without any path to
M8. The cuts between M6 and M7 and between M8 and M9 are spaced apart,
because the generator's default arrays break the V6 and V8 spacing rules.

The SRAM grids join their M4 pins from M5. M8 and M9 carry only power.

The bumps sit on one 50 µm grid with VDD and VSS on alternate sites, and
each bump feeds the M9 straps under its footprint. Neighbouring sites along
a row or column belong to the other net, so a point on the grid can be
50 µm from the nearest bump of its own net. Over a 120 x 180 µm core that
is about 12 sites, 6 of each net.

The static drop is held within 3% per rail at 1.25 times the higher of two
cases, full-rate tracking (from the sustained workload's activity) and
at-speed scan capture. Each active SRAM is taken at 1.5 mW. All ten SRAMs
count as active in both cases, which alone gives 1.25 x 15 mW = 18.75 mW of
the design case before the logic is added. The project's own IR script
computes that case, and sign-off judges the drop at the workload's power.

Neither case takes credit for clock gating. The script annotates the
activity of flops, ports and nets only, and OpenSTA gives every pin of a
clock network its clock's full rate, gated branches and macro clock pins
included, so every gate counts as open in both cases. On the placed
trial of revision 3.0, a window SRAM priced at 2.16 mW of internal power
in the capture case, its full clock energy.

Vt and timing plan
==================

Synthesis maps for delay with RVT and LVT cells. Repair may use SLVT where
a path needs it, while SLVT stays at or under 28% of cells for the line
card's leakage budget. The reciprocal unit, the multiplier stages and the
CORDIC stages are the expected users. A stage is planned at about 20 gate
levels of ASAP7 logic at most (1,250 ps less 30 ps of uncertainty and 5%
OCV), and one 16-bit carry chain takes about 280 ps.

Every mode is timed at SS (0.63 V, 100 C) with maximum RC and at FF with
minimum RC, with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Port
budgets are taken from the mean clock arrival at the port registers.

After the detailed route, the timing ECO stage times every mode at SS and
FF on extracted wires. It swaps the RVT cells on the data path of each
endpoint under 10 ps of setup at SS for their LVT twins, which share the
layout, so no wire moves. It then adds delay cells at the endpoints under
5 ps of hold. On revision 2.0 it swapped 55 cells, which took the Kalman
gain update from -4.6 ps to a positive slack, and added 4 delay cells.
After the decap goes in, the stage routes every net again, which can move
a hold slack by several ps, so it times every mode once more. Where hold
at FF is under 5 ps or a pin is over its slew limit, the repair stage, a
second pass on the routed database, adds delay cells at those endpoints
and at endpoints under 6 ps within 10 µm of them, whose wires it may
disturb, and a buffer halfway along each net over the limit, in sites
cleared of decap and fill, and routes only the nets that it touched. It
places an endpoint's delay cells at the input of its buffer chain whose
net is shortest, so that no long net over the SRAMs is routed again alone.
Where the router finds no access point on a pin or leaves violations, the
nets of that pin, or those at each violation, are taken up and routed
again, up to five attempts. The repair stage fails if a miss remains.

====================  ============================================================
Boundary              Constraint
====================  ============================================================
Symbol input          500 ps input delay against ``clk``
Correction output     560 ps output delay against ``clk``
Phase output          620 ps output delay, since carrier recovery is farther away
AHB-Lite              2.0 ns input and output delay against ``hclk``
``hresetn``           2.0 ns input delay against ``hclk``, timed at both corners
TAP                   40% of the ``tck`` period, ``tap_tdo`` from the falling edge
Scan ports            40% of the shift period against ``clk`` and ``hclk``
====================  ============================================================

``hresetn`` drives fabric flops directly, so it is timed like any AHB input
and never set false. Paths between asynchronous clocks end only at the
first flop of a synchronizer or at a crossing register that the handshake
holds stable. They get a maximum delay of one period of the destination
clock instead of a false path, so every path has a bounded delay, and each
such exception carries its reason in the constraints. ``rst_n`` and
``trst_n`` are asynchronous inputs with a bounded delay to their first
flops. In shift, ``clk`` and ``hclk`` are related with 500 ps of skew, and
in the other modes they are asynchronous.

The SDFH scan flop's Liberty times D against its clock whatever SE is, so
holding ``scan_en`` high leaves the D pins timed in shift. Their hold
checks between ``clk`` and ``hclk`` are false there, since every scan
flop then takes SI. The shift constraints set them false for hold only,
from the launching clock to the D pins of the other clock's scan flops. Without them 307 D pins miss hold by up to 611 ps.

The SRAMs' Liberty is typical only, so the macros carry a 10% derate in
every mode, and every figure that rests on them is an estimate. They have
no GDS and stand as black boxes in DRC and LVS.

Long paths are fixed in the RTL until the placed slack at SS, with scan
flops and clock gates in, is within 5% of the period.

Clock gating
============

Revision 3.0 gates the clocks that toggle while nothing they clock is
used. The measurements behind the design are in
``runs/power_baseline.rst``: sign-off's power split of the release 2.1
and part-one layouts, the load, change and use of every register group in
the RTL workload, and the estimate of each gate's saving. The outcome of
the gated layout is in ``runs/revision_3_0_complete.rst``.

Where the power goes
--------------------

Without gating (the part-one layout, 48.2 mW of workload power at TT),
sign-off's power splits by class as follows (``scripts/power_split.py``):

====================================  =======  ====================
Class                                 mW       Of which clock pins
====================================  =======  ====================
SRAM macros, model (estimate)         22.9     21.5
SRAM macros, 1.5 mW each (estimate)   15.0
Clock tree buffers and inverters      3.7
Flops                                 4.1      3.5
Combinational logic and hold buffers  2.4
Spares, clock gates, latches, ties    0.1
====================================  =======  ====================

The SRAM models charge 1.345 pJ on every rising clock edge whatever the
chip enable does. A window SRAM is enabled in 38% of the workload's cycles
and a log SRAM in 2.6%, so most of the largest figure is clock energy spent
on idle macros. Registers on the free clocks take most of the rest of the
clock power. Without gating, nine gates clocked 1,253 of the 5,078 flops,
while most of the others load in under 10% of the cycles (the filter, the
multiplier array, the CORDIC and the reciprocal unit), and the capture
write register and the lanes loaded in every cycle while their values are
used in 32 and 64 of the 160 cycles of a frame. Every SRAM figure here is
an estimate, because the models are abstract and typical only.

Gates
-----

The RTL holds 42 gates, each an ``mq_clock_gate`` (ICGx1): one for each
of the ten SRAM macros and 32 for register groups. The following rules
hold for all of them.

* The enable is the condition under which the next edge loads, taken
  combinationally in the cycle before that edge. The ICG's latch is open
  while the clock is low, so the gate passes exactly the edges that load,
  and the first load of a burst is never lost. A registered copy of the
  condition would be one cycle late, and the capture stage would write
  beat 0 of every window from a stale register.
* Registers that would otherwise load in every cycle (the capture write
  register and the lanes) take an enable from the condition under which
  their value is used, one stage ahead. For the lanes that is the read
  window of ``mq_reader`` delayed to each stage through three flag flops.
* A register with a synchronous reset must see an edge while the reset
  is asserted, so its reset term is part of the enable.
* ``scan_en`` drives the test enable of every register gate, so every
  register gate is open in shift. In capture the gates follow their
  enables from the scanned state.
* A macro's gate takes its wrapper's chip enable, which is the MBIST chip
  enable while MBIST runs, so every MBIST access is clocked. The register
  gates follow their functional enables in MBIST, where the core is idle.
* A macro's test enable is tied low. No macro is on a scan chain, and a
  macro acts only on an edge with its chip enable set, so in shift it
  gets exactly the edges at which it would act, and the ten macro clocks
  stay still in the other shift cycles.
* Each register gate sits at the root of its own branch. Before the tree
  is built, the flow moves every register gate to the middle of the
  registers that it clocks, because the placer pulls a gate toward its
  enable logic. The tree builder then drives the registers behind it from
  the gate's output, and the gate's clock pin takes a leaf of the free
  tree.
* The capture beat register's gate leaves ``sym_valid`` out of its
  enable. Its clock arrives about 200 ps before the registers' clock, and
  the symbol port's budget of 500 ps left the path from the port +10 ps in
  the placed trial. The register therefore also loads the invalid beats
  of an open capture span, which are never written.

Macro gates
-----------

The RTL gate is an ICGx1. Driving a 25 fF macro clock pin it would give
about 290 ps of slew at SS, far over the clock pin limit, and the tree
builder leaves clock gates as they are (ICG cells are kept from the
repair). The flow therefore swaps each macro gate for an LVT ICGx8DC,
places it beside the macro's clock pin and hangs it on the input net of
the nearest leaf buffer of the free tree. With 40 ps of input slew and the
macro pin as load, the Liberty tables give these figures for the gate and
for the leaf buffer copy (BUFx8) that clocked a macro without gating:

======  ==============  ==============  =============  =============
Corner  ICGx8DC delay   BUFx8 delay     ICGx8DC slew   BUFx8 slew
======  ==============  ==============  =============  =============
SS      36 ps           49 ps           41 ps          46 ps
TT      26 ps           37 ps           27 ps          31 ps
FF      19 ps           29 ps           19 ps          24 ps
======  ==============  ==============  =============  =============

The clock at every macro clock pin must arrive within 35 ps of the mean
clock arrival at the free registers of ``clk``, at SS and at FF. A later
macro clock takes hold from the address, data and enable inputs, which
are launched on the free tree, and gives them setup, and the read data
leaves later, which takes setup from the read paths (the lane input
register, the MBIST compare and the core log read). An earlier one does
the reverse. The placed trial and the complete run measure the clock pin
slew, the arrival against the window, hold at every macro input at FF,
the read paths at SS and the hold buffers on the macro inputs, which count
toward the bar of 8% of cell area (``runs/revision_3_0_trial.rst`` and
``runs/revision_3_0_complete.rst``).

Enable timing
-------------

The gate's clock arrives earlier than the clock at its registers, so the
enable has less than a period. The enables come from the sequencer states
that selected the hold multiplexers they replace, a few gate levels from
flops. In the placed trial the worst enable met setup at SS with +115 ps.

Items and savings
-----------------

Each item of the estimate is one gate. The saving of an item is the
clock-pin power of its registers or macro and their share of the leaf
buffers, both measured by sign-off's power run, times the idle fraction,
less the ICG, one delay buffer to balance the gated branch against the
free ones, and the hold buffers that the new skew may need (at the rate
measured on the nine gated groups without gating). A leaf buffer's share
is saved only if the tree places it below the gate. The idle fraction is
1 less the load fraction for registers with a load enable, 1 less the use
fraction for registers that load in every cycle, and 1 less the
chip-enable fraction for a macro.

===================================  ======================================  =======  =======
Item                                 Enable (next state of)                  Idle %   Net mW
===================================  ======================================  =======  =======
Window SRAM 0 to 7, one gate each    the wrapper's chip enable, MBIST's      61.8     1.33
                                     included
Log SRAM low and high, one each      the wrapper's chip enable, MBIST's      97.4     2.09
                                     included
Capture write register               the beat write enable (use)             80.5     0.29
Lane 0 to 3, one gate each           the read window at each stage (use)     62.9     0.11
Statistics accumulators              ``accumulate_valid``                    62.5     0.11
Multiplier operands                  a Kalman or Jones issue                 90.0     0.19
Multiplier partial products          ``stage_valid[0]``                      90.0     0.29
Multiplier products                  ``stage_valid[1]``                      90.0     0.20
CORDIC stages                        a start or any stage valid              91.8     0.82
Reciprocal stages                    a start or any stage valid              92.4     0.32
Kalman engine, nine groups           each group's step of the sequencer      97.1     0.08
                                                                             to 99.4  to 0.31
Jones correction, holds, rotation    their steps of the output sequencer     95.3     0.13
                                                                             to 98.8  to 0.21
Core and AHB log read registers      a log read                              83.6     0.01
                                                                             to 95.9  to 0.06
TAP data register                    Capture-DR or Shift-DR                  100.0    0.002
===================================  ======================================  =======  =======

The 36 items save 19.36 mW by this estimate, 14.82 mW of it at the SRAM
clocks. The total is taken with an allowance: 75% of the register savings,
which rest on where the tree puts its leaf buffers, one balancing buffer
per gate and the hold buffer rate, and 90% of the macro savings, which
rest on the SRAM model's clock energy. That gives 16.74 mW, so the goal
for revision 3.0 is sign-off's power_mw at most 48.20 less 16.74, that is
31.46 mW, an estimate because it rests on the SRAM models. The core and
AHB log read registers and the TAP data register are left ungated, since
they save under 0.06 mW each, so 33 of the 36 items are built. Every
item's registers, enable signal and costs are in
``runs/power/gating_estimate_head.rst``.

Timing
------

Gating puts the launch and capture registers of many paths behind
different gates, and the skew between two branches moves a path's slack
by tens of ps. The worst path of revision 2.0 (``product[17]`` of the
multiplier array to ``gain_phase[10]`` of the Kalman engine) needed LVT
swaps, and so did the Kalman state update on the part-one layout. The
gated design is held to these rules.

* The gated RTL is synthesized, placed and given its clock tree in a
  trial before the complete run, and every mode is timed at SS and FF.
* Slack is compared per mode and corner with the part-one layout between
  registers matched by RTL name and bit, because synthesis adds the
  flop's cell type to its name and that suffix changes when a hold
  multiplexer goes. The worst register-to-register setup at SS and hold
  at FF must each be at least +5 ps.
* Paths that miss are first taken by the ECO stage's LVT swaps, and SLVT
  may be used within the cap of 28% of cells.
* Every change is timed for hold at FF in every mode, and every clock
  buffer counts as the tree.

Die and floorplan
-----------------

Revision 3.0 keeps the released die (124.416 µm by 185.760 µm), the pins
and their order and the bump feed points, which the chip floorplan
relies on. Gating removes the hold multiplexers of about 2,400 bits, so
a core sized from the synthesized area would shrink the die below the
outline's minimum. The floorplan script therefore takes the die from the
released outline (``flow/settings/floorplan.tcl``) and reports the
utilization that it gives. On the released gated netlist the placed
utilization is 51.5%, against 51.8% for part one's netlist on the same
die. The synthesized cell area fell from 6,402 µm² to 6,323 µm². Both read under
the target of 54% at placement, because the outline was sized with an
allowance for the tree, the repairs and the hold buffers that come after
placement. The placement check keeps
its window of 54% ± 4 points, and the final utilization, with the tree,
the repairs and the hold buffers, must stay within 50% to 58%. The
released layout of revision 3.0 has 54.54% with the spares and 54.17%
without (``runs/revision_3_0_complete.rst``).

Spare cells
===========

Spare clusters stand on a regular grid over the standard-cell rows, so that
a later metal-only change finds gates and flops near any logic it touches.
``flow/spares.tcl`` adds them in the place stage, after global placement
and repair and before detailed placement, and the legalizer fits them in
with the rest. The script finds the rows, the macros and their halos by
query. It lays a grid of 6 by 9 points (20.0 by 20.2 µm) over the core,
moves each point that falls in a macro's halo to the nearest rows within
10 µm, and drops the four points over the log SRAMs at the east edge, which
have no rows that close. This gives 50 clusters.

Every cluster holds the cells below, about 1.65 µm² in all. The mix serves
the changes that control logic of this kind usually needs.

=============  =====  ==========================================================
Cell           Count  Use
=============  =====  ==========================================================
NAND2x1        1      general logic, a gated enable
NOR2x1         1      general logic, a combined clear
INVx1          2      a polarity change, or the select inverter of a multiplexer
BUFx2          1      a slow or heavily loaded net, or a hold delay
AOI21x1        1      a qualified enable or set term in one stage
OAI21x1        1      the same in the other polarity
AO22x1         1      a 2:1 multiplexer with a spare inverter, since the kit has none
XOR2x1         1      a counter, compare or parity change
SDFHx1         2      a new state bit or pipeline stage
TIELOx1        1      holds every input of the cluster low
=============  =====  ==========================================================

The cells are LVT, as most of the logic. Their names are
``spare_NN_ROLE``, where NN is the cluster. Gate inputs and the flops' D,
SI and SE pins are tied to the cluster's own tie cell, and every output is
open. The gates, the tie cell and the tie net are dont_touch. The flops are
the design's scan twin, clocked from the tree by the clock of most of the 16
nearest registers (``clk``, or ``hclk`` where the fabric logic sits), so
that no register is left unclocked. They are not dont_touch, because the
tree builder must connect their clock pins, and they are on no scan chain.
The scan swap and stitch, the chain trace and the layout metrics leave
``spare_*`` out by name and count them.

``make checks`` measures the spares on the final database: each cluster's
mix, ties and open outputs, the flops' clocks, the spread of each cluster,
the spare area against the cell area, and the distance from every other
standard cell to the centre of the nearest cluster, which must be at most
20 µm. On the revision 2.0 layout the spares take 82.4 µm² (1.12% of the
cell area), each cluster lies within 1.9 µm of its centre, and the
farthest standard cell is 15.6 µm from the nearest cluster. ``make views``
writes the spare cell view (name, master, place, cluster, clock and use).
Revision 2.1 is the first metal-only change that uses them (section
Metal-only ECO).

Decap and fill
==============

The timing ECO stage (``flow/eco.tcl``) fills the free sites after its hold
repair and before its detailed route. DECAP cells of both flavours go in
first, from the widest, and plain fill takes the gaps narrower than the
smallest decap (four sites). Decap must follow the last placement change,
because the legalizer cannot move cells past spacer cells (DPL-0037), and
must precede the last detailed route, because its M1 shapes can break
spacing to wires laid without it. The stage therefore routes once more even
when it has nothing to repair. Since the router keeps the access points
of a first route and a decap beside a pin can leave it none, the stage
takes up every signal and clock wire first and routes the whole block
again on its guides. The finish stage fills any site still free and keeps
the taps. On the revision 2.0 layout 42,910 decap cells take 7,256.8 µm²,
89.9% of the free sites, and fill takes the other 811.1 µm².

The kit's Liberty has no DECAP cells, so it gives neither their capacitance
nor their leakage, and no estimate is made here. No tool in this flow
analyses dynamic IR drop, so the benefit of the decap is not measured.

Block timing models
===================

Each corner has two Liberty models of the block, written from the final
layout by ``make views``. The late model (``mesquite_CORNER.lib``) holds
every input's setup and hold constraint and every output's late
clock-to-output delay. The early model (``mesquite_CORNER_early.lib``)
differs only in its early clock-to-output delays and is read as the
minimum library. ``write_timing_model`` gives the arcs, and
``flow/views.tcl`` then replaces each figure with one measured on the
final layout under the functional constraints as sign-off reads them. The
pessimism of sign-off enters the models this way: the 5% derates apply
to the block's paths, no common-path credit is taken, the inputs count
from the arrival that the top's driving cell gives the pin, and each
output's clock-to-output delay is divided by the derate that the top
applies to the model, so that it is not counted twice.

A setup check that ends on a lockup latch, as ``scan_in[23]`` does at the
head of chain 23, is measured as the timer checks a latch: without the
library setup at its opening edge and less the time that the late data
borrows. Such a figure is exact only at the arrival that the functional
constraints give the port.

``make readback`` compares every port, each on its own, for setup and
hold at SS, TT and FF against flat timing of the final layout. After the
gap between the budgets' reference pins, no arc may be optimistic by more
than 2 ps or pessimistic by more than 30 ps. Because the models are
measured with the same timer and constraints, the read-back shows that
they carry what was measured and read back as intended. It is not an
independent check of accuracy. The arcs of the paths that the SDC bounds
without clock latency (``rst_n``, ``trst_n``, ``hresetn`` into ``clk`` and
the ``hclk`` scan outputs) suit the functional mode only.

Metal-only ECO
==============

Revision 2.1 changes only wires and vias of the revision 2.0 layout. Its
RTL change was a patch on a copy of the 2.0 ``rtl/``, and ``make eco2``
built it from the 2.0 final database. The patch, its patch table, the make
targets and the sign-off level ``mesquite_eco2`` with its limits are kept
at the release 2.1 commit, from which release 2.1 rebuilds. The method's
scripts stay in ``eco/`` for the next metal-only change, and run in three
stages, each with its own database:

1. ``eco/spare_patch.tcl`` reads a patch table (``eco/eco2/patch.tcl`` in
   revision 2.1).
   The table gives each new gate's spare role, the base layout's nets on its inputs
   and the pins that its output takes over, the pins that move to a
   cluster's tie, and pins that move to another base net. The script puts
   each group of connected gates in the nearest cluster that has the roles
   free, clears dont_touch on the used gates and on the ties and tie nets
   of the clusters it uses, and nothing else, and reconnects them. It then
   takes up the wires of every net whose pins changed and writes the spare
   use table (spare, cluster, function, input nets, output net, pins
   driven) and the list of changed nets.
2. ``eco/metal_route.tcl`` gives each changed net a route guide on M1, M2
   and M3 over the box of its cells and 2 µm around, and runs the detailed
   router on the patched database, where every other net keeps its wires.
   The router lays the changed nets and would move a neighbour only to
   clear a violation, so ``eco/held_wires.py`` then compares every other
   net's DEF entry, pins and wires, before and after, and fails on any
   difference.
3. ``eco/metal_finish.tcl`` traces the chains, checks antennas and writes
   the final database, DEF, netlist and GDS as the flow's finish does. The
   free spares keep their dont_touch from the base database.

The first attempt held the other nets by the DEF special-net method
instead: a scratch session from the DEF in which every other routed net
was made special, its wires turned into special shapes. It routed the
changed nets with no other wire moved, but the router does not check
corner-to-corner spacing against special shapes, and sign-off found six
corner spacing faults on M2 and M3 (two of them also in the deck's
M2.S.6). Small obstructions at the held corners did not converge (166
violations after 20 passes). Routing on the database itself lets the
router see every rule, and the held-wire comparison gives the same
guarantee (``runs/revision_2_1.rst``).

Revision 2.1 mapped its change onto spare gates as follows. Nets are named
as in the 2.0 database, and equivalence with the resynthesized patched RTL
proved each function.

=========================  =============================  ================================================
Change                     Spare cells                    Function
=========================  =============================  ================================================
Clear on a rising LOG_ARM  AOI21, INV (cluster 8)         ``~((config_loaded & log_arm & ~armed) | mbist_running)``
                                                          takes the clear input of ``frozen``, its inverse
                                                          that of ``triggered``
Disarm during MBIST        INV, NOR2 (cluster 8)          ``armed`` takes its 2.0 next state and
                                                          ``~mbist_running``
ID version bits 8 and 9    tie (cluster 4)                the ID word's term of ``ahb_hrdata[8]`` and
                                                          ``[9]`` reads 0
ID version bit 10          AOI21, INV (cluster 4)         ``ahb_hrdata[10]`` takes the ID word's term outside
                                                          the log read state
IDCODE bits 28 and 29      tie, two pin moves             Capture-DR no longer loads 1, and Shift-DR is
                                                          taken only outside Capture-DR, as the RTL's
                                                          priority gives
IDCODE bit 30              AO22 (cluster 4)               Capture-DR under IDCODE loads 1
=========================  =============================  ================================================

The cone comparison (``eco/cone_diff.py``) takes both revisions through
synthesis without mapping and lists the registers and outputs whose next
state differs, for revision 2.1 ``u_log.armed``, ``u_log.triggered``, ``u_log.frozen``,
``u_tap.dr_shift[28]`` to ``[30]`` and ``ahb_hrdata[8]`` to ``[10]``. The
patched copy was synthesized with the released settings only as the
reference of the equivalence check. The spares are LVT, the new paths are
short, and sign-off judged the timing of every mode at SS, TT and FF on
the 2.1 layout.

Old wires of a changed net are removed whole and the net is routed again,
so the changed nets that had M4 segments in 2.0 lose them with their V3
cuts. The guides keep the new wires on M1 to M3, but the router may leave
a guide at a cost, and it laid a few short pieces on M4. The 2.1 GDS
therefore differs from 2.0 on M1 (the pads of new V1 cuts), V1, M2, V2,
M3, V3 and M4, and the sign-off level ``mesquite_eco2`` held V4 and
everything above with [frozen] ``layers``. ``flow/mask_list.py`` writes
the mask list by a flat XOR of every drawing layer of two GDS files.

Verification
============

Reference model
---------------

The reference model (``model/mesquite_model.py``) reproduces the block at
its ports cycle for cycle. It takes the statistics from the front-end model
(``model/frontend.py``) and the filter from the back-end model
(``model/backend.py``), and adds the capture and frame schedule, the
configuration loads and the posterior log. The test environment
(``model/environment.py``) supplies the transmitted symbols, the true
channel, the raw stream and the equalizer emulation. ``model/gen_cases.py``
closes the loop between the two and writes the testbench cases into
``tests/cases/``.

The testbench emulates the equalizer. It holds W, which is the identity
after reset, and on each ``cor_valid`` it applies the new W to the beats
that it drives in cycles t + D and later. For each position it drives
y = W·z from the raw symbols z, with each real and imaginary part rounded
as (acc + 512) >>> 10 and saturated to −128 to 127.

Case files
----------

Each case has a folder ``tests/cases/CASE/l8`` and ``l4`` with hex text
files, one item per line.

===============  ==============================================================
File             Lines
===============  ==============================================================
params.hex       16 words: LANES, APPLY_DELAY, CONTROL, NOISE_Q, NOISE_R,
                 TRIGGER, stream lines, updates to check, tracking tolerance
                 (1/1024 units), first checked update, and six spare words
stream.hex       one per cycle, 65 hex digits: ``sym_valid``, then the 256
                 raw bits z with bit 255 first
expect.hex       one per update, 32 hex digits: {``ph_data``, ``cor_data``}
truth.hex        one per update, 24 hex digits: the true channel M packed as
                 ``cor_data``
log.hex          one per update, 32 hex digits: the expected log entry
===============  ==============================================================

Stream cycles
-------------

Cycles are counted from t0, the cycle in which the testbench drives line 0
of ``stream.hex``. t0 is the first cycle after the testbench has seen
STATUS.TRACKING = 1, and ``sym_valid`` is low until then, so window 0 is
the first 32 valid lines. Line i is driven in cycle i and has write cycle
i + 1.

=============================  ================================================
Event                          Cycle
=============================  ================================================
Frame 0 starts (F0)            last line of window 0, plus 2
``cor_valid`` of update n      Fn + T − 1
Lines that carry correction n  from line Fn + T − 1 + D on
Frame n + 1 starts             Fn + T, or the cycle after the last write of
                               window n + 1 if that is later
=============================  ================================================

With a continuous stream the schedule is fixed.

=====================  ====================  ===========================  =================
Update n               D ≤ T − 32            D ≥ T − 31, n ≥ 2            8 lanes, D = 16
=====================  ====================  ===========================  =================
Window lines           nT to nT + 31         (n−1)T + D to (n−1)T + D     128n to 128n + 31
                                             + 31
Fn                     nT + 33               nT + 33                      128n + 33
``cor_valid``          (n+1)T + 32           (n+1)T + 32                  128n + 160
Lag                    1                     2                            1
=====================  ====================  ===========================  =================

Window 0 has lag 0 and window 1 lag 1 for every D. In the ``gaps`` case at
8 lanes, frame 4 waits 10 cycles for window 5, and frame 9 waits 58 cycles
for window 10, which is captured again under the newest correction with
lag 0.

Tracking error
--------------

The true channel of an update is
M = exp(iθ)·exp(i a1 σ1)·exp(i a2 σ2)·exp(i a3 σ3), taken at the middle
line of the update's window and rounded to 12 bits per part. The tracking
error is the largest modulus of an entry of W·M − I in 1/1024 units, with
W from ``expect.hex``. It is checked from update 3 on, against a tolerance
that each case fixes with some margin over the model's own result.

Every stream has 3,392 lines. The large_rotation and transient cases raise
NOISE_Q to 0x4000FFFF so that the filter follows a fast channel, and the
other cases use the reset values. Every case writes its own APPLY_DELAY
before tracking starts, so the D of a case is the same in both revisions.
The table gives the model's own worst error.

===============  ======  ============  =========  ==========  ==========
Case             D       Updates       Tolerance  Model, l8   Model, l4
                         (l8, l4)
===============  ======  ============  =========  ==========  ==========
workload         16      27, 22        24         12.9        11.4
qam16            16      27, 22        16         8.0         9.2
large_rotation   16      27, 22        40         17.5        25.3
delay_lag1       T − 32  27, 22        24         12.5        12.6
delay_lag2       T − 31  27, 22        24         11.6        13.0
gaps             16      26, 21        24         9.5         13.4
transient        16      27, 22        80         53.2        54.9
===============  ======  ============  =========  ==========  ==========

In the transient case the log trigger fires at update 13 at both lane
counts (M of 3,610 and 3,851 against a THRESHOLD of 1,500, with no earlier
update above 264), and the log freezes after update 17.

Unit testbenches
----------------

You run the testbench of each unit group with its own script.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Group
     - Script
     - Runs
   * - ``mq_front``
     - ``tests/unit/front/run.sh``
     - 23 streams at 8 and at 4 lanes: continuous streams at nine values of
       APPLY_DELAY around the span boundaries, random and long gaps,
       configuration loads and MBIST runs at random points, and a core
       reset in mid-stream. Frame events, SRAM addresses, statistics and
       lag are compared in every cycle with a schedule reference built on
       the front-end model. Before the streams, the script corrupts one
       beat seen by the reference and requires that run to fail.
   * - ``mq_track``
     - ``tests/unit/track/run.sh``
     - The model's self-test (reciprocal and CORDIC accuracy, reset state,
       six closed-loop runs against the float reference), then
       ``mq_track`` under Verilator, bit for bit against the model: 120
       QPSK updates at T = 128 and 80 16-QAM updates at T = 160 with lags
       0 to 2, 300 updates of random and extreme statistics with gaps and
       a reset, 200 updates at 0.02 rad per update on each axis, and the
       output timing. With ``--inject`` the script corrupts one expected
       word, and the run must then fail.

Top-level defect tests
----------------------

``tests/unit/top/run.sh`` (in ``make ci``) drives the block at its ports at
8 and at 4 lanes with four tests beside the locked testbench. The first
holds the MBIST start request high across core resets, starts a second run
during a run, and loads MBIST during a core reset with ``tck`` running and
stopped. No run may follow, and the log must keep its entries. The second
runs two copies of the block on one constant stream and starts MBIST in
copy A after the filter has begun an update (four start cycles from
R + 12 to T − 6) and in copy B before it (cycles 6 to R), and the first
four updates after the runs must be equal. The third resets the core 28
times at varied phases while one copy reads STATUS and a second copy reads
a snapshot register in every ``hclk`` cycle, and every read with
CORE_RESET = 1 must show the reset values. The fourth resets the core 10 to
40 ``clk`` cycles after a configuration write in 16 trials of both toggle
parities, and PENDING must fall only once, after the reset.

Log count proof
---------------

ENTRIES saturates only after 65,536 log writes, about 13 ms at 4 lanes and
800 MHz, which is far beyond the time and run limits of the top testbench,
and the testbench must not reach inside the design. The saturation is
therefore proven on ``mq_log`` alone by a SymbiYosys proof
(``tests/formal/run.sh``), which runs in CI and in ``make checks``. Its
assertions state that a reset clears the count, that an accepted write
below 65535 adds one, that the count holds at 65535 and between writes,
and that it never wraps to 0. A cover shows an accepted write at 65535.
The proof runs by k-induction (yices) and by PDR (ABC) from any state, with
the RAM wrappers and the clock gate as black boxes and the module's own
assertion removed, since it is not inductive alone. It reads
``rtl/mq_log.sv``, passes on revision 1.1 and later and fails on the release 1.0
``mq_log``, which wraps.
The ``mq_log`` unit bench (``tests/unit/infra``) also counts ENTRIES to
65535 and checks that it holds there.

A mutant that removes the saturation changes nothing that the top
testbench can see. The sign-off draws of revisions 1.1 and 2.0 put no
mutant on that line, so two were simulated by hand: with the limit test stuck true (the
1.0 wrap) or the limit at 0x7FFF, all twelve runs of the top testbench
pass, because no run comes near 32,767 log writes. The proof and the
``mq_log`` unit bench catch both, and they are the tests that cover such a
mutant, though neither counts in sign-off.

Log re-arm proof
----------------

``tests/formal/run.sh --proof log_rearm`` proves the trigger rules of
section Log trigger on ``rtl/mq_log.sv`` (``make check-rearm-proof``, in CI
and ``make checks``), with the same solvers, black boxes and cover as the
count proof. Its assertions compare every step with the next state that
the rules give: a rising load clears TRIGGERED and FROZEN and arms, a load
with LOG_ARM = 1 over 1 keeps them with TRIGGER_ENTRY and the remaining
count, a load with 0 disarms and keeps them, a load in the cycle an entry
triggers keeps the trigger, and ``bist_mode`` clears and disarms. It
prints the source it reads, passes on revision 2.1 and later and fails on
the 2.0 ``mq_log`` (keep and MBIST assertions).

The sign-off draw on the revision 2.1 sources puts one mutant in
``mq_log`` and none on the new conditions, so ten were made by hand
(``tests/mutants/log_hand/``, run by ``make check-log-mutants`` against
the top testbench, the ``mq_log`` unit bench and the re-arm proof): the
2.0 condition back, ``armed`` in place of ``!armed``, LOG_ARM dropped,
``log_arm != armed``, the MBIST block removed or keeping each of the three
flops, the MBIST block ahead of the load, and the three flops without
reset. The top testbench kills nine of them. The one that puts the MBIST
clear ahead of the load differs only when a load falls in the last cycle
of an MBIST run, which the testbench cannot time, so only the ``mq_log``
unit bench and the proof catch it. On the revision 3.0 sources the result
is the same (``runs/test_results/log_hand_mutants.rst``). The testbench
is locked for the second part of revision 3.0, so this survivor is to be
answered in a later revision of the testbench.

Mutants left alive
------------------

Sign-off draws 30 mutants over all modules and 20 in control logic. The
bench catches all 30 and 17 of the 20 (commit c26f060). The three that live
change nothing at the ports or registers under legal inputs. The draw on
the revision 1.1 sources has the same three survivors and catches the
rest (30 of 30 and 17 of 20), and so do the draws on the revision 2.0
RTL, on the revision 2.1 sources and on the revision 3.0 sources.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the bench cannot see it
   * - ``history_old`` in ``mq_kalman`` loses its reset
     - During reset it copies ``history_new``, which is cleared in the first
       reset cycle, so it is zero from the second cycle on. The shortest
       legal ``rst_n`` pulse is 16 cycles.
   * - ``history_new`` in ``mq_kalman`` keeps its state through reset
     - The stale value is read only at lag 1 or 2, and the first windows
       after a reset have lag 0 and 1, so a posterior rewrites it before an
       update reads it. The ``mq_track`` unit bench catches it, at the lag-2
       frame after its reset, but unit benches do not count in sign-off.
   * - ``log_address_held`` in ``mq_core_regs`` reloads in every state
     - The log address changes only on an accepted transfer, which needs
       HREADY high, and a pending log read holds HREADYOUT low until the
       core responder is idle again. Only a master that breaks AHB-Lite
       could reach it.
