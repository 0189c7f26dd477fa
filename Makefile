# Mesquite build

SHELL := /bin/bash
BUILD := build/flow
THREADS := 8
ECO_THREADS := 8
export YOSYS_MAX_THREADS := $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
# Give each stage the settings files of its own and the earlier stages, so that a later setting rebuilds nothing upstream
# Synthesis takes the top and the file list from design.json on its command line, so that a change to the bench alone rebuilds nothing.
STAGE_SETTINGS = flow/settings.tcl flow/common.tcl $(foreach name,platform synthesis $(1),flow/settings/$(name).tcl)
SETTINGS_SYNTH := $(call STAGE_SETTINGS,)
SETTINGS_FLOORPLAN := $(call STAGE_SETTINGS,floorplan)
SETTINGS_PDN := $(call STAGE_SETTINGS,floorplan pdn)
SETTINGS_PLACE := $(call STAGE_SETTINGS,floorplan pdn placement)
SETTINGS_SCAN := $(call STAGE_SETTINGS,floorplan pdn placement scan)
SETTINGS_CTS := $(call STAGE_SETTINGS,floorplan pdn placement scan cts)
SETTINGS_ROUTE := $(call STAGE_SETTINGS,floorplan pdn placement scan cts route)
SETTINGS := $(call STAGE_SETTINGS,floorplan pdn placement scan cts route)
SDC := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all rtl synth synth-lanes8 floorplan pdn place reports scan cts shift-hold cts-timing global-route route route-timing eco repair finish picture power-sources views early check-floorplan signoff checks check-log-proof check-resets check-mbist check-scan check-scan-sample check-random-start layout-metrics ir-drop ci clean

all: reports

# Lint the RTL with the macro and clock-gate models
rtl:
	@mkdir -p $(BUILD)
	verilator --lint-only --top-module mesquite -Wno-fatal -Wall tb/models/*.sv $(RTL) 2>&1 | tee $(BUILD)/lint.log
	@! grep -q '%Error' $(BUILD)/lint.log

# Synthesize at the lane count in the RTL
synth:
	@mkdir -p $(BUILD)
	flow/stage.sh $(BUILD)/synth $(BUILD)/synth/synth.v $(RTL) $(SETTINGS_SYNTH) flow/synth.tcl -- \
	  env STAGE_DIR=$(BUILD)/synth TOP=$(TOP) yosys -c flow/synth.tcl

# Synthesize at eight lanes for the size record
synth-lanes8:
	flow/stage.sh $(BUILD)/lanes8/synth $(BUILD)/lanes8/synth/synth.v $(RTL) $(SETTINGS_SYNTH) flow/synth.tcl -- \
	  env STAGE_DIR=$(BUILD)/lanes8/synth TOP=$(TOP) LANES=8 yosys -c flow/synth.tcl

floorplan: synth
	flow/stage.sh $(BUILD)/floorplan $(BUILD)/floorplan/floorplan.odb $(BUILD)/synth/synth.v $(SETTINGS_FLOORPLAN) constraints/pin_order.tcl flow/floorplan.tcl -- \
	  env STAGE_DIR=$(BUILD)/floorplan INPUT=$(BUILD)/synth/synth.v $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	flow/stage.sh $(BUILD)/pdn $(BUILD)/pdn/pdn.odb $(BUILD)/floorplan/floorplan.odb $(SETTINGS_PDN) flow/pdn.tcl -- \
	  env STAGE_DIR=$(BUILD)/pdn INPUT=$(BUILD)/floorplan/floorplan.odb $(OPENROAD) flow/pdn.tcl

place: pdn
	flow/stage.sh $(BUILD)/place $(BUILD)/place/placed.odb $(BUILD)/pdn/pdn.odb $(SETTINGS_PLACE) $(SDC) flow/place.tcl flow/scan_swap.tcl flow/spares.tcl -- \
	  env STAGE_DIR=$(BUILD)/place INPUT=$(BUILD)/pdn/pdn.odb $(OPENROAD) flow/place.tcl

reports: place
	flow/stage.sh $(BUILD)/reports $(BUILD)/reports/summary.txt $(BUILD)/place/placed.odb $(SETTINGS_PLACE) $(SDC) flow/reports.tcl flow/reports.sh flow/layout_image.py -- \
	  env STAGE_DIR=$(BUILD)/reports INPUT=$(BUILD)/place/placed.odb flow/reports.sh

# Stitch the scan chains in placement order
scan: place
	flow/stage.sh $(BUILD)/scan $(BUILD)/scan/scan.odb $(BUILD)/place/placed.odb $(SETTINGS_SCAN) flow/scan_stitch.tcl flow/check_chains.tcl -- \
	  env STAGE_DIR=$(BUILD)/scan INPUT=$(BUILD)/place/placed.odb $(OPENROAD) flow/scan_stitch.tcl

# Build the clock trees and repair setup and hold at both corners
cts: scan
	flow/stage.sh $(BUILD)/cts $(BUILD)/cts/cts.odb $(BUILD)/scan/scan.odb $(SETTINGS_CTS) $(SDC) flow/cts.tcl -- \
	  env STAGE_DIR=$(BUILD)/cts INPUT=$(BUILD)/scan/scan.odb $(OPENROAD) flow/cts.tcl

# Repair the hold checks that only the shift mode has
shift-hold: cts
	flow/stage.sh $(BUILD)/hold $(BUILD)/hold/hold.odb $(BUILD)/cts/cts.odb $(SETTINGS_CTS) $(SDC) flow/shift_hold.tcl -- \
	  env STAGE_DIR=$(BUILD)/hold INPUT=$(BUILD)/cts/cts.odb $(OPENROAD) flow/shift_hold.tcl

# Time the tree in every mode at both corners
cts-timing: shift-hold
	flow/stage.sh $(BUILD)/hold/timing $(BUILD)/hold/timing/summary.txt $(BUILD)/hold/hold.odb $(SETTINGS_CTS) $(SDC) flow/timing.tcl flow/timing.sh -- \
	  env STAGE_DIR=$(BUILD)/hold/timing INPUT=$(BUILD)/hold/hold.odb PARASITICS=placement flow/timing.sh

# Route globally and repair on the routed estimate
global-route: shift-hold
	flow/stage.sh $(BUILD)/global_route $(BUILD)/global_route/global_route.odb $(BUILD)/hold/hold.odb $(SETTINGS_ROUTE) $(SDC) flow/global_route.tcl -- \
	  env STAGE_DIR=$(BUILD)/global_route INPUT=$(BUILD)/hold/hold.odb $(OPENROAD) flow/global_route.tcl

# Route in detail
route: global-route
	flow/stage.sh $(BUILD)/route $(BUILD)/route/routed.odb $(BUILD)/global_route/global_route.odb $(SETTINGS_ROUTE) flow/route.tcl -- \
	  env STAGE_DIR=$(BUILD)/route INPUT=$(BUILD)/global_route/global_route.odb $(OPENROAD) flow/route.tcl

# Time the routed design in every mode at both corners on extracted wires
route-timing: route
	flow/stage.sh $(BUILD)/route/timing $(BUILD)/route/timing/summary.txt $(BUILD)/route/routed.odb $(SETTINGS_ROUTE) $(SDC) flow/timing.tcl flow/timing.sh -- \
	  env STAGE_DIR=$(BUILD)/route/timing INPUT=$(BUILD)/route/routed.odb PARASITICS=extracted flow/timing.sh

# Repair the last hold misses on extracted wires, timing every mode at both corners before and after
# The timing runs one session a thread, about 2 GB each.
eco: route
	flow/stage.sh $(BUILD)/eco $(BUILD)/eco/eco.odb $(BUILD)/route/routed.odb $(SETTINGS_ROUTE) $(SDC) flow/eco.sh flow/eco_time.sh flow/eco.tcl flow/eco_parasitics.tcl flow/eco_timing.tcl -- \
	  env STAGE_DIR=$(BUILD)/eco INPUT=$(BUILD)/route/routed.odb THREADS=$(ECO_THREADS) flow/eco.sh

# Repair the hold misses and slews that the ECO's full route left, with every other wire held, and judge the ECO's timing
repair: eco
	flow/stage.sh $(BUILD)/repair $(BUILD)/repair/repaired.odb $(BUILD)/eco/eco.odb $(BUILD)/eco/after/summary.txt $(SETTINGS_ROUTE) $(SDC) flow/eco_repair.sh flow/eco_time.sh flow/eco_repair.tcl flow/eco_parasitics.tcl flow/eco_timing.tcl -- \
	  env STAGE_DIR=$(BUILD)/repair INPUT=$(BUILD)/eco/eco.odb FIRST_PASS=$(BUILD)/eco THREADS=$(ECO_THREADS) flow/eco_repair.sh

# Fill, write the final database, DEF and netlist, and stream the GDS with the platform's layer map
finish: repair
	flow/stage.sh $(BUILD)/final $(BUILD)/final/final.gds $(BUILD)/repair/repaired.odb $(BUILD)/scan/chains.txt $(SETTINGS) flow/finish.tcl flow/check_chains.tcl flow/stream_gds.py -- \
	  env STAGE_DIR=$(BUILD)/final INPUT=$(BUILD)/repair/repaired.odb CHAINS=$(BUILD)/scan/chains.txt $(OPENROAD) flow/finish.tcl

# Draw the routed layout for the README from the GDS, and the spare cells and the clock gates over faint copies of it
picture: finish
	python3 flow/gds_image.py $(BUILD)/final/final.gds $(BUILD)/final/layout.png 480
	python3 flow/cell_image.py $(BUILD)/final/final.gds $(BUILD)/final/final.def spare $(BUILD)/final/spares.png 480
	python3 flow/cell_image.py $(BUILD)/final/final.gds $(BUILD)/final/final.def gate $(BUILD)/final/gates.png 480

# Write the hand-off views from the final layout, with a timing model and SPEF at each corner and the scan chain order
views: finish
	flow/stage.sh $(BUILD)/views $(BUILD)/views/views.txt $(BUILD)/final/final.odb $(BUILD)/final/final.gds $(BUILD)/final/final.v $(BUILD)/scan/chains.txt $(SETTINGS) $(SDC) flow/views.tcl flow/views.sh flow/check_chains.tcl flow/spare_view.tcl -- \
	  env STAGE_DIR=$(BUILD)/views SPARE_USE=none INPUT=$(BUILD)/final/final.odb GDS=$(BUILD)/final/final.gds NETLIST=$(BUILD)/final/final.v CHAINS=$(BUILD)/scan/chains.txt TOP=$(TOP) OPENROAD="$(OPENROAD)" flow/views.sh
	@cat $(BUILD)/views/views.txt

.PHONY: readback release

# Time every port of the SS, TT and FF models alone against flat timing of the final layout
readback: views
	env VIEWS=$(BUILD)/views INPUT=$(BUILD)/final/final.odb OUT=$(BUILD)/readback OPENROAD="$(OPENROAD)" scripts/liberty_readback.sh

# Rebuild the layout, judge it against the release bars with the project's checks beside, then write and read back the views and draw the layout
# A failed step fails the target, but the later steps still run on the finished layout, so the views are written when a sign-off is open.
# The release run judges every check that make signoff judges, so it stands in its place here. The record must be made first with make signoff, since --record cannot run with --release.
release:
	$(MAKE) finish
	status=0; \
	mkdir -p build/signoff; \
	signoff run signoff/mesquite.toml --release $(SIGNOFF_ARGS) --out build/signoff/release > build/signoff/release.log 2>&1 & base=$$!; \
	$(MAKE) -k -j4 checks || status=1; \
	wait $$base || status=1; \
	cat build/signoff/release.log; \
	if $(MAKE) views; then $(MAKE) readback || status=1; else status=1; fi; \
	$(MAKE) picture || status=1; \
	exit $$status

# List the bump feed points for signoff/mesquite.toml from the power grid
power-sources: pdn
	env INPUT=$(BUILD)/pdn/pdn.odb OUTPUT=$(BUILD)/pdn/sources.toml $(OPENROAD) flow/power_sources.tcl

# Hold the placed design to the floorplan targets
check-floorplan: place
	PLACED=$(BUILD)/place/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

# Judge the constraints and taps before routing
early: place
	signoff run signoff/mesquite.toml --early $(BUILD)/place/placed.odb

# Rebuild the layout to GDS and run the sign-off command on it, then the project's own checks and the read-back of the views, which run even when the sign-off fails
# SIGNOFF_ARGS may add --record or --out.
signoff: finish
	status=0; \
	mkdir -p build/signoff; \
	signoff run signoff/mesquite.toml $(SIGNOFF_ARGS) > build/signoff/mesquite.log 2>&1 || status=1; \
	cat build/signoff/mesquite.log; \
	$(MAKE) -k -j4 checks || status=1; \
	$(MAKE) readback || status=1; \
	exit $$status

# Expected identity of the revision for the check benches
REVISION_ID := REVISION=3.0 IDCODE=0x54D5101F ID_VERSION=0x05 DESIGN=design.json

checks: check-log-proof check-rearm-proof check-lockstep check-lockstep-fault check-gating-unit check-front-unit check-track-unit check-resets check-mbist check-scan check-random-start layout-metrics ir-drop

.PHONY: check-rearm-proof check-log-mutants check-top-defects check-lockstep check-lockstep-fault check-gating-unit check-gating-faults check-front-unit check-track-unit trial-timing

# Run the part-one RTL (rtl/ at e2fc087, modules renamed, with the later function mends) and the gated RTL side by side, and compare every output in every cycle
check-lockstep:
	tests/lockstep/run.sh --work build/checks/lockstep --jobs 4

# Show the lockstep check failing on one wrong gate enable
# A nonzero exit alone is not enough, so that a build error cannot pass for the fault being caught.
check-lockstep-fault:
	@mkdir -p build/checks
	tests/lockstep/run.sh --work build/checks/lockstep_fault --patch tests/faults/lockstep_wrong_enable.patch --tests workload --random-ns 10000 > build/checks/lockstep_fault.log 2>&1; \
	  status=$$?; cat build/checks/lockstep_fault.log; \
	  if [ $$status -ne 0 ] && grep -q "LOCKSTEP MISMATCH" build/checks/lockstep_fault.log; then echo "LOCKSTEP FAULT CAUGHT"; else echo "LOCKSTEP FAULT MISSED"; exit 1; fi

# Run the top-level tests of the held MBIST start, the MBIST abort and the reads as a core reset starts, at 4 and 8 lanes
check-top-defects:
	tests/unit/top/run.sh --work build/checks/top_defects --jobs 4

# Check the capture, reader, lanes and adder tree against the front-end model, cycle by cycle, at 8 and 4 lanes
check-front-unit:
	FRONT_WORK=$(CURDIR)/build/checks/front tests/unit/front/run.sh

# Check the multiplier array, reciprocal, CORDIC, Kalman engine and Jones stage bit for bit against the back-end model
check-track-unit:
	tests/unit/track/run.sh

# Check the enables of the capture and lane gates against free-running copies of their registers
check-gating-unit:
	tests/unit/gating/run.sh

# Show the gate enable bench failing on each of its four wrong enables
check-gating-faults:
	tests/unit/gating/run.sh --faults

# Time the gates, macros and register paths of the clock tree stage in every mode at SS, TT and FF, for the placed trial
trial-timing: shift-hold
	@mkdir -p $(BUILD)/hold/trial
	for mode in func shift capture mbist; do for corner in SS TT FF; do \
	  MODE=$$mode CORNER=$$corner OUT=$(BUILD)/hold/trial PARASITICS=placement INPUT=$(BUILD)/hold/hold.odb openroad -no_init -no_splash -exit -threads 2 scripts/trial_timing.tcl > $(BUILD)/hold/trial/$${mode}_$$corner.log 2>&1 & \
	done; wait; done
	for mode in func shift capture mbist; do for corner in SS TT FF; do \
	  test -s $(BUILD)/hold/trial/trial_$${mode}_$$corner.tsv || { echo "trial-timing: no result for $$mode at $$corner"; exit 1; }; \
	done; done

# Simulate the resets in four states on the RTL, the synthesized netlist and the final netlist, and tabulate the runs
check-resets:
	RESULTS=runs/test_results $(REVISION_ID) scripts/reset_xcheck.sh rtl $(BUILD)/synth/synth.v $(BUILD)/final/final.v

# Run MBIST and the TAP on the final netlist, with good macro models and with each defective one, and tabulate both
check-mbist:
	RESULTS=runs/test_results $(REVISION_ID) scripts/mbist_netlist.sh $(BUILD)/final/final.v

# Shift through every chain of the final netlist, and tabulate the chains
check-scan:
	RESULTS=runs/test_results $(REVISION_ID) scripts/scan_shift.sh $(BUILD)/final/final.v $(BUILD)/scan/chains.txt

# Show the shift check on the hand-made sample netlist
check-scan-sample:
	IDCODE=0x54D5101F scripts/scan_shift.sh tests/checks/scan_sample.v tests/checks/scan_sample_chains.txt rtl/mq_tap.sv

# Run the RTL bench from three random starts, and show the core's APPLY_DELAY assertion failing on an illegal setting
check-random-start:
	$(REVISION_ID) scripts/rtl_random_start.sh

# Prove that the log counter saturates, which the top bench cannot reach in its time
check-log-proof:
	tests/formal/run.sh rtl/mq_log.sv

# Prove the keep and re-arm rules of the log trigger
check-rearm-proof:
	tests/formal/run.sh --proof log_rearm rtl/mq_log.sv

# Run the ten hand mutants of the log trigger against the top bench, the log unit bench and the re-arm proof
check-log-mutants:
	RESULTS=runs/test_results/log_hand_mutants.rst tests/mutants/log_hand.sh

# Measure utilization, SLVT share, hold-buffer area, chain balance, spares and decap on the final database
layout-metrics:
	SPARE_USE=none ODB=$(BUILD)/final/final.odb CHAINS=$(BUILD)/scan/chains.txt openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl

# Solve the static drop at the design power case from the bump sites
ir-drop:
	ODB=$(BUILD)/final/final.odb python3 scripts/ir_drop.py

# Run the landing checks: sources, bench, coverage and mutants, the log proofs, lockstep, the top-level defect tests, the flow through placement, constraints and taps, floorplan
# The goals, which include the die outline, are judged by the complete run, since only its layout checks measure the die.
ci:
	signoff run signoff/mesquite.toml --only lock,design,bench,coverage,mutants
	$(MAKE) check-log-proof check-rearm-proof check-lockstep check-top-defects
	$(MAKE) place
	signoff run signoff/mesquite.toml --early $(BUILD)/place/placed.odb
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
