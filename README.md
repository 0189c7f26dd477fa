# Mesquite-PPT

Mesquite-PPT is the polarization and phase tracker of a coherent DSP line card.
It reads a 32-beat window of equalizer output into eight SRAMs, forms
decision-directed statistics in four lanes, runs an error-state extended Kalman
filter over three Jones rotation angles and the carrier phase, and returns a
2x2 complex tap correction and a phase word once every 160 cycles. It is one
flat block in ASAP7 at 800 MHz, with an AHB-Lite register port, a posterior log
in two SRAMs, full scan, an IEEE 1149.1 TAP and memory BIST.

![Routed layout, signal layers M2 to M7](runs/revision_3_0_layout.png)

The picture shows the routed block of release 3.0 (124.4 µm by 185.8 µm
die) from its GDS, drawn by `flow/gds_image.py` with M1 and the M8 and M9
straps hidden: the window SRAMs in two rows of facing pairs at the
north-west, with M6 routes over them, and the two log SRAMs at the
south-east.

## Release 3.0

Revision 3.0 is the current hand-off, and it is signed off. It is a new
mask set on all layers, on the die, pins and bump sites of release 2.1,
with the function of revision 2.1, four mends and a lower workload power
from clock gating (specification, sections Clock gating and Starting and
stopping; interface, section Differences between revisions):

- ID 0x4D510504 at 4 lanes and IDCODE 0x54D5101F.
- Each of the ten SRAMs and 32 register groups are clocked through a
  gate. The flow swaps each SRAM gate for an LVT ICGx8DC beside the
  macro's clock pin, moves each register gate to the middle of its
  registers before the tree is built, and moves any register that the
  tree builder leaves on a branch net to a leaf buffer.
- A held MBIST start request no longer starts a run at each core reset,
  and an Update-IR of MBIST during a core reset is dropped.
- An MBIST run leaves the filter in the state of the last issued update.
- The fabric reads the reset values of the crossings from the first cycle
  of a core reset (snapshot registers 0, PENDING 1). The mask is the
  registered core reset, so no input reaches `ahb_hrdata` through logic.
- STATUS.WAITING falls with TRACKING as an MBIST run starts.

The layout is that of commit b31a423, and later commits change no input
of it. `make finish` built it in the working build and in a fresh clone
whose build folder started empty, and the two final databases are equal
byte for byte (MD5 fe01895b). `make signoff SIGNOFF_ARGS=--record` ran in
the working checkout, where the locked limits are found. In the clone
`make checks` ran again at 4a3e0d3 and `make release` at afc6639
(`runs/revision_3_0_complete.rst`, eighth attempt).

| Run | Verdict |
|---|---|
| `make signoff SIGNOFF_ARGS=--record`: sign-off | `SIGNOFF PASS mesquite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`; slack 84 of 84, clocks 44 of 44, electrical 25 of 25, faults 14 of 14; `runs/signoff.csv` renewed |
| `make signoff`: own checks | all pass: both log proofs, lockstep and its fault, gate enable and front-end unit benches, four-state reset (3 of 3, 0 unknown of 7,576 samples), MBIST and TAP (11 of 11, IDCODE 0x54D5101F), scan shift (24 chains, 5,176 flops, 3 skews), random starts (36 of 36), layout metrics, IR drop |
| `make signoff`: read-back | `readback: PASS`; 525 ports, every setup and hold within 0.01 ps at SS, TT and FF; the models hold no combinational arc |
| `make checks` (fresh clone, 4a3e0d3) | all pass, with the same figures; writes the tables of `runs/test_results/` |
| `signoff run signoff/mesquite.toml --release` (after the record) | `SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels`; record 20 of 20 |
| `make release` (fresh clone, afc6639) | passes: `SIGNOFF PASS mesquite: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels` (the lock check does not apply outside the folder of the locked limits), record 20 of 20; every own check passes; views written; `readback: PASS` |
| `bash .ci/run` (clean clones of 815931a and 0954b7e, empty HOME) | pass in 8 and 9 minutes: bench 17 of 17, coverage 98.2% lines and 95.6% branches, mutants 27 of 30 and 16 of 20, both proofs, lockstep, top-level defect tests, place, `--early`, floorplan with the scan settings |
| `make check-top-defects` | `TOP DEFECTS PASS`, 5 tests at 8 and 4 lanes; each fails on the RTL before its mend (`runs/revision_3_0_defects.rst`) |

Workload power at TT by class, from the recorded sign-off run
(`scripts/power_split.py`, `runs/power/split_rev3_0.rst`; SRAM figures
are estimates from an abstract, typical-only model):

| Class | Part one (mW) | Release 3.0 (mW) |
|---|---|---|
| SRAM models (10), of which clock-pin energy | 22.9 (21.5) | 7.97 (6.61) |
| SRAM, the specification's 1.5 mW each, added by sign-off | 15.0 | 15.0 |
| Clock tree buffers and inverters, clock gates | 3.69 | 1.37 |
| Flops and latches | 4.09 | 1.12 |
| Combinational logic and hold buffers | 2.41 | 2.03 |
| Spares and ties | 0.10 | 0.10 |
| Sign-off power_mw | 48.20 | 27.58 |

The saving of 20.62 mW compares with the estimate's 19.36 mW (16.74 mW
after its allowance, which set the goal of 31.46 mW). Gates clock 4,871
of the 5,365 registers and latches, against 1,253 flops before gating.
The SRAM clock energy fell most, as the estimate said, because a window
SRAM is enabled in 38% of the cycles and a log SRAM in 2.6%. Each gate's
measured idle fraction is within 1.2 points of the plan
(`scripts/gate_activity.py`, `runs/power/gate_activity_rev3_0.rst`). The
gates (register gates as squares, SRAM gates as crosses) over a faint
copy of the layout:

![Clock gates of revision 3.0](runs/revision_3_0_gates.png)

### Targets of revision 3.0

Measured on the layout of b31a423.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Update period, latency | 160 cycles at 4 lanes; at most 96 cycles | 160 cycles; 96 cycles | sign-off bench and goals |
| Setup and hold, every mode, SS TT FF | 0 ps or better | met; register to register +22.6 ps setup at SS and +5.1 ps hold at FF (sign-off's setup figure 0 ps is the chain 23 lockup latch, which borrows); SRAM inputs +5.6 ps hold at FF at least | sign-off slack; `scripts/trial_timing.tcl` |
| Gated timing bar | register to register setup at SS and hold at FF at least +5 ps | +22.6 ps and +5.1 ps | `scripts/trial_timing.tcl` on the final database |
| Clock pin slew | at most 60 ps | 39.2 ps at TT | sign-off clocks |
| Slew, capacitance | within the Liberty limits | 25 of 25 | sign-off electrical |
| Die outline | 22,650 to 23,575 µm², aspect 1.48 to 1.52 | 23,112 µm², 1.4931 (the released die) | sign-off goals |
| Utilization, SLVT, hold buffers | 54%; at most 28%; under 8% | 54.54% with spares, 54.17% without; 0%; 5.45% | `make layout-metrics` |
| Scan chains | at most 24, within 2% | 24 of 215 and 216 flops, 0.47% | `make layout-metrics` |
| Static IR drop, 1.25 x higher case | at most 3% per rail | capture 0.91% VDD, 0.79% VSS (65.4 mW); tracking 1.49%, 2.04% (37.8 mW) | `make ir-drop` |
| Static IR drop at the workload | at most 3% per rail | 0.75% VDD, 0.66% VSS | sign-off ir |
| Power at the workload, TT | at most 31.46 mW (the plan's goal, an estimate) | 27.58 mW | sign-off power |
| Equivalence, gate simulation | proven; all runs | 6 of 6; 24 of 24 | sign-off equiv, gatesim |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | 98.2% lines, 95.6% branches; 27 of 30, 16 of 20 | sign-off coverage, mutants |
| Router and deck DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Liberty read-back | every port, setup and hold, SS TT FF: at most 2 ps optimistic, 30 ps pessimistic | 525 ports within 0.01 ps | `make readback` |

Open in revision 3.0:

- The mutant survivors of sign-off's draw (3 of 30 and 4 of 20, within
  its bars: `rtl/mq_reader.sv:106`, `rtl/mq_mul_array.sv:28`,
  `rtl/mq_front.sv:131`, `rtl/mq_kalman.sv:487` and `:488`,
  `rtl/mq_reader.sv:120`, `rtl/mq_core_regs.sv:189`) wait for the next
  revision of the locked bench. The front-end and back-end unit benches
  (in `make checks`) catch three of them (`mq_reader.sv:106` and `:120`,
  `mq_kalman.sv:487`). The other four change no output by a reading of
  the RTL, which no proof backs (`runs/revision_3_0_complete.rst`).
- The capture beat gate also opens for the invalid beats of an open span
  and during MBIST, and the lockstep check holds `scan_en` at 0 and runs
  one random seed.
- The top-level defect tests compare two copies rather than the model
  for the MBIST abort, cover register reads only in the first cycle of a
  core reset, and meet the one failing phase of the WAITING test only
  because the snapshot period divides its grid of starts
  (`runs/revision_3_0_defects.rst`).
- The crossing times in the interface are derived from the RTL's
  synchronizer chains, not measured by a test.
- The IR drop check builds its bench without Verilator's optimizations,
  because Verilator 5.046 stops with an internal error under SAIF
  tracing, and Verilator 5.032 cannot build the RTL.
- The repair stage's router has stopped once on an untouched scan-enable
  pin (DRT-1231) and routed on its second attempt, and routing a long net
  again among held wires has left shorts that only more freedom cleared
  (`runs/revision_3_0_complete.rst`). This layout needed no repair.
- Slack per mode is not compared with part one, whose sign-off report
  was not kept; the register-to-register bar above is the comparison.
- The release bars compare the record with a sign-off of the same
  database (in the working checkout) or of a byte-for-byte equal one (in
  the clone), so they show that the build repeats, not that the figures
  hold across builds that differ.

### Part one: fold and power baseline

The figures below come from the complete run in a fresh clone whose
build folder started empty (`runs/revision_3_0.rst`): `make finish`
with the layout at commit 100ee63, then `make signoff
SIGNOFF_ARGS=--record`, which renewed `runs/signoff.csv`. Later commits
change no input of the layout. Two stages of the flow had to change on the
way, because the released flow did not complete on these sources:

- ABC stopped on an internal assertion in synthesis, so `flow/synth.tcl`
  now balances the network ahead of `dch`.
- The timing ECO stage's full route left one hold slack at +1.9 ps, and
  sign-off found one net over its slew limit, so the stage now repairs
  both on the routed database with every other wire held.

| Run | Verdict |
|---|---|
| `signoff run signoff/mesquite.toml --record` | `SIGNOFF PASS mesquite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record` |
| `make checks` | all pass (second run, after the fix below): both log proofs, four-state reset (3 of 3, 0 unknown of 7,576 samples), MBIST and TAP (11 of 11, IDCODE 0x54D5101F), scan shift (24 chains, 4,993 flops, 3 skews), random starts (36 of 36), layout metrics, IR drop |
| `make check-log-mutants` | the top bench kills 9 of the 10 hand mutants of the log trigger, the log unit bench and the re-arm proof kill all 10 |

Where the workload power goes (`runs/power_baseline.rst`, sign-off's
power run at TT split by `scripts/power_split.py`; SRAM figures are
estimates from an abstract, typical-only model):

| Class | 2.1 (mW) | HEAD (mW) |
|---|---|---|
| SRAM models (10), of which 21.5 mW clock energy | 22.9 | 22.9 |
| SRAM, the specification's 1.5 mW each, added by sign-off | 15.0 | 15.0 |
| Clock tree buffers and inverters | 3.66 | 3.69 |
| Flops, of which 3.54 mW at their clock pins | 4.08 | 4.09 |
| Combinational logic and hold buffers | 2.43 | 2.41 |
| Spares, clock gates, latches | 0.10 | 0.10 |
| Sign-off power_mw | 48.18 | 48.20 |

The clock gating plan's estimate from these measurements
(`scripts/gating_estimate.py`): 36 gates (one per SRAM, 26 on register
groups of the free clocks) save 19.36 mW, 14.82 mW of it at the SRAM clocks, and 16.74 mW after the
allowance, so part two's goal is a sign-off power_mw of at most 31.46 mW
(an estimate, since it rests on the SRAM models).

Open in revision 3.0:

- The flow changes above change the mapping and the last repair of any
  source, so a rebuild of revision 2.0 or 2.1 must use its release
  commit. The assertion is an internal consistency check of the
  installed ABC, which is built with assertions on.
- The second ECO pass puts its cells where it clears decap, and the
  finish fills the cleared sites with plain fill, so a little decap is
  lost (50 cells in this run).
- The activity's use rule is structural, so it counts a use where a
  multiplexer deselects a value or an enable term matters only with
  another. Idle fractions from it are conservative.
- The clone built the stages up to the detailed route once, at f0b644d,
  and found them up to date at 100ee63, where no input of theirs had
  changed; only the ECO and finish stages were built at 100ee63.
- The complete run's first `make checks` failed the four-state reset check
  on a race between checks that share a generated model file. The fix
  (af1340f) changes no layout input, and every check passed when `make
  checks` ran again on the same layout.
- The hand mutant that puts the MBIST clear ahead of the load still
  survives the top bench, which is now locked for part two. The ten
  hand-mutant patches are kept beside their script in
  `tests/mutants/log_hand/`, not in `tests/cases/`, which holds the
  bench's locked case data.
- `runs/signoff.csv` holds the rows of `mesquite` only; the rows of the
  2.1 level are kept at 3bc719e.
- The weaknesses of releases 1.0 to 2.1 below stand.

#### Targets of revision 3.0, part one

Measured in the complete run of commit 100ee63 on the HEAD layout.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Update period, latency | 160 cycles at 4 lanes; at most 96 cycles | 160 cycles; 96 cycles | sign-off bench and goals |
| Setup and hold, every mode, SS TT FF | 0 ps or better | met; worst setup between flops +19.4 ps at SS (sign-off's figure 0 ps is the chain 23 lockup latch, which borrows), hold +8.6 ps at FF | sign-off slack |
| Slew, capacitance | within the Liberty limits | 25 of 25 | sign-off electrical |
| Die outline | 22,650 to 23,575 µm², aspect 1.48 to 1.52 | 23,112 µm², 1.4931 (the released die) | sign-off goals |
| Utilization, SLVT, hold buffers | 54%; at most 28%; under 8% | 54.16% with spares, 53.79% without; 0%; 3.82% | `make layout-metrics` |
| Scan chains | at most 24, within 2% | 24 of 208 and 209 flops, 0.48% | `make layout-metrics` |
| Static IR drop, 1.25 x higher case | at most 3% per rail | capture 0.87% VDD, 0.76% VSS (64.9 mW); tracking 1.53%, 1.43% (44.0 mW) | `make ir-drop` |
| Static IR drop at the workload | at most 3% per rail | 1.17% | sign-off ir |
| Power at the workload, TT | none (part two's baseline) | 48.20 mW | sign-off power |
| Equivalence, gate simulation | proven; all runs | 6 of 6; 24 of 24 | sign-off equiv, gatesim |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 | 98.2% lines, 95.7% branches; 30 of 30, 17 of 20 | sign-off coverage, mutants |
| Router and deck DRC, LVS | clean | clean | sign-off routing, drc, lvs |

## Release 2.1

The figures of this section were judged at the release commit 3bc719e,
where the make targets, patches and the sign-off level `mesquite_eco2`
that it names exist.
Revision 2.1 was the hand-off before release 3.0. It is the first metal-only ECO on
the revision 2.0 mask set, as the revision 2.1 change request asks: a load
with LOG_ARM = 1 clears and re-arms the log trigger only when LOG_ARM
rises, so software can retune the filter while a frozen log waits to be
read, an MBIST run clears and disarms the trigger, and the ID version and
the IDCODE go to 0x04 and 0x44D5101F (Mesquite-PPT interface, sections Log
and Differences between revisions). The RTL in `rtl/` stays at 2.0 and
rebuilds the 2.0 layout byte for byte. The change is `eco/eco2/rtl.patch`,
and `make eco2` carries it on seven spare gates and a spare tie of the 2.0
layout, with every cell, fill and decap where it was, and routes only the
24 changed nets (specification, section Metal-only ECO; the runs in
`runs/revision_2_1.rst`).

Release 2.1 is commit 3bc719e, and the figures below come from its
complete run (`runs/release_2_1.rst`): `make release` in a fresh clone of
1cd1b9a with a build folder of its own, which started empty (126
minutes). It built the 2.0 layout from synthesis (final database MD5
854017a1, the release 2.0 database, byte for byte) and the 2.1 ECO (MD5
bbed8a08, equal to the working build's), and judged both levels. The
release bars of `mesquite` failed there on one own-check fault, whose
damaged copy also cleared a tie net's dont_touch that the layout metrics
now check first. Commit 3bc719e fixes that fault script and changes no
input of either layout, and the release bars of `mesquite` ran again in
the same clone at 3bc719e. Later commits hold the records and documents.

| Run | Verdict |
|---|---|
| `signoff run signoff/mesquite_eco2.toml --release` (revision 2.1) | `SIGNOFF PASS mesquite_eco2: 31 passed; not applicable: antenna, rebuilt, levels` |
| `signoff run signoff/mesquite.toml --release` (revision 2.0, at 3bc719e) | `SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels` (at 1cd1b9a: 29 passed, faults 11 of 12) |
| `make checks` (both revisions) | all pass: both log proofs, reset, MBIST and TAP (IDCODE 0x44D5101F on 2.1), scan shift, random starts, layout metrics with the spare use table, IR drop |
| `make readback`, `make readback-eco2` | pass: 525 ports at SS, TT and FF, setup and hold, within 0.01 ps |
| `make views`, `make views-eco2`, `make eco2-masks` | 19 views of each revision, and the mask list |

The ECO's wires (blue) and used spares (red) over a faint copy of the
layout (`make picture-eco2`): cluster 8 beside the log trigger flops and
cluster 4 beside the AHB read mux and the TAP, at the south-east.

![Revision 2.1 ECO wires and spares over the routed layout](runs/revision_2_1_eco.png)

The masks to make again, from a flat XOR of every drawing layer of the
2.0 and 2.1 GDS (`make eco2-masks`); every other layer, base layers and
V4 to M9 included, is the same:

| Layer | GDS | Differing shapes | XOR area (µm²) |
|---|---|---|---|
| M1 | 19/0 | 22 | 0.0041 |
| V1 | 21/0 | 136 | 0.0441 |
| M2 | 20/0 | 1,584 | 2.7079 |
| V2 | 25/0 | 615 | 0.1993 |
| M3 | 30/0 | 974 | 3.5545 |
| V3 | 35/0 | 74 | 0.0320 |
| M4 | 40/0 | 109 | 1.4416 |

Closed in this release:

- The change request and the five findings of its review (G1 to G5 in
  `doc/design_review.rst`), each with its test or run and outcome.
- The function, tested on the patched copy: the top bench (17 of 17, with
  a load over LOG_ARM = 1 while frozen, 0 then 1, a load in the
  `cor_valid` cycle of the triggering entry, a fabric reset alone restored
  in the stated order, and MBIST over a frozen log), the `mq_log` unit
  bench, the reference model, coverage 98.2% lines and 95.7% branches,
  mutants 30 of 30 and 17 of 20, and a SymbiYosys proof of the keep and
  re-arm rules that fails on the 2.0 `mq_log`.
- The cone comparison of the two revisions lists exactly the registers
  and outputs that the change should touch (`u_log.armed`,
  `u_log.triggered`, `u_log.frozen`, `u_tap.dr_shift[28]` to `[30]`,
  `ahb_hrdata[8]` to `[10]`), and no new register.
- The patch table maps them onto an AOI21, two inverters and a NOR2 of
  cluster 8 and an AOI21, an inverter, an AO22 and the tie of cluster 4.
  The script clears dont_touch on those alone, and the spare use table
  that it writes is read by the layout metrics and the spare view.
- The route held every other wire: the router ran on the patched database
  with guides on M1 to M3 for the changed nets, and a comparison of every
  other net's DEF entry found none changed. Sign-off's frozen check holds
  the base layers, ports, pins, pin order, outline, clock tree and V4 to
  M9, and its goals measured no cell added, removed, moved or resized and
  24 nets rerouted, as planned.
- The 2.0 read-back miss: the model writer now measures a setup check
  that ends on a lockup latch as flat timing does, so `scan_in[23]` at SS
  agrees within 0.01 ps (`runs/liberty_readback.rst`), and the pending
  list is empty.
- The tracking IR drop of 2.27% (1.0) against 1.65% (2.0) at equal power
  is traced to a placement change that spread a group of busy XOR cells at
  the north edge; the grid, the bumps and each unit's power are unchanged,
  and the script was right (`runs/ir_trace.rst`).

Open or weak in revision 2.1:

- No ECO has used a spare flop yet, since this change needs no new
  register, so nothing shows that their clocks and places serve one.
- The all-layer ECO scripts have still not run on a revision 2.0
  database.
- The DEF special-net method, which holds other wires by construction,
  was tried first and left six corner-spacing faults that its router
  cannot see against special shapes. The route that stands relies on the
  router leaving other nets alone and on the DEF comparison that proves it
  did (`runs/revision_2_1.rst`).
- Each changed net is routed again whole, so the nets that had M4
  segments in 2.0 lose them, and the router left its M1 to M3 guides for
  17 short M4 segments. M4 and V3 are therefore among the masks to make
  again. Keeping the unchanged part of each net's wire would hold them.
- A hand mutant that puts the MBIST clear ahead of the load survives the
  top bench, because only a load in the last cycle of an MBIST run shows
  it. The `mq_log` unit bench and the re-arm proof catch it, and neither
  counts in sign-off (specification, section Log re-arm proof).
- `make release` runs the release bars of both levels in place of the
  plain sign-off runs of `make signoff`, since they judge every check and
  the bars as well.
- The weaknesses of releases 1.0 and 2.0 below stand, except the two
  closed above.

### Targets of revision 2.1

Measured in the complete run of release 2.1, on the revision 2.1 layout.
The slack of every check in every mode and corner, against revision 2.0,
is in `runs/revision_2_1_slack.rst`.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Update period | 160 cycles at 4 lanes (goal: period + 8 x lanes at most 192) | 160 cycles (192) | sign-off bench and goals |
| Latency, last read to correction | at most 96 cycles | 96 cycles | sign-off bench and goals |
| Metal-only patch | no cell added, removed, moved or resized; at most the 24 planned nets rerouted | 0, 0, 0, 0; 24 nets | sign-off frozen and goals |
| Frozen layout | base layers, ports, pins, pin order, outline, clock tree and V4 to M9 of revision 2.0 | unchanged (16 of 16) | sign-off frozen |
| Masks to make again | metal and via layers only | M1 to M4 and V1 to V3 | `make eco2-masks` |
| Equivalence | final netlist against the patched synthesis (53,083 cells), and against the patched RTL | 5,078 of 5,078 registers and 165 of 165 outputs; RTL 5,038 of 5,219 proved, the rest on 64 random runs with no difference | sign-off equiv and rtl |
| Setup and hold, every mode, SS TT FF | 0 ps or better | met in every mode; the worst slack of each check moved by at most 2.2 ps from 2.0 (hold +5.2 ps at FF, unchanged; setup at SS ends on the chain 23 lockup latch, which borrows, as in 2.0) | sign-off slack |
| Die outline | 22,650 to 23,575 µm², aspect 1.48 to 1.52 | 23,112 µm², aspect 1.4931 (unchanged) | sign-off goals |
| Utilization, SLVT, hold buffers | 54%; at most 28%; under 8% | 54.16% with spares, 53.78% without; 0%; 3.73% (unchanged) | `make layout-metrics-2.1` |
| Spare cells | used ones as the spare use table says, the rest tied, open and dont_touch | 7 gates of clusters 4 and 8 and the tie of cluster 4 used; every other spare gate tied, open and dont_touch | `make layout-metrics-2.1` |
| Scan chains | at most 24, within 2% | 24 of 208 and 209 flops, 0.48% (the 2.0 chains) | `make layout-metrics-2.1` |
| Scan shift, final netlist | every chain | 24 chains, 4,993 flops, at three skews | `make check-scan-2.1` |
| MBIST and TAP, final netlist | all pass, IDCODE 0x44D5101F | 11 of 11 runs | `make check-mbist-2.1` |
| Four-state reset | no unknown control output | 0 unknown of 7,576 samples on the RTL and both netlists | `make check-resets-2.1` |
| RTL bench from random starts | every run passes | 36 of 36 | `make check-random-start-2.1` |
| Trigger keep and re-arm rules | as the interface states | proven (k-induction and PDR), cover reached; fails on 2.0 | `make check-rearm-proof` |
| ENTRIES saturation | never wraps | proven on `rtl/mq_log.sv` | `make check-log-proof` |
| Static IR drop, 1.25 x higher case | at most 3% per rail | capture 0.87% VDD, 0.75% VSS (64.8 mW); tracking 1.65%, 1.52% (44.4 mW) | `make ir-drop-2.1` |
| Static IR drop at the workload | at most 3% per rail | VDD 1.17%, VSS 1.03% | sign-off ir |
| Power at the workload, TT | none | 48.2 mW | sign-off power |
| Router and deck DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Bench coverage | 90% lines and branches | 98.2% lines, 95.7% branches | sign-off coverage, CI |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | sign-off mutants, CI |
| Gate simulation | pass from random starts and all ones | 24 of 24 | sign-off gatesim |
| Liberty read-back | every port, setup and hold, SS TT FF: at most 2 ps optimistic, 30 ps pessimistic | 525 ports within 0.01 ps | `make readback-eco2` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pins, chains, spares with their use, mask list | all 19 written, and the mask list | `make views-eco2`, `make eco2-masks` |

## Release 2.0

The figures of this section were judged at the release commit 8a09bcc.
Revision 2.0 is the production mask set that revision 2.1 changes. It has
the function of revision 1.1 in the RTL, with the ID version raised to
0x03 and the TAP IDCODE to 0x34D5101F (Mesquite-PPT interface, section
Differences between revisions). It is laid out anew as the base that later
metal-only changes start from, with 50 spare clusters on a 20 µm grid
(specification, section Spare cells), decap in the free sites (section
Decap and fill), and an early and a late Liberty model per corner measured
on the final layout (section Block timing models). The flow runs that
brought the layout there are in `runs/revision_2_0_flow.rst`.

Release 2.0 is commit 8a09bcc, and the figures below come from its
complete run (`runs/release_2_0.rst`), `make release` in a fresh clone
with a build folder of its own, which started empty. `make finish` built
every stage there at commit 794bc23 (64 minutes), and at 8a09bcc, where no
input of the layout had changed, every stage was up to date and
`make release` ran the sign-off command, the project's checks, the views,
the read-back, the pictures and the release bars. The clone's final
database equals the working build's byte for byte.

| Run | Verdict |
|---|---|
| `make signoff` (sign-off command) | `SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels` |
| `make checks` (project's own checks) | all pass: log count proof, reset, MBIST and TAP, scan shift, random starts, layout metrics with spares and decap, IR drop |
| `make readback` | fails on one arc: `scan_in[23]` setup at SS, 64.5 ps pessimistic against 30 ps |
| `signoff run signoff/mesquite.toml --release` | `SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels` |

The spare clusters in red over a faint copy of the layout
(`make picture`):

![Spare cells in red over the routed layout](runs/spare_cells.png)

Closed in this release:

- The change request and the five findings of its review (F1 to F5 in
  `doc/design_review.rst`), with the outcome of each.
- Spares: 50 clusters of NAND2, NOR2, two inverters, a buffer, AOI21,
  OAI21, AO22 (the kit has no multiplexer), XOR2, two scan-twin flops and a
  tie cell, 600 cells and 82.4 µm² (1.12% of the cell area). The gates and
  ties are dont_touch, the 100 flops are clocked from the tree (96 on
  `clk`, 4 on `hclk`) and on no chain. Every standard cell is within
  15.6 µm of a cluster's centre on the final database (limit 20 µm). The
  scan swap and stitch, the chain trace, the layout metrics and the IR
  script leave the spares out by name and count them, and
  `build/flow/views/mesquite_spares.txt` lists them.
- Decap: 42,910 cells and 7,256.8 µm², 89.9% of the free sites, with fill
  in the rest. It goes in after the timing ECO's last placement change and
  before a full detailed route of the block. The kit gives no capacitance
  for these cells and none is estimated, and no tool here analyses dynamic
  IR drop.
- The timing ECO now also swaps the RVT cells of paths under 10 ps of
  setup at SS for their LVT twins, which needs no new wire (55 cells).
- Each own check that changed was seen to fail on a damaged input: a spare
  on a chain, a spare input off its tie, two rows of clusters removed,
  decap removed, and a functional flop named as a spare in the IR
  annotation (`runs/own_check_faults.rst`).

Open or weak in revision 2.0:

- The Liberty read-back misses one arc: `scan_in[23]` setup at SS is
  64.5 ps pessimistic against the limit of 30 ps, because flat timing lets
  the lockup latch at the head of chain 23 borrow and the model does not.
  Every other arc of the 525 ports is within 0.01 ps at SS, TT and FF. The
  miss stands in `signoff/pending` under the project's own key
  `readback`, `make readback` (and so `make release`) fails on it, and the
  integration notes keep the 30 ps margin request.
- The models are measured with the timer and constraints that the
  read-back uses, so the read-back shows that they carry what was measured
  rather than an independent accuracy. Only the functional mode is read
  back.
- No metal-only ECO has been run on the revision 2.0 database, so nothing
  yet shows that the spare mix, spacing or pin access serve one. The
  all-layer ECO scripts were changed for spares and decap but have not run
  on a revision 2.0 database.
- The kit gives no capacitance for the decap cells, and no tool here
  analyses dynamic IR drop, so the decap's benefit is not measured.
- The complete run built the layout at 794bc23 and found every stage up
  to date at the release commit 8a09bcc, since no input of the layout
  changed in between. It did not rebuild the layout at 8a09bcc itself.
- The weaknesses of release 1.0 below stand: the reset X-check does not
  catch a removed reset on the AHB word select, three control mutants
  live, the IR script's one-hot activity is a bound, and the DRC check ran
  the deck on 50 of the die's 247 windows.

### Targets of revision 2.0

Measured in the complete run of release 2.0 at commit 8a09bcc, on the
revision 2.0 layout. The slack of every check in every mode and corner,
against release 1.0, is in `runs/revision_2_0_slack.rst`.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Update period | 160 cycles at 4 lanes (goal: period + 8 x lanes at most 192) | 160 cycles (192) | sign-off bench and goals |
| Latency, last read to correction | at most 96 cycles | 96 cycles | sign-off bench and goals |
| Cells after synthesis | about 50,000 (bar 150,000) | 52,793 | sign-off size |
| Equivalence | final netlist against synthesis and RTL | 5,078 of 5,078 registers and 165 of 165 outputs; RTL 5,124 of 5,219 proved, the rest on random cycles | sign-off equiv and rtl |
| Setup, every mode, SS TT FF | 0 ps or better | +12.2 ps between flops at SS (release 1.0: +13.6 ps) | sign-off slack |
| Hold, every mode, SS TT FF | 0 ps or better | +5.2 ps at FF (release 1.0: +5.3 ps) | sign-off slack |
| Shift with 500 ps clk to hclk skew | met | met at SS, TT and FF | sign-off slack |
| Die outline | 22,650 to 23,575 µm², aspect 1.48 to 1.52, long edge west | 124.416 x 185.760 µm, 23,112 µm², aspect 1.4931 | sign-off goals |
| Utilization, final placement | 54% | 54.16% with spares, 53.78% without | `make layout-metrics` |
| SLVT share | at most 28% of cells | 0% of 58,458 (spares, fill and decap aside) | `make layout-metrics` |
| Hold-buffer area | under 8% of cell area | 3.73% (spares, fill and decap aside) | `make layout-metrics` |
| Scan chains | at most 24, within 2% | 24 of 208 and 209 flops, 0.48%; 100 spare flops on none | `make layout-metrics` |
| Spare cells | about 1% of cell area, every cell within 20 µm of a cluster | 50 clusters, 600 cells, 1.12%; farthest cell 15.6 µm | `make layout-metrics` |
| Decap | in the free sites, every row filled | 42,910 cells, 7,256.8 µm², 89.9% of the free sites; fill in the rest | `make layout-metrics` |
| Scan shift, final netlist | every chain | 24 chains, 4,993 flops, at three skews | `make check-scan` |
| MBIST and TAP, final netlist | all pass, IDCODE 0x34D5101F | 11 of 11 runs | `make check-mbist` |
| Four-state reset | no unknown control output | 0 unknown of 7,576 samples on the RTL and both netlists | `make check-resets` |
| RTL bench from random starts | every run passes | 36 of 36 | `make check-random-start` |
| ENTRIES saturation | never wraps, counts below 65,535 | proven (k-induction and PDR), cover reached | `make check-log-proof` |
| Static IR drop, 1.25 x higher case | at most 3% per rail | capture 0.87% VDD, 0.75% VSS (64.8 mW); tracking 1.65%, 1.52% (44.4 mW) | `make ir-drop` |
| Static IR drop at the workload | at most 3% per rail | VDD 1.17%, VSS 1.03% | sign-off ir |
| Power at the workload, TT | none | 48.2 mW | sign-off power |
| Router and deck DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Bench coverage | 90% lines and branches | 98.2% lines, 95.7% branches | sign-off coverage, CI |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | sign-off mutants, CI |
| Gate simulation | pass from random starts and all ones | 24 of 24 | sign-off gatesim |
| Liberty read-back | every port, setup and hold, SS TT FF: at most 2 ps optimistic, 30 ps pessimistic | 525 ports within 0.01 ps but `scan_in[23]` setup at SS, 64.5 ps pessimistic: **missed** | `make readback` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pins, chains, spares | all 19 written | `make views` |

`make ci` judges lock, design, bench, coverage and mutants, the log count
proof, the flow through placement (spare clusters included), `signoff
--early` and the floorplan. The goals, and with them the die outline, are
judged only by a complete run, because only its layout checks measure the
die.

The SDC sets no slew limit on clock paths, so the clock-slew measurement
that such a limit would call for does not apply. Sign-off's clocks check
holds clock-pin slew to 60 ps at TT, and it passed (27.1 ps on 5,182
clock pins, spare flops included).

## Release 1.1

The figures of this section were judged at the release commit 1a3c7d8,
and the make targets that it names (`make eco1`, `make checks-1.1` and the
like) exist at that commit. Revision 1.1 changes the ID version to 0x02,
the TAP IDCODE to 0x24D5101F, the reset value of APPLY_DELAY to 40 and
makes LOG_STATUS.ENTRIES saturate at 65,535 (Mesquite-PPT interface,
section Differences between revisions). It is a functional ECO on the
release 1.0 final database: the released RTL, constraints, flow and
settings are unchanged and still rebuild release 1.0 byte for byte, the
change is a patch in `eco/eco1/`, and `make eco1` copies the cones of the
26 changed endpoints into the 1.0 database (242 gates in, 90 out), places
them among locked cells and routes them (`runs/revision_1_1.rst`).
Release 1.1 is commit 1a3c7d8, and the figures below come from its
complete run.

The complete run was `make signoff` in a fresh clone with a build folder
of its own, which started empty (`runs/release_1_1.rst`). Its release 1.0
layout and its ECO were built from the same inputs at earlier commits of
this release, and every stage was up to date at 1a3c7d8: the 1.0 final
database equals release 1.0's byte for byte, and the ECO's final database
equals the one of the record run. The run signed off both configurations
and then ran the project's own checks on both final netlists. The
revision 1.1 views, their read-back, the picture and the release bars
followed in the same clone. The ECO's new cells sit in the south-east,
beside the log SRAMs and the south pins:

![Revision 1.1 ECO cells in red over the routed layout](runs/revision_1_1_cells.png)

| Run | Verdict |
|---|---|
| `make signoff`, release 1.0 | `SIGNOFF PASS mesquite: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels` |
| `make signoff`, revision 1.1 | `SIGNOFF PASS mesquite_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults` |
| `make checks` (both revisions) | all pass on both: reset, MBIST and TAP, scan shift, random starts, layout metrics, IR drop, and the log count proof |
| `signoff run signoff/mesquite_eco1.toml --release` | `SIGNOFF PASS mesquite_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults` |

Lock reads not applicable in the two `make signoff` runs because the
clone did not yet stand beside the locked limits. In the same clone a lock
run of `signoff/mesquite.toml` passed 2 of 2 afterwards, and the release
bars of `mesquite_eco1` passed lock 2 of 2.

Closed in this release:

- The change request and the five findings of its review (E1 to E5 in
  `doc/design_review.rst`) are carried out and covered.
- The ECO's frozen check keeps ports, pins, pin order, outline, clock
  tree and placement of release 1.0, with the 90 swept gates listed as its
  exceptions. Its goals were set from the cone plan before the first ECO
  run: cells added 242 (at most 300), removed 90 (at most 90),
  moved 0, nets rerouted 521 (at most 600).
- ENTRIES saturation is proven on `mq_log` (`make check-log-proof`, in
  CI and `make checks`), because the top bench cannot reach 65,536
  updates.

Open or weak in revision 1.1:

- A mutant that removes the ENTRIES saturation survives the top bench.
  The draw put none on that line; two simulated by hand passed all twelve
  runs, and the proof and the `mq_log` unit bench catch them
  (specification, section Log count proof).
- The core's own APPLY_DELAY default cannot be seen at the ports, since
  the core loads only from the fabric's transfers. Only the unit bench
  `tests/unit/infra/tb_top.sv`, which reads inside the design, checks it.
- The registers that the patch changed keep their release 1.0 instance
  names, which carry the cell type of their 1.0 reset value (for example
  `u_core_regs.apply_delay[3]$_SDFFE_PP0P_` now resets to 1), because the
  frozen placement and the scan chain list keep every released name.
- On revision 1.1 the random-start check's illegal APPLY_DELAY (bit 7
  forced) already fires from the reset value, 40 + 128 = 168 being above
  159, so it no longer exercises the configuration load as it does on
  1.0 (`runs/release_1_1.rst`).
- The `[[fault]]` entries that plant damaged inputs into the own checks
  belong to the release 1.0 configuration. The revision 1.1 runs of the
  same scripts were seen to fail by hand when given the other revision's
  IDCODE or ID, and when a value was missing.
- The complete run found both layouts up to date in its clone, since they
  were built there at earlier commits of this release from the same
  inputs. It did not rebuild them at 1a3c7d8 itself.
- The weaknesses of release 1.0 below stand for revision 1.1.

### Targets of revision 1.1

Measured in the complete run of release 1.1 at commit 1a3c7d8, on the
revision 1.1 layout. The changed figures are against release 1.0.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Update period | 160 cycles at 4 lanes (goal: period + 8 x lanes at most 192) | 160 cycles (192) | sign-off bench and goals |
| Latency, last read to correction | at most 96 cycles | 96 cycles | sign-off bench and goals |
| Cells after synthesis | about 50,000 (bar 150,000) | 52,860 (1.0: 52,400) | sign-off size |
| ECO size | goals set from the cone plan | 242 cells added, 90 removed, 0 resized, 0 moved, 521 nets rerouted | sign-off frozen and goals |
| Frozen layout | ports, pins, pin order, outline, clock tree, placement of release 1.0 | no change but the 90 listed swept gates | sign-off frozen |
| Equivalence | ECO netlist against the patched synthesis, and against the patched RTL | 5,078 of 5,078 registers and 165 of 165 outputs; RTL 5,121 of 5,219 proved, the rest on random cycles | sign-off equiv and rtl |
| Setup, every mode, SS TT FF | 0 ps or better | +13.6 ps between flops at SS (unchanged) | sign-off slack; `runs/revision_1_1_slack.rst` |
| Hold, every mode, SS TT FF | 0 ps or better | +5.3 ps at FF (unchanged), no delay cell added | sign-off slack |
| Die outline | 22,650 to 23,575 µm², aspect 1.48 to 1.52 | 23,112 µm², aspect 1.4931 (unchanged) | sign-off goals |
| Utilization, final placement | 54% | 53.66% | `make layout-metrics-1.1` |
| SLVT share | at most 28% of cells | 0% of 58,089 | `make layout-metrics-1.1` |
| Hold-buffer area | under 8% of cell area | 3.62% | `make layout-metrics-1.1` |
| Scan chains | at most 24, within 2% | 24 of 208 and 209 flops, 0.48% (the release 1.0 chains) | `make layout-metrics-1.1` |
| Scan shift, final netlist | every chain | 24 chains, 4,993 flops, at three skews | `make check-scan-1.1` |
| MBIST and TAP, final netlist | all pass, IDCODE 0x24D5101F | 11 of 11 runs | `make check-mbist-1.1` |
| Four-state reset | no unknown control output | 0 unknown of 7,576 samples on the RTL and both netlists | `make check-resets-1.1` |
| RTL bench from random starts | every run passes | 36 of 36 | `make check-random-start-1.1` |
| ENTRIES saturation | never wraps, counts below 65,535 | proven (k-induction and PDR), cover reached | `make check-log-proof` |
| Static IR drop, 1.25 x higher case | at most 3% per rail | tracking 2.27% VDD, 2.27% VSS (44.6 mW); capture 0.89%, 0.77% (64.2 mW) | `make ir-drop-1.1` |
| Static IR drop at the workload | at most 3% per rail | VDD 1.16%, VSS 1.02% | sign-off ir |
| Power at the workload, TT | none | 48.0 mW | sign-off power |
| Router and deck DRC, LVS | clean | clean | sign-off routing, drc, lvs |
| Bench coverage | 90% lines and branches | 98.2% lines, 95.7% branches | sign-off coverage, CI |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | sign-off mutants, CI |
| Gate simulation | pass from random starts and all ones | 24 of 24 | sign-off gatesim |
| Hand-off views | as release 1.0 | all 15 written in `build/eco1/views/` | `make views-eco1` |

## Release 1.0

The figures of this section were judged at the release commit 539098b.
The block was signed off. Release 1.0 is commit 539098b, and every figure
below comes from its run. `make release` ran once in a fresh clone
of that commit with an empty build folder (`runs/release_1_0.rst`): it
built every stage from synthesis to GDS, ran the sign-off command and the
project's own checks, wrote the hand-off views, read the Liberty models
back against flat timing, drew the picture, and ran the release bars.

| Run | Verdict |
|---|---|
| `make signoff` (sign-off command) | `SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels` |
| `make checks` (project's own checks) | all pass: reset, MBIST and TAP, scan shift, random starts, layout metrics, IR drop |
| `signoff run signoff/mesquite.toml --release` | `SIGNOFF PASS mesquite: 30 passed; not applicable: frozen, antenna, rebuilt, levels` |

Closed in this release:

- The shift mode's two hold exceptions are written to the D pins of the
  capturing clock's scan flops, and sign-off's exceptions check matches
  them (211 and 97 pins) and passes. The pending list is empty. The
  record of what the check saw before, and of sign-off's timing without
  the exceptions (307 D pins miss hold by up to 611 ps), is in
  `runs/shift_exceptions.rst`.
- The die outline is a locked goal (22,650 to 23,575 µm², aspect 1.48 to
  1.52) and the complete run measures it: 23,112 µm², aspect 1.4931.
- The IR script annotates all 5,078 flops with the workload's activity and
  fails when any is left out (`runs/ir_annotation.rst`).
- The bench judges the design's assertions only after the power-on reset
  has reached every register, and `make check-random-start` runs the RTL
  bench from random starts and shows the core's APPLY_DELAY assertion
  failing on an illegal setting.
- Each of the project's own checks was seen to fail on a damaged input.
  Eight of them are `[[fault]]` entries that every complete run plants
  again, and the MBIST and netlist scan cases were run by hand
  (`runs/own_check_faults.rst`).
- The scan, MBIST, TAP and reset results on the final netlist are tables
  in `runs/test_results/`, written by `make checks`.

**RTL freeze.** The RTL was frozen at commit 4c548fc and changed once
after it, for a reason from a report (commit f728e6e,
`runs/rtl_constants.rst`). Release 1.0 has the RTL of f728e6e. The worst
setup path between flops (+13.6 ps at SS, the Kalman step counter
selecting the reciprocal's operand) could be shortened by decoding that
select a cycle early. No change of this release altered the layout (its
databases are byte for byte those of the third complete run), and the
path meets timing with the uncertainty and OCV in, so that RTL change was
not made.

Known weaknesses, listed and not fixed:

- The three control mutants that live are listed with their reasons in
  the specification (section Mutants left alive).
- The four-state reset check did not catch a removed reset on the AHB
  word select, because Icarus takes a `case` statement's default branch
  for an unknown select, so the read data stays known
  (`runs/own_check_faults.rst`).
- The block's Liberty models are optimistic by up to 26 ps at the ports
  under the sign-off constraints, because they carry neither the derates
  nor the port drivers' slew (`runs/liberty_readback.rst`). The
  integration notes ask for 30 ps of margin at the ports.
- The SRAMs have typical-only Liberty and no layout, so every figure that
  rests on them is an estimate and they stand as empty black boxes in the
  GDS.
- The IR script gives the one-hot state registers that synthesis made an
  upper bound of their activity, shared evenly.
- Sign-off's DRC check ran the kit's deck on 50 of the die's 247 windows,
  as it does by default, so the other windows were not run through the
  deck.

### Targets of release 1.0

Measured in the release 1.0 run at commit 539098b.

| Target | Specification | Measured | Judged by |
|---|---|---|---|
| Update period | 160 cycles at 4 lanes (goal: period + 8 x lanes at most 192) | 160 cycles (192) | sign-off bench and goals, release run |
| Latency, last read to correction | at most 96 cycles | 96 cycles | sign-off bench and goals, release run |
| Cells after synthesis | about 50,000 (bar 150,000) | 52,400 | sign-off size, release run |
| Setup, every mode, SS TT FF | 0 ps or better | +13.6 ps between flops at SS | sign-off slack, release run |
| Hold, every mode, SS TT FF | 0 ps or better | +5.3 ps at FF | sign-off slack, release run |
| Shift with 500 ps clk to hclk skew | met | met at SS, TT and FF | sign-off slack, release run |
| Die outline | 22,650 to 23,575 µm², aspect 1.48 to 1.52, long edge west | 124.416 x 185.760 µm, 23,112 µm², aspect 1.4931 | sign-off goals, release run |
| Utilization, final placement | 54% | 53.6% | `make layout-metrics`, release run |
| SLVT share | at most 28% of cells | 0% of 57,937 | `make layout-metrics`, release run |
| Hold-buffer area | under 8% of cell area | 3.62% | `make layout-metrics`, release run |
| Scan chains | at most 24, within 2% | 24 of 208 and 209 flops, 0.48% | `make layout-metrics`, release run |
| Scan shift, final netlist | every chain | 24 chains, 4,993 flops, at three skews | `make check-scan`, release run |
| MBIST and TAP, final netlist | all pass, one defect flags only its macro | 11 of 11 runs, 2,563 cycles a run | `make check-mbist`, release run |
| Four-state reset | no unknown control output | 0 unknown of 7,576 samples on the RTL and both netlists | `make check-resets`, release run |
| RTL bench from random starts | every run passes | 36 of 36 | `make check-random-start`, release run |
| Static IR drop, 1.25 x higher case | at most 3% per rail | tracking 2.27% VDD, 2.27% VSS (44.6 mW); capture 0.89%, 0.77% (64.2 mW) | `make ir-drop`, release run |
| Static IR drop at the workload | at most 3% per rail | VDD 1.16%, VSS 1.02% | sign-off ir, release run |
| Power at the workload, TT | none | 48.0 mW | sign-off power, release run |
| Router and deck DRC, LVS | clean | clean | sign-off routing, drc, lvs, release run |
| Bench coverage | 90% lines and branches | 98.2% lines, 95.7% branches | sign-off coverage, CI and release run |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | sign-off mutants, CI and release run |
| Gate simulation | pass from random starts and all ones | 24 of 24 | sign-off gatesim, release run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pins, chains | all 15 written (`runs/handoff_views.rst`) | `make views`, release run |

## What you need

- The `signoff` command installed on the machine (the project's sign-off).
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5.046 or later (5.032
  stops on `rtl/mq_jones.sv` with an internal error), Icarus Verilog,
  SymbiYosys with Yices, KLayout, Python 3 with NumPy, and the
  ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## How you build and test it

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, both log proofs, the lockstep check, the top-level defect tests, the flow through placement, `signoff --early` on the placed database, and the floorplan check with the scan settings |
| `make reports` | Synthesis, floorplan, power grid, placement with the spare clusters, and timing reports at SS and FF in every mode |
| `make finish` | Scan stitch, clock trees, global and detailed route, the timing ECO with decap (`make eco`), its hold and slew repair on the routed database (`make repair`), fill, final netlist and GDS |
| `make signoff` | Rebuilds the layout, runs the whole sign-off command on `mesquite`, then the project's own checks (`make checks`) and the read-back of the views (`make readback`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks` | The project's own checks: both log proofs, the lockstep check and its fault, the gate enable, front-end and back-end unit benches, four-state reset, MBIST and TAP and scan shift on the final netlist, the RTL bench from random starts, layout metrics (with spares and decap) and IR drop; writes `runs/test_results/` |
| `make check-top-defects` | The top-level tests of the held MBIST start, the MBIST abort, the reads as a core reset starts and STATUS as an MBIST run starts, at 8 and 4 lanes (`tests/unit/top`, in `make ci`) |
| `make check-lockstep` | Runs `rtl/` at e2fc087 (part one, modules renamed by `tests/lockstep/rename.py`, with the later mends of `tests/lockstep/reference_mends.patch`) and the gated `rtl/` side by side on the bench's tests and random AHB-Lite and TAP traffic, and compares every output in every cycle (in `make ci`); `make check-lockstep-fault` shows it failing on a wrong enable |
| `make check-front-unit` | The capture, reader, lanes and adder tree against the front-end model, cycle by cycle, at 8 and 4 lanes, and one corrupted run that must fail (`tests/unit/front`, in `make checks`) |
| `make check-track-unit` | The tracking back end (`mq_track`) bit for bit against the back-end model over 700 updates (`tests/unit/track`, in `make checks`) |
| `make check-gating-unit` | The capture and lane gate enables against free-running copies of their registers at 4 and 8 lanes; `make check-gating-faults` shows it failing on four wrong enables |
| `make trial-timing` | Times the clock tree stage in every mode at SS, TT and FF for the placed trial: register paths, every gate's enable and placement, the macro clocks and inputs, and the hold buffers |
| `make check-log-mutants` | The ten hand mutants of the log trigger against the top bench, the log unit bench and the re-arm proof (16 minutes); writes `runs/test_results/log_hand_mutants.rst` |
| `make views` | The hand-off views in `build/flow/views/`: GDS, LEF, netlist, SPEF and an early and a late Liberty model per corner, the SDC of every mode, the pin order, the scan chain order and the spare cells |
| `make readback` | Times every port of the SS, TT and FF models against flat timing of the final layout |
| `make release` | Rebuilds the layout, runs the release bars with `make checks` beside them, then the views, the read-back and the pictures; record the run with `make signoff SIGNOFF_ARGS=--record` first, since the sign-off command refuses `--record` with `--release` |
| `make picture` | The routed layout, spare and clock gate pictures |
| `make check-log-proof`, `make check-rearm-proof` | The SymbiYosys proofs that the ENTRIES count saturates and that the log trigger keeps and re-arms as specified, both on `rtl/` |
| `python3 scripts/power_split.py RUN NETLIST ...` | Splits the workload power of a sign-off power run by class and by unit (`runs/power_baseline.rst` gives the command lines) |
| `python3 scripts/register_activity.py` | Load, change and use of every register group and the chip enables of every macro in the RTL workload, from a wrapper top |
| `python3 scripts/gating_estimate.py RUN ...` | The clock gating estimate from a power split and the register activity |
| `CORNER=SS OUT=DIR INPUT=ODB openroad -exit scripts/gate_timing.tcl` | The clock arrival at each clock gate against its registers, and its enable's setup slack |
| `python3 scripts/gate_activity.py CLASSES ESTIMATE --out FILE` | Each gate's idle fraction in the power run against the plan's, from the power split's class table |
| `make synth-lanes8` | The eight-lane synthesis count kept for the size record |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` |
| `python3 model/check_model.py` | Checks the reference model and the case files |

Stages rerun when the content of their inputs changes. The build folder is
`build/`.

Releases are rebuilt from their release commits: check out 539098b
(1.0), 1a3c7d8 (1.1), 8a09bcc (2.0) or 3bc719e (2.1) in a clone of its
own, beside the locked limits, and run `make release` there. At 1a3c7d8
that builds release 1.0 and its revision 1.1 ECO (`make eco1`), and at
3bc719e the 2.0 layout and its revision 2.1 ECO (`make eco2`), and signs
both levels off. The make targets, patches and sign-off levels that the
release sections below name exist at those commits. The patches of the
two ECOs stay in the tree (`eco/eco1/` for revision 1.1, which runs at
1a3c7d8, and `eco/eco2/` for revision 2.1, which runs at 3bc719e), and
no build target or CI step reads them, because revision 3.0 is a new
layout. Revision 3.0's flow
takes the released die, splits tie nets and moves clock gates, so the
earlier layouts rebuild only at their own commits. The sign-off level of
revision 2.1 (`signoff/mesquite_eco2.toml` with its limits) is kept at
3bc719e only, since its limits have left the lock.

The all-layer ECO scripts of revision 1.1 (`eco/cones.tcl`,
`eco/place.tcl`, `eco/refill.tcl`) stay for later functional changes that
spare cells cannot carry. They sweep only the cells that an edit makes
dead, never a spare, and list decap with the fill and put it back, with a
second detailed route after the refill (`runs/eco_scripts_spares.rst`).
They were tried on a stand-in made from the release 1.0 database and have
not been run on a revision 2.0 database. Revision 2.1 used
`eco/cone_diff.py`, `eco/generic_synth.tcl` and `scripts/eco_source.sh`
with the metal-only scripts (`eco/spare_patch.tcl`, `eco/metal_route.tcl`,
`eco/held_wires.py`, `eco/metal_finish.tcl`).

## Documents

- `doc/specification.rst`: the specification, with the frame schedule, the
  filter, the formats, the floorplan and the clocking.
- `doc/interface.rst`: ports, registers, TAP and what happens when requests meet.
- `doc/design_review.rst`: the review of the plan and of the revision
  1.1, 2.0, 2.1 and 3.0 change requests, with their outcomes.
- `doc/integration.rst`: notes for chip integration, with the power
  connection, the test procedure, the models' limits and the views.
- `runs/power_baseline.rst`: where the workload power goes, the
  activity of every register group and macro, and the clock gating
  estimate, with the full reports in `runs/power/`.
- `runs/`: the run table (`runs.csv`), a record of each run that decided
  something, and the test results on the final netlist (`test_results/`).
