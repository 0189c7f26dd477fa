# Mesquite-PPT

Mesquite-PPT is the polarization and phase tracker of a coherent DSP line card.
It reads a 32-beat window of equalizer output into eight SRAMs, forms
decision-directed statistics in four lanes, runs an error-state extended Kalman
filter over three Jones rotation angles and the carrier phase, and returns a
2x2 complex tap correction and a phase word once every 160 cycles. It is one
flat block in ASAP7 at 800 MHz, with an AHB-Lite register port, a posterior log
in two SRAMs, full scan, an IEEE 1149.1 TAP and memory BIST.

![Routed layout, signal layers M2 to M7](runs/final_layout.png)

The picture shows the routed block of the third complete run (124.4 µm by
185.8 µm die) from its GDS, drawn by `flow/gds_image.py` with M1 and the M8
and M9 straps hidden: the window SRAMs in two rows of facing pairs at the
north-west, with M6 routes over them, and the two log SRAMs at the
south-east.

## Status

The design is **not signed off**, and one item is open. `make signoff` ran
end to end in a fresh clone of commit 4982de9 with an empty build folder,
brought to commit 6bdff1e (a change to `signoff/pending` only) before the
sign-off command started (`runs/signoff_third_complete.rst`). It built
every stage from synthesis to GDS. Its record check failed only because
the clone still held the second run's `runs/signoff.csv` (52,400 cells
after synthesis against 53,558 recorded). Commit 7aaa25f renews that file,
and `make signoff` in the same clone at 7aaa25f found every stage up to
date and ended `SIGNOFF OPEN` with 27 checks passed: setup and hold met in
every mode at SS, TT and FF, clean routing, DRC and LVS, the RTL and
synthesis equivalence checks, crossings, gate simulation, power, IR drop
and the record. The project's own checks then all passed.

The open item, in `signoff/pending`, is a fault of the command:

- exceptions: the check reports that the shift mode's hold exceptions at
  scan flops' D pins match no path, although 307 pins miss hold by up to
  582 ps without them (`runs/shift_exceptions.rst`). The project's ECO
  timing, which rebuilds sign-off's timing view with `scan_en` held,
  stands in for it. It was tried again with signoff 1.6d, with the same
  result.

**RTL freeze.** The RTL was frozen at commit 4c548fc. One change followed
it, for a reason from a report: commit f728e6e writes the CORDIC and
reciprocal registers that only ever loaded a constant as constants,
because the rtl check found 269 registers differing through them
(`runs/rtl_constants.rst`). The frozen RTL is now that of f728e6e, and a
later RTL change needs a reason from a report, a review or a failing test.

Known weaknesses, listed and not fixed:

- Synthesis of the current RTL names the CORDIC's `x` and `y` registers by
  flat bit offset (`u_track.u_cordic.x[40]`). The equivalence checks pair
  them, but the IR script's workload annotation does not, which makes its
  tracking case pessimistic (see the run record).
- The assertion on LATENCY and APPLY_DELAY in `mq_core_regs` can fire in
  a simulation that starts from a random state before the reset reaches
  the core. The bench starts from the default state, so sign-off does not
  see it.
- The three control mutants that live are listed with their reasons in
  the specification (section Mutants left alive).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Update period | 160 cycles at 4 lanes (goal: period + 8 x lanes at most 192) | 160 cycles (192) | third complete run, 7aaa25f |
| Latency, last read to correction | at most 96 cycles | 96 cycles | third complete run, 7aaa25f |
| Cells after synthesis | about 50,000 (bar 150,000) | 52,400 | third complete run, 7aaa25f |
| Setup, every mode, SS TT FF | 0 ps or better | +13.6 ps between flops at SS | third complete run, 7aaa25f |
| Hold, every mode, SS TT FF | 0 ps or better | +5.3 ps at FF | third complete run, 7aaa25f |
| Shift with 500 ps clk to hclk skew | met | met at SS, TT and FF | third complete run, 7aaa25f |
| Die outline | 3:2, long edge west, 54% | 124.416 x 185.760 µm die, 120.096 x 181.440 µm core | third complete run, 7aaa25f |
| Utilization, final placement | 54% | 53.6% | `make layout-metrics`, third complete run, 7aaa25f |
| SLVT share | at most 28% of cells | 0% of 57,937 | `make layout-metrics`, third complete run, 7aaa25f |
| Hold-buffer area | under 8% of cell area | 3.62% | `make layout-metrics`, third complete run, 7aaa25f |
| Scan chains | at most 24, within 2% | 24 of 208 and 209 flops, 0.48% | `make layout-metrics`, third complete run, 7aaa25f |
| Scan shift, final netlist | every chain | 24 chains, 4,993 flops, at three skews | `make check-scan`, third complete run, 7aaa25f |
| MBIST and TAP, final netlist | all pass, one defect flags only its macro | 11 of 11 runs | `make check-mbist`, third complete run, 7aaa25f |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown of 7,576 samples | `make check-resets`, third complete run, 7aaa25f |
| Static IR drop, 1.25 x higher case | at most 3% per rail | 0.89% VDD, 0.77% VSS at capture (64.2 mW); tracking 2.30% VDD, 2.32% VSS (pessimistic); sign-off at the workload VDD 1.16%, VSS 1.02% | `make ir-drop` and third complete run, 7aaa25f |
| Power at the workload, TT | none | 48.0 mW | third complete run, 7aaa25f |
| Router and deck DRC, LVS | clean | clean | third complete run, 7aaa25f |
| Bench coverage | 90% lines and branches | 98.2% lines, 95.7% branches | third complete run, 7aaa25f |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | third complete run, 7aaa25f |
| Gate simulation | pass from random starts and all ones | 24 of 24 | third complete run, 7aaa25f |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pins | all 14 written (`runs/handoff_views.rst`) | `make views`, third complete run, 7aaa25f |

The SDC sets no slew limit on clock paths, so the clock-slew measurement
that such a limit would call for does not apply. Sign-off's clocks check
holds clock-pin slew to 60 ps at TT, and it passed (26.5 ps).

## What you need

- The `signoff` command installed on the machine (the project's sign-off).
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
  KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts
  at `$FLOW_HOME/platforms/asap7`.

## How you build and test it

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make reports` | Synthesis, floorplan, power grid, placement and timing reports at SS and FF in every mode |
| `make finish` | Scan stitch, clock trees, global and detailed route, the timing ECO, fill, final netlist and GDS |
| `make views` | The hand-off views in `build/flow/views/`: GDS, LEF, netlist, SPEF and a Liberty model per corner, the SDC of every mode, the pin order |
| `make picture` | The routed layout picture, from the GDS |
| `make signoff` | Rebuilds to GDS, runs the whole sign-off command, then the project's own checks (`make checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make synth-lanes8` | The eight-lane synthesis count kept for the size record |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases/` |
| `python3 model/check_model.py` | Checks the reference model and the case files |

Stages rerun when the content of their inputs changes. The build folder is
`build/`.

## Documents

- `doc/specification.rst`: the specification, with the frame schedule, the
  filter, the formats, the floorplan and the clocking.
- `doc/interface.rst`: ports, registers, TAP and what happens when requests meet.
- `doc/design_review.rst`: the review of the plan and its outcomes.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.
