# Mesquite-PPT

Mesquite-PPT is the polarization and phase tracker of a coherent DSP line card.
It reads a 32-beat window of equalizer output into eight SRAMs, forms
decision-directed statistics in four lanes, runs an error-state extended Kalman
filter over three Jones rotation angles and the carrier phase, and returns a
2x2 complex tap correction and a phase word once every 160 cycles. It is one
flat block in ASAP7 at 800 MHz, with an AHB-Lite register port, a posterior log
in two SRAMs, full scan, an IEEE 1149.1 TAP and memory BIST.

![Routed layout, signal layers M2 to M7](runs/final_layout.png)

The picture shows the routed block (125.1 µm by 185.8 µm die) from its GDS,
drawn by `flow/gds_image.py` with M1 and the M8 and M9 straps hidden: the
window SRAMs in two rows of facing pairs at the north-west, with M6 routes
over them, and the two log SRAMs at the south-east.

## Status

The design is **not signed off**. `make signoff` at commit 0ce06d5 found
every stage up to date and ran the whole sign-off command on the layout
built by the flow of commit 7a2c9c8 (`runs/signoff_second_complete.rst`).
It ended `SIGNOFF OPEN` with 26 checks passed: setup and hold met in every
mode at SS, TT and FF, clean routing, DRC and LVS, equivalence, crossings,
gate simulation, power and IR drop. The project's own checks then all
passed. Two items stay open in `signoff/pending`:

- rtl: synthesis ties off 26 registers that only ever load a constant
  (the CORDIC gain and the reciprocal seed's leading one), so 269 registers'
  next states differ from the RTL's from a random state. The fix is to
  write those constants as constants in the RTL.
- exceptions: the check reports that the shift mode's hold exceptions at
  scan flops' D pins match no path, although 307 pins miss hold by up to
  582 ps without them (`runs/shift_exceptions.rst`). This is a fault of
  the check. The project's ECO timing, which rebuilds sign-off's timing
  view, stands in for it.

`make signoff` has not yet been run from a clean checkout in one go. The
stages it found up to date were built by `make finish` from the same
committed files, and the stages repeat exactly at the pinned thread count.

**RTL freeze.** The RTL is frozen at commit 4c548fc, the last commit that
changed `rtl/`. A later RTL change needs a reason from a report, a review
or a failing test. The first such change is the rtl check's constants.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Update period | 160 cycles at 4 lanes (goal: period + 8 x lanes at most 192) | 160 cycles (192) | second complete run, 0ce06d5 |
| Latency, last read to correction | at most 96 cycles | 96 cycles | second complete run, 0ce06d5 |
| Cells after synthesis | about 50,000 (bar 150,000) | 53,558 | second complete run, 0ce06d5 |
| Setup, every mode, SS TT FF | 0 ps or better | +2.0 ps between flops at SS | second complete run, 0ce06d5 |
| Hold, every mode, SS TT FF | 0 ps or better | +5.4 ps at FF | second complete run, 0ce06d5 |
| Shift with 500 ps clk to hclk skew | met | met at SS, TT and FF | second complete run, 0ce06d5 |
| Die outline | 3:2, long edge west, 54% | 125.064 x 185.760 µm die, 120.744 x 181.440 µm core | `make floorplan`, 7a2c9c8 |
| Utilization, final placement | 54% | 53.9% | `make layout-metrics`, 0ce06d5 |
| SLVT share | at most 28% of cells | 0% of 58,952 | `make layout-metrics`, 0ce06d5 |
| Hold-buffer area | under 8% of cell area | 3.44% | `make layout-metrics`, 0ce06d5 |
| Scan chains | at most 24, within 2% | 24 of 209 and 210 flops, 0.48% | `make layout-metrics`, 0ce06d5 |
| Scan shift, final netlist | every chain | 24 chains at three skews | `make check-scan`, 0ce06d5 |
| MBIST and TAP, final netlist | all pass, one defect flags only its macro | 11 of 11 runs | `make check-mbist`, 0ce06d5 |
| Four-state reset, RTL and netlist | no unknown control output | 0 unknown of 7,576 samples | `make check-resets`, 0ce06d5 |
| Static IR drop, 1.25 x higher case | at most 3% per rail | 0.86% VDD, 0.74% VSS at capture (64.9 mW); tracking 1.37%; sign-off at the workload VDD 1.16%, VSS 1.02% | `make ir-drop` and second complete run, 0ce06d5 |
| Power at the workload, TT | none | 48.0 mW | second complete run, 0ce06d5 |
| Router and deck DRC, LVS | clean | clean | second complete run, 0ce06d5 |
| Bench coverage | 90% lines and branches | 98.2% lines, 95.6% branches | second complete run, 0ce06d5 |
| Mutants caught | 85% of 30, 70% of 20 control | 30 of 30, 17 of 20 | second complete run, 0ce06d5 |
| Gate simulation | pass from random starts and all ones | 24 of 24 | second complete run, 0ce06d5 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pins | all 14 written | `flow/views.sh`, `runs/handoff_views.rst` |

The SDC sets no slew limit on clock paths, so the clock-slew measurement
that such a limit would call for does not apply. Sign-off's clocks check
holds clock-pin slew to 60 ps at TT, and it passed.

The three control mutants that live are listed with their reasons in the
specification (section Mutants left alive). The assertion on LATENCY and
APPLY_DELAY in `mq_core_regs` can fire in a simulation that starts from a
random state before the reset reaches the core. The bench starts from the
default state, so sign-off does not see it.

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
