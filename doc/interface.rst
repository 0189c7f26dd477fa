======================
Mesquite-PPT interface
======================

Mesquite-PPT sits beside the equalizer of one line-side channel. It takes a
window of the equalizer output from the symbol bus, and once per update it
returns a 2x2 complex correction for the equalizer's MIMO taps and a phase
word for carrier recovery. Software reaches the configuration, the status
and the posterior log over AHB-Lite on the fabric clock, and the tester
reaches scan and the memory test through the TAP. The schedule behind the
port timing is in the specification (Mesquite-PPT specification, sections
Update frame and Capture span and lag).

This document describes revision 3.0, a new mask set on all layers. It has
the function of revision 2.1, in which a configuration load re-arms the log
trigger only when LOG_ARM rises and an MBIST run clears and disarms the
trigger. Software tells the revisions apart by the version field of the ID
register, and the tester by the version field of the TAP IDCODE. The values
of each revision and the changes are listed in section Differences between
revisions.

Ports
=====

``LANES`` is the block's only parameter, and its legal values are 8 and 4.
Input budgets are input delays and output budgets are output delays, both
taken from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 10 26 8

   * - Port
     - Dir
     - Bits
     - Clock
     - Budget
     - Edge
   * - ``clk``
     - in
     - 1
     -
     - 800 MHz core clock
     - south
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
     - south
   * - ``hclk``
     - in
     - 1
     -
     - 200 MHz fabric clock
     - south
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 2.0 ns input, active low
     - south
   * - ``tck``
     - in
     - 1
     -
     - 50 MHz TAP clock
     - south
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
     - south
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - 500 ps input
     - west
   * - ``sym_data``
     - in
     - 256
     - ``clk``
     - 500 ps input
     - west
   * - ``cor_valid``
     - out
     - 1
     - ``clk``
     - 560 ps output
     - west
   * - ``cor_data``
     - out
     - 96
     - ``clk``
     - 560 ps output
     - west
   * - ``ph_valid``
     - out
     - 1
     - ``clk``
     - 620 ps output
     - west
   * - ``ph_data``
     - out
     - 32
     - ``clk``
     - 620 ps output
     - west
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hmastlock``, ``ahb_hready``
     - in
     - 1 each
     - ``hclk``
     - 2.0 ns input
     - south
   * - ``ahb_haddr``
     - in
     - 13
     - ``hclk``
     - 2.0 ns input
     - south
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 2.0 ns input
     - south
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
     - ``hclk``
     - 2.0 ns input
     - south
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - 2.0 ns input
     - south
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 2.0 ns input
     - south
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 2.0 ns output
     - south
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``hclk``
     - 2.0 ns output
     - south
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tck``
     - 8.0 ns input (40% of the period)
     - south
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - 8.0 ns output, launched on the falling edge
     - south
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``hclk``
     - 4.0 ns input in shift
     - south
   * - ``scan_in``
     - in
     - 24
     - ``clk``, ``hclk``
     - 4.0 ns input in shift
     - south
   * - ``scan_out``
     - out
     - 24
     - ``clk``, ``hclk``
     - 4.0 ns output in shift
     - south

The three clocks are asynchronous to each other in every mode except scan
shift, where ``clk`` and ``hclk`` come from one tester source (Mesquite-PPT
specification, section Modes and clocks). ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite requires, because the fabric flops
take it directly. ``scan_en`` is held constant in the functional and MBIST
modes and changes between shift and capture only while the clocks are
stopped. In the RTL ``scan_in`` is unused and ``scan_out`` is tied low. Scan
insertion connects both.

West-edge pin order
===================

The west edge follows the abutting equalizer's pin order. The table lists
the pins from the north end to the south end, and inside each row the bit
index rises toward the south.

==============================================  ==============================
Pins, north to south                            Beside
==============================================  ==============================
``sym_data[0]`` to ``sym_data[127]``            upper SRAM row (positions 0
                                                to 3)
``sym_valid``                                   gap between the SRAM rows
``sym_data[128]`` to ``sym_data[255]``          lower SRAM row (positions 4
                                                to 7)
``cor_valid``, ``cor_data[0]`` to ``[95]``      correction output registers
``ph_valid``, ``ph_data[0]`` to ``[31]``        phase output registers, south
                                                end
==============================================  ==============================

All other pins are on the south edge.

Symbol input
============

A beat is a cycle with ``sym_valid`` = 1. ``sym_data[32p +: 32]`` carries
symbol position p (0 to 7), and each position holds four signed 8-bit
components.

=========  =======================================
Bits       Component
=========  =======================================
[7:0]      XI, real part of the X polarization
[15:8]     XQ, imaginary part of X
[23:16]    YI, real part of the Y polarization
[31:24]    YQ, imaginary part of Y
=========  =======================================

Cycles are numbered as follows. Cycle n is the interval after rising edge n
of ``clk``, and a register loaded at edge n shows its value in cycle n. A
beat driven in cycle m is sampled at edge m+1 and written into the window
SRAMs at edge m+2. Its write cycle is m+1. No beat is stored while the core
is in reset or while MBIST runs, and beats outside a capture span are
dropped. Thirty-two beats form a window.

The core reset follows ``rst_n`` through a two-flop synchronizer. Let edge
c be the first ``clk`` edge that samples a change of ``rst_n``. When
``rst_n`` falls, the core is in reset from cycle c + 1, so a beat with
write cycle c or earlier is written and none with a later write cycle.
When ``rst_n`` rises, the core leaves reset in cycle c + 1, and its
registers take their first values after reset at edge c + 2.

Correction output
=================

``cor_data`` carries the correction W as four complex entries. Each real
and imaginary part is a 12-bit two's complement number with 1.0 = 1024.

=========  ================  =========  ================
Bits       Part              Bits       Part
=========  ================  =========  ================
[11:0]     W11 real          [59:48]    W21 real
[23:12]    W11 imaginary     [71:60]    W21 imaginary
[35:24]    W12 real          [83:72]    W22 real
[47:36]    W12 imaginary     [95:84]    W22 imaginary
=========  ================  =========  ================

The equalizer applies W to its own MIMO output z = [zx; zy]:

.. math::

   y_x = W_{11} z_x + W_{12} z_y, \qquad y_y = W_{21} z_x + W_{22} z_y

``cor_valid`` is high for one cycle per update. ``cor_data`` takes its new
value in that cycle and holds it until the next update, also after tracking
stops. After a core reset it reads the identity (W11 = W22 = 1024 real, all
other parts 0) until the first update.

Phase output
============

``ph_valid`` is high in the same cycle as ``cor_valid``, and ``ph_data``
takes its new value in that cycle. Phase is unsigned with 2π = 65536 and
phase change is signed on the same scale.

=========  ==============================================================
Bits       Field
=========  ==============================================================
[15:0]     phi, the absolute carrier phase estimate
[31:16]    dphi = phi(n) − phi(n−1), wrapped to 16 bits
=========  ==============================================================

W already removes the common phase, because W = exp(−i·phi)·U^H with U the
stored rotation. Carrier recovery must therefore never derotate by
``ph_data[15:0]`` again. It may use ``ph_data[31:16]`` as a frequency
feed-forward, a phase ramp of dphi per update period that restarts at each
applied correction. Use ``ph_data[15:0]`` for monitoring and initialisation
only. After a core reset ``ph_data`` reads 0.

Update timing
=============

A window of 32 beats is read in R = 256/``LANES`` cycles, and a frame
lasts T = R + 96 cycles. With a continuous stream the block issues
one correction every T cycles.

=================================  ==========  ==========
Figure                             8 lanes     4 lanes
=================================  ==========  ==========
Read cycles R                      32          64
Frame and update period T          128         160
Last read to port register         96          96
Largest legal APPLY_DELAY          127         159
=================================  ==========  ==========

``cor_valid`` is high in frame cycle T − 1 of each frame. The frame
starts with the first read, and the correction reaches the port register 96
cycles after the last read.

APPLY_DELAY tells the block when the equalizer's output carries a new
correction. With D = APPLY_DELAY and t the cycle in which ``cor_valid`` = 1,
the equalizer applies the new W to every beat that it drives in cycle
t + D or later. The first such beat has write cycle t + D + 1, the effect
point. The legal range of D is 0 to T − 1, and a larger value in bits
[7:0] of a write is stored as T − 1. A configuration load in the
``cor_valid`` cycle (load point (b)) takes effect from the next cycle, so
the correction of that cycle is placed with the D in force before the
load. The reset value (40) is the delay of the production
equalizer, so with that equalizer the first frames after a fabric reset
are right without a write to APPLY_DELAY. The capture span, the lag of
each window and the restart after a gap are fixed by the effect point
(Mesquite-PPT specification, section Capture span and lag).

Tracking starts when a configuration with ENABLE = 1 loads, with window 0
taken from the first 32 beats after the load, and it stops when one with
ENABLE = 0 loads. The outputs then hold (Mesquite-PPT specification,
section Starting and stopping).

AHB-Lite slave
==============

The slave accepts 32-bit word transfers only. ``ahb_haddr[12]`` = 0 selects
the registers and ``ahb_haddr[12]`` = 1 selects the log window.
``ahb_haddr[1:0]`` are ignored. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored, so a burst is served as a sequence of single
transfers. Only ``ahb_htrans[1]`` is read, because NONSEQ and SEQ transfers
are served alike and IDLE and BUSY both carry no transfer.

==========================================================  ===============
Transfer                                                    Response
==========================================================  ===============
Read or write of a register                                 OKAY, no wait
Write to a read-only register                               OKAY, ignored
Read of the log window, core running                        OKAY, waits
``ahb_hsize`` other than word                               ERROR
Unmapped address (0x01C, 0x038, 0x03C, 0x044 to 0xFFC)      ERROR
Write to the log window                                     ERROR
Log read while the core is in reset or MBIST runs           ERROR
Any transfer while ``hresetn`` is low                       not accepted
==========================================================  ===============

ERROR is the two-cycle AHB-Lite error response. While ``hresetn`` is low,
``ahb_hreadyout`` is 1 with OKAY and nothing is written. A transfer in the
first ``hclk`` cycle after ``hresetn`` rises is served. A register read that
directly follows a write to the same register returns the written value.

A log read holds ``ahb_hreadyout`` low while the word crosses from the core
domain, for the number of wait states given in section Crossing times.

Registers
=========

Offsets are byte addresses with ``ahb_haddr[12]`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 50 20

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:24] 0x4D, [23:16] 0x51, [15:8] version 0x05, [7:0] ``LANES``
     - 0x4D510508 at 8 lanes, 0x4D510504 at 4
   * - 0x004
     - CONTROL
     - RW
     - [0] ENABLE, [1] QAM16, [2] LOG_ARM
     - 0
   * - 0x008
     - APPLY_DELAY
     - RW
     - [7:0] D, stored as the smaller of bits [7:0] of the written value
       and T − 1
     - 40
   * - 0x00C
     - NOISE_Q
     - RW
     - [15:0] Q_ANGLE, [31:16] Q_PHASE
     - 0x10000400
   * - 0x010
     - NOISE_R
     - RW
     - [15:0] R_MEAS
     - 0x00001000
   * - 0x014
     - TRIGGER
     - RW
     - [15:0] THRESHOLD, [23:16] POST_COUNT
     - 0x0010FFFF
   * - 0x018
     - CONFIG_STATUS
     - RO
     - [0] PENDING, [15:8] LOADS
     - 0
   * - 0x020
     - STATUS
     - RO
     - [0] TRACKING, [1] MBIST_ACTIVE, [2] CORE_RESET, [3] WAITING
     - 0
   * - 0x024
     - LATENCY
     - RO
     - [7:0] cycles from the last read to the correction register
     - 0
   * - 0x028
     - UPDATES
     - RO
     - [31:0] corrections issued since the core reset
     - 0
   * - 0x02C
     - PHASE
     - RO
     - [15:0] phi, [31:16] dphi of the latest update
     - 0
   * - 0x030
     - QUAT01
     - RO
     - [15:0] q0, [31:16] q1
     - 0x00004000
   * - 0x034
     - QUAT23
     - RO
     - [15:0] q2, [31:16] q3
     - 0
   * - 0x040
     - LOG_STATUS
     - RO
     - [0] TRIGGERED, [1] FROZEN, [15:8] TRIGGER_ENTRY, [31:16] ENTRIES
     - 0
   * - 0x1000 + 16e + 4w
     - LOG
     - RO
     - bits [32w+31:32w] of log entry e (0 to 255), word w (0 to 3)
     - not cleared

Bits not listed read 0 and ignore writes. Q_ANGLE (1024), Q_PHASE (4096)
and R_MEAS (4096) are unsigned, and their scales are in the specification
(Mesquite-PPT specification, section Fixed-point formats).

The RW fields are as follows.

* ENABLE starts tracking when it loads as 1 and stops it when it loads as 0.
* QAM16 selects 16-QAM decisions (levels ±16 and ±48) instead of QPSK
  (levels ±32).
* LOG_ARM arms and disarms the transient trigger of the log (section Log).
* D is APPLY_DELAY, described in section Update timing.
* THRESHOLD and POST_COUNT set the transient trigger.

The RO fields are as follows.

* PENDING is 1 while a transfer is in flight or the resend flag is set.
* LOADS counts the core's configuration loads, modulo 256.
* TRACKING is 1 while frames or capture run.
* MBIST_ACTIVE is 1 while an MBIST run owns the SRAMs.
* CORE_RESET is 1 while the core is in reset, as seen from the fabric.
* WAITING is 1 while a frame waits for beats.
* LATENCY reads 96 after the first update.
* q0 to q3 are the rotation of the latest update as a unit quaternion, as
  in its log entry, signed with 1.0 = 16384.

Every RO field except ID, PENDING, MBIST_ACTIVE and CORE_RESET comes from
a status snapshot that the core sends to the fabric continuously under a
toggle handshake. A read returns the latest complete snapshot, which the
core took at most 6 ``hclk`` cycles (30 ns) before the end of the read's
data phase. PENDING, MBIST_ACTIVE and CORE_RESET are formed in the fabric
and do not wait for a snapshot.

While the core is in reset CORE_RESET reads 1 and the snapshot fields read
0, from the first read in which CORE_RESET is 1. PENDING reads 1 from that
read, and from the end of either reset, until the automatic transfer after
the reset has loaded. Each snapshot and MBIST_ACTIVE pass two synchronizer
flops that a fabric reset clears, so in the first two ``hclk`` cycles after
``hresetn`` rises the snapshot registers and MBIST_ACTIVE read 0, even
during an MBIST run. The reset values in the register table are those of
the first snapshot after a core reset.

Configuration transfers
=======================

The RW registers live in the fabric. Every write to one of them (0x004 to
0x014) starts a transfer, which copies all five registers into a crossing
register and signals the core. The crossing register holds until the core
acknowledges. A write while a transfer is pending sets a resend flag, and
after the acknowledge a second transfer copies the registers as they are
then, so the last write wins. Values written between two transfers may
never reach the core.

The core loads a pending transfer in the first cycle in which one of these
holds:

a. tracking is stopped,
b. a running frame is in its frame cycle T − 1 (the ``cor_valid`` cycle),
c. the frame is waiting for beats after its frame cycle T − 1,
d. no frame has started yet since tracking started (window 0 is being
   captured).

A load while tracking (b, c or d) discards the partial window and restarts
capture as at a tracking start, with the new configuration. Because of load
point (c), you can stop or reconfigure the tracker while the symbol stream
is absent.

After either reset ends, and once both ends of the handshake are out of
reset, the fabric starts a transfer of its current registers by itself. The
core loads configuration only from transfers, and its own copy resets to
the defaults with ENABLE = 0. A core reset alone therefore keeps the
software configuration, including a written APPLY_DELAY, and a fabric
reset alone brings back the defaults (APPLY_DELAY = 40). A write whose
data phase ends before the automatic transfer starts, which covers every
write while CORE_RESET reads 1, is carried by that transfer, and the core
loads once. A later write sets the resend flag as usual, so the core loads
twice.

Log
===

The log holds the last 256 posteriors. One 128-bit entry is written per
update, at address n mod 256, where n counts updates from 0 after the core
reset. Log SRAM 0 holds bits [63:0] and log SRAM 1 holds bits [127:64].

===========  =============================================================
Bits         Field
===========  =============================================================
[15:0]       phi
[31:16]      dphi
[47:32]      q0
[63:48]      q1
[79:64]      q2
[95:80]      q3
[111:96]     M = \|x1\| + \|x2\| + \|x3\|, the update's angle increments,
             saturated to 16 bits, 2π = 65536
[127:112]    n mod 65536
===========  =============================================================

ENTRIES counts log writes since the core reset and stops at 65535, so a
full log never reads as a part-filled one. The write address comes from
the update count n, not from ENTRIES. The log SRAMs are not cleared by a
reset and their contents are undefined after MBIST. The entry of an update
whose ``cor_valid`` comes in the two ``clk`` cycles before the core enters
reset, or in its first cycle, may not be written.

The transient trigger fires on the first entry with M > THRESHOLD that is
written while it is armed. LOG_STATUS.TRIGGERED is then set and
TRIGGER_ENTRY takes that entry's address. POST_COUNT more entries are
written, then FROZEN is set and no entry is written until FROZEN is
cleared. The trigger fires only once. It stays armed afterwards, but it
does not fire again until it has been re-armed. With the reset THRESHOLD
of 0xFFFF the trigger cannot fire.

Configuration loads act on the trigger through LOG_ARM. A load with
LOG_ARM = 1 while the trigger is disarmed (a rising LOG_ARM) clears
TRIGGERED and FROZEN and arms the trigger. A load with LOG_ARM = 1 while it is armed,
whether it has fired or not, keeps it armed and keeps TRIGGERED, FROZEN,
TRIGGER_ENTRY and the remaining post-trigger count. You can therefore
retune NOISE_Q, NOISE_R or any other RW field with LOG_ARM left at 1 while
a frozen log waits to be read. A load with LOG_ARM = 0 disarms the trigger
and keeps TRIGGERED, FROZEN, TRIGGER_ENTRY and the remaining post-trigger
count, so a log that has fired still freezes after its post-trigger
entries. The trigger is disarmed after a core reset,
and the automatic transfer after the reset arms it if LOG_ARM is 1.

An MBIST run overwrites the log SRAMs, so it clears TRIGGERED and FROZEN
and disarms the trigger. They are held at 0 for the whole run, and a load
during the run leaves the trigger disarmed. After the run the trigger stays
disarmed until a load with LOG_ARM = 1, which then arms it.

A fired trigger is re-armed by a load with LOG_ARM = 0 followed by a load
with LOG_ARM = 1. Do it in this order:

1. Write CONTROL with LOG_ARM = 0 and the other bits unchanged.
2. Read CONFIG_STATUS until PENDING reads 0.
3. Write CONTROL with LOG_ARM = 1.

Step 2 is needed because writes coalesce (section Configuration transfers).
A 0 and a 1 written in quick succession can reach the core as a single load
with LOG_ARM = 1, which keeps the fired trigger as it is. PENDING does not
wait for a snapshot (section Registers), and it falls only after the core
has loaded the transfer that carries your last write. Do not judge the
load by LOADS or LOG_STATUS, because they come from snapshots and lag the
core.

A fabric reset alone resets CONTROL to 0, so the automatic transfer after
it loads LOG_ARM = 0. This disarms the trigger and keeps a frozen log. To
read that log, restore the configuration in this order:

1. Write the RW registers as they were before the reset, with LOG_ARM = 0
   in CONTROL.
2. Read CONFIG_STATUS until PENDING reads 0, then wait 16 ``hclk`` cycles
   for a snapshot, since LOG_STATUS reads 0 until the first snapshot after
   the reset.
3. Read LOG_STATUS and the log.
4. Write CONTROL with LOG_ARM = 1.

If you restore ENABLE and LOG_ARM = 1 in one write, that load raises
LOG_ARM and clears a frozen log before you have read it.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0b0001. ``trst_n`` resets it asynchronously, and ``tap_tdo`` changes on the
falling edge of ``tck``. The block has no pads and no boundary-scan
register.

==========  ===========  ==================================================
IR          Instruction  Data register
==========  ===========  ==================================================
0001        IDCODE       32 bits, 0x54D5101F, selected after a TAP reset
0010        SCAN         BYPASS, and the test mode is raised while current
0011        MBIST        12-bit MBIST status, and a run starts at Update-IR
1111        BYPASS       1 bit, captures 0
other       BYPASS       1 bit, captures 0
==========  ===========  ==================================================

The IDCODE splits into the version [31:28], part 0x4D51 [27:12],
manufacturer 0x00F [11:1] and the fixed 1 in bit 0. The version of each
revision is given in section Differences between revisions.

SCAN raises the test mode while it is the current instruction. The test
mode bypasses the core's reset synchronizer so that the tester controls the
core reset directly. Load SCAN before any scan clock runs.

MBIST results
=============

Each Update-IR that loads MBIST starts a run, unless one is running or the
core is in reset (section Where requests meet). The run tests all ten SRAMs
in parallel in the ``clk`` domain and lasts 2,563 ``clk`` cycles. It starts
at the third ``clk`` edge after the falling ``tck`` edge in Update-IR, so it
ends 2,566 ``clk`` cycles after that edge. The status register is captured
in Capture-DR.

=========  ==========  =====================================================
Bit        Name        Meaning
=========  ==========  =====================================================
11         done        the last run has finished
10         running     a run is in progress
9, 8       fail        log SRAMs 1 and 0 failed
7 to 0     fail        window SRAMs 7 to 0 failed
=========  ==========  =====================================================

Results hold until the next start. Start and status each pass through two
synchronizer flops, so allow four ``tck`` cycles after Update-IR before the
first Capture-DR of a new run. Otherwise you may read the previous run's
results.

Crossing times
==============

Each figure is the worst case at the nominal clocks (``clk`` 800 MHz,
``hclk`` 200 MHz, ``tck`` 50 MHz) when every synchronizer resolves at the
first edge that samples the change. A synchronizer that resolves one edge
late adds one cycle of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - Counted from
     - Worst case
   * - Configuration write to the core's load, no transfer pending and a
       load point open
     - the ``hclk`` edge that ends the write's data phase
     - 1 ``hclk`` + 3 ``clk`` cycles
   * - Load to PENDING reading 0, with no resend flag
     - the ``clk`` edge of the load
     - 2 ``hclk`` cycles
   * - Automatic transfer after ``rst_n`` rises, to the core's load
     - the first ``clk`` edge that samples ``rst_n`` high
     - 3 ``hclk`` + 4 ``clk`` cycles
   * - Automatic transfer after ``hresetn`` rises, to the core's load, a
       load point open
     - the first ``hclk`` edge that samples ``hresetn`` high
     - 3 ``clk`` cycles
   * - CORE_RESET reading 1 after ``rst_n`` falls, and 0 after it rises.
       PENDING reads 1 from the same read after ``rst_n`` falls.
     - the first ``clk`` edge that samples the change of ``rst_n``
     - 1 ``clk`` + 2 ``hclk`` cycles
   * - PENDING reading 0 after ``rst_n`` rises, with no write after the
       reset and a load point open
     - the first ``clk`` edge that samples ``rst_n`` high
     - 5 ``hclk`` + 4 ``clk`` cycles
   * - Start of an MBIST run
     - the falling ``tck`` edge in Update-IR
     - 3 ``clk`` cycles
   * - MBIST_ACTIVE after a run starts or ends
     - the ``clk`` edge at which it starts or ends
     - 2 ``hclk`` cycles
   * - MBIST status (done, running and fail) in Capture-DR
     - the ``clk`` edge at which it changes
     - captured from the third rising ``tck`` edge on
   * - Log read
     - the ``hclk`` edge that ends the address phase
     - 4 wait states

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Configuration write while a transfer is pending
     - The resend flag is set and a second transfer follows the
       acknowledge, so the last write wins.
   * - Configuration load against a frame in progress
     - The load waits for load point (b), (c) or (d). A frame in progress
       completes its correction first.
   * - Log read and log write in the same cycle
     - The read waits one cycle.
   * - Register write during a core reset
     - Accepted into the fabric registers. The automatic transfer after
       the reset carries it to the core.
   * - Register write during an MBIST run
     - Accepted into the fabric registers. The transfer loads at once,
       because tracking is stopped, and tracking restarts with it when the
       run ends if ENABLE is set.
   * - Configuration load during an MBIST run
     - The load takes effect on every field but the trigger, which stays
       disarmed with TRIGGERED and FROZEN at 0. The first load with
       LOG_ARM = 1 after the run arms it.
   * - Configuration load in the cycle in which an entry fires the trigger
       (at the ports, a load in that update's ``cor_valid`` cycle)
     - The entry fires the trigger. A load with LOG_ARM = 1 keeps
       TRIGGERED, because the trigger is armed. A load with LOG_ARM = 0
       keeps TRIGGERED and disarms the trigger. A load that raises LOG_ARM
       cannot meet a firing entry, since only an armed trigger fires.
   * - Configuration load with LOG_ARM = 1 over LOG_ARM = 1 while the log
       is frozen
     - The other fields take effect. TRIGGERED, FROZEN and TRIGGER_ENTRY
       are kept, and no entry is written until FROZEN is cleared.
   * - Register read during a core reset
     - Snapshot registers read 0 and STATUS.CORE_RESET reads 1, from the
       first read in which CORE_RESET is 1.
   * - Log read during a core reset or an MBIST run
     - ERROR.
   * - Log read waiting when the core reset starts
     - Ends with ERROR.
   * - Log read waiting when ``hresetn`` falls
     - Dropped with the rest of the fabric. ``ahb_hreadyout`` = 1 with
       OKAY while ``hresetn`` is low.
   * - Any transfer while ``hresetn`` is low
     - Not accepted. ``ahb_hreadyout`` = 1 with OKAY and nothing is
       written.
   * - Transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - Served.
   * - TAP instruction change or TAP reset during an MBIST run
     - The run goes on.
   * - Update-IR of MBIST while a run is in progress
     - Ignored.
   * - Update-IR of MBIST while the core is in reset, with its falling
       ``tck`` edge before the first ``clk`` edge that samples ``rst_n``
       high
     - Dropped. No run starts, then or when the core leaves reset, also
       while ``tck`` stays stopped. A later Update-IR of MBIST starts a
       run.
   * - Log read waiting when an MBIST run starts
     - ERROR or the entry, either may come.
   * - Update in the cycle in which an MBIST run starts, with the log
       frozen
     - It may or may not be counted in ENTRIES.
   * - Core reset during an MBIST run
     - The run ends, and the status reads 0 (done, running and every fail
       bit).
   * - A gap in ``sym_valid`` pushes a window across an effect point
     - The partial window is discarded and capture restarts at the effect
       point (restart rule).
   * - Beat while ``rst_n`` is low or MBIST runs
     - Not stored, from write cycle c + 1 after ``rst_n`` falls (section
       Symbol input).
   * - MBIST run or core reset while a frame runs
     - The frame ends at once and gives no correction. A frame whose
       ``cor_valid`` cycle is the first or second cycle of an MBIST run,
       or the first cycle of a core reset, still gives its correction,
       and after the run the filter holds that update. The outputs hold,
       or show the reset values after a core reset. After an MBIST run the
       filter holds the state of the last issued update (Mesquite-PPT
       specification, section Starting and stopping).
   * - APPLY_DELAY written with bits [7:0] above T − 1
     - Stored and read back as T − 1.
   * - Effect point in the first write cycle after a configuration load
     - Window 0 starts at the effect point and is tagged with the
       correction that takes effect there (restart rule).

Differences between revisions
=============================

Revision 1.1 changed the values in the first four rows below. Revision 2.0
keeps the function of revision 1.1 and raises both version fields, because
it is a new mask set that the tester and software must tell apart. Revision
2.1 changes the log trigger in the last two rows and raises both version
fields again, as the Revision 2.1 change request asks. It is built as a
metal-only change of the revision 2.0 layout, with the spare cells placed
in that layout. Revision 3.0 is a new mask set with the function of
revision 2.1, its version fields raised, and the four mends in the last
rows. The ports, the register map, the SRAMs and the port budgets are
those of revision 1.0 in every revision.

.. list-table::
   :header-rows: 1
   :widths: 13 13 13 13 16 12 20

   * - Item
     - Revision 1.0
     - Revision 1.1
     - Revision 2.0
     - Revision 2.1
     - Revision 3.0
     - Reason
   * - ID version [15:8]
     - 0x01 (ID 0x4D510108 at 8 lanes, 0x4D510104 at 4)
     - 0x02 (ID 0x4D510208 at 8 lanes, 0x4D510204 at 4)
     - 0x03 (ID 0x4D510308 at 8 lanes, 0x4D510304 at 4)
     - 0x04 (ID 0x4D510408 at 8 lanes, 0x4D510404 at 4)
     - 0x05 (ID 0x4D510508 at 8 lanes, 0x4D510504 at 4)
     - Software must tell each revision from the others.
   * - TAP IDCODE version [31:28]
     - 0x1 (0x14D5101F)
     - 0x2 (0x24D5101F)
     - 0x3 (0x34D5101F)
     - 0x4 (0x44D5101F)
     - 0x5 (0x54D5101F)
     - The tester must tell each mask set from the others.
   * - APPLY_DELAY reset value
     - 16
     - 40, in the fabric register and in the core's own copy
     - 40, as revision 1.1
     - 40, as revision 1.1
     - 40, as revision 1.1
     - The production equalizer applies a new tap set 40 cycles after it
       takes it.
   * - LOG_STATUS.ENTRIES
     - counts modulo 65536
     - stops at 65535
     - stops at 65535, as revision 1.1
     - stops at 65535, as revision 1.1
     - stops at 65535, as revision 1.1
     - The count wrapped after 65,536 updates (about 13 ms at 4 lanes and
       800 MHz), so a full log could read as a part-filled one.
   * - Load with LOG_ARM = 1
     - Every such load clears TRIGGERED and FROZEN and arms the trigger,
       also in the cycle in which an entry fires it.
     - as revision 1.0
     - as revision 1.0
     - Only a rising LOG_ARM clears and arms. A load over LOG_ARM = 1
       keeps TRIGGERED, FROZEN and TRIGGER_ENTRY.
     - as revision 2.1
     - Software could write no RW register (to retune NOISE_Q or NOISE_R,
       say) while a frozen log waited to be read.
   * - Trigger during an MBIST run
     - TRIGGERED, FROZEN and the arming are kept.
     - as revision 1.0
     - as revision 1.0
     - TRIGGERED and FROZEN are cleared, and the trigger stays disarmed
       until a load with LOG_ARM = 1.
     - as revision 2.1
     - The run overwrites the log, so a log frozen before it no longer
       holds the entries that TRIGGER_ENTRY points to.
   * - MBIST start request held high (``tck`` stopped after Update-IR)
       across a core reset
     - Each core reset starts a new run, which overwrites the log.
     - as revision 1.0
     - as revision 1.0
     - as revision 1.0
     - No run. An Update-IR during a core reset is dropped.
     - A core reset must not start a run that nobody asked for.
   * - MBIST run that starts after the filter has begun a frame's update
     - The unissued update stays in the filter, and the first update
       after the run applies it again.
     - as revision 1.0
     - as revision 1.0
     - as revision 1.0
     - The filter returns to the state of the last issued update.
     - The lag term counts issued corrections only.
   * - Reads in the first ``hclk`` cycle of a core reset
     - STATUS may read TRACKING with CORE_RESET, snapshot registers may
       read their last values, and PENDING may read 0 once.
     - as revision 1.0
     - as revision 1.0
     - as revision 1.0
     - Snapshot registers read 0 and PENDING reads 1 from the first read
       with CORE_RESET = 1.
     - Software that polls PENDING could take that read for the load of
       its write.
   * - STATUS in the first ``clk`` cycle of an MBIST run
     - A read may show WAITING = 1 with TRACKING = 0.
     - as revision 1.0
     - as revision 1.0
     - as revision 1.0
     - WAITING falls with TRACKING.
     - A frame can wait for beats only while tracking runs.
