# Mesquite build

SHELL := /bin/bash
BUILD := build/flow
ECO1 := build/eco1
ECO1_PREFIX := eco1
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
SETTINGS := $(call STAGE_SETTINGS,floorplan pdn placement scan cts route finish)
SDC := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all rtl synth synth-lanes8 floorplan pdn place reports scan cts shift-hold cts-timing global-route route route-timing eco finish picture power-sources views early check-floorplan signoff checks check-resets check-mbist check-scan check-scan-sample check-random-start layout-metrics ir-drop ci clean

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
	flow/stage.sh $(BUILD)/place $(BUILD)/place/placed.odb $(BUILD)/pdn/pdn.odb $(SETTINGS_PLACE) $(SDC) flow/place.tcl flow/scan_swap.tcl -- \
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
	flow/stage.sh $(BUILD)/eco $(BUILD)/eco/eco.odb $(BUILD)/route/routed.odb $(SETTINGS_ROUTE) $(SDC) flow/eco.sh flow/eco.tcl flow/eco_parasitics.tcl flow/eco_timing.tcl -- \
	  env STAGE_DIR=$(BUILD)/eco INPUT=$(BUILD)/route/routed.odb THREADS=$(ECO_THREADS) flow/eco.sh

# Fill, write the final database, DEF and netlist, and stream the GDS with the platform's layer map
finish: eco
	flow/stage.sh $(BUILD)/final $(BUILD)/final/final.gds $(BUILD)/eco/eco.odb $(BUILD)/scan/chains.txt $(SETTINGS) flow/finish.tcl flow/check_chains.tcl flow/stream_gds.py -- \
	  env STAGE_DIR=$(BUILD)/final INPUT=$(BUILD)/eco/eco.odb CHAINS=$(BUILD)/scan/chains.txt $(OPENROAD) flow/finish.tcl

# Draw the routed layout for the README, from the GDS
picture: finish
	python3 flow/gds_image.py $(BUILD)/final/final.gds $(BUILD)/final/layout.png 480

# Write the hand-off views from the final layout, with a timing model and SPEF at each corner and the scan chain order
views: finish
	flow/stage.sh $(BUILD)/views $(BUILD)/views/views.txt $(BUILD)/final/final.odb $(BUILD)/final/final.gds $(BUILD)/final/final.v $(BUILD)/scan/chains.txt $(SETTINGS) $(SDC) flow/views.tcl flow/views.sh flow/check_chains.tcl -- \
	  env STAGE_DIR=$(BUILD)/views INPUT=$(BUILD)/final/final.odb GDS=$(BUILD)/final/final.gds NETLIST=$(BUILD)/final/final.v CHAINS=$(BUILD)/scan/chains.txt TOP=$(TOP) OPENROAD="$(OPENROAD)" flow/views.sh
	@cat $(BUILD)/views/views.txt

.PHONY: readback release

# Time the SS and FF models alone against flat timing of the final layout
readback: views
	env VIEWS=$(BUILD)/views INPUT=$(BUILD)/final/final.odb OUT=$(BUILD)/readback OPENROAD="$(OPENROAD)" scripts/liberty_readback.sh

# Rebuild both revisions to GDS, sign both off with the project's checks, then write and read back the views of revision 1.1, draw its layout and judge its release bars
# A failed step fails the target, but the later steps still run on the finished layouts, so the views are written when a sign-off is open.
# make views still writes the release 1.0 views from its own final database.
release:
	$(MAKE) finish eco1
	status=0; \
	$(MAKE) signoff || status=1; \
	if $(MAKE) views-eco1; then $(MAKE) readback-eco1 || status=1; else status=1; fi; \
	$(MAKE) picture-eco1 || status=1; \
	signoff run signoff/mesquite_eco1.toml --release --out build/signoff/release_eco1 || status=1; \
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

# Rebuild both revisions to GDS, run the sign-off command on each, then the project's own checks on both, which run even when a sign-off fails
# SIGNOFF_ARGS may add --record or --out to the release 1.0 run, SIGNOFF_ECO1_ARGS to the revision 1.1 run.
SIGNOFF_ECO1_ARGS ?= $(SIGNOFF_ARGS)
signoff: finish eco1
	status=0; \
	signoff run signoff/mesquite.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mesquite_eco1.toml $(SIGNOFF_ECO1_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

checks: checks-1.0 checks-1.1

# Expected identity of each revision for the check benches
REV_1_0 := REVISION=1.0 IDCODE=0x14D5101F ID_VERSION=0x01 DESIGN=design.json
REV_1_1 := REVISION=1.1 IDCODE=0x24D5101F ID_VERSION=0x02 DESIGN=$(ECO1)/design.json WORK_DIR=build/checks/rev1_1
RESULTS_1_1 := runs/test_results/rev1_1

checks-1.0: check-resets check-mbist check-scan check-random-start layout-metrics ir-drop
checks-1.1: check-log-proof check-resets-1.1 check-mbist-1.1 check-scan-1.1 check-random-start-1.1 layout-metrics-1.1 ir-drop-1.1

# Simulate the resets in four states on the RTL, the synthesized netlist and the final netlist, and tabulate the runs
check-resets:
	RESULTS=runs/test_results $(REV_1_0) scripts/reset_xcheck.sh rtl $(BUILD)/synth/synth.v $(BUILD)/final/final.v

check-resets-1.1: eco1-source
	RESULTS=$(RESULTS_1_1) $(REV_1_1) scripts/reset_xcheck.sh rtl $(ECO1)/synth/synth.v $(ECO1)/final/final.v

# Run MBIST and the TAP on the final netlist, with good macro models and with each defective one, and tabulate both
check-mbist:
	RESULTS=runs/test_results $(REV_1_0) scripts/mbist_netlist.sh $(BUILD)/final/final.v

check-mbist-1.1: eco1-source
	RESULTS=$(RESULTS_1_1) $(REV_1_1) scripts/mbist_netlist.sh $(ECO1)/final/final.v

# Shift through every chain of the final netlist, and tabulate the chains
# The ECO keeps the released chains, so revision 1.1 is traced against the same list.
check-scan:
	RESULTS=runs/test_results $(REV_1_0) scripts/scan_shift.sh $(BUILD)/final/final.v $(BUILD)/scan/chains.txt

check-scan-1.1: eco1-source
	RESULTS=$(RESULTS_1_1) $(REV_1_1) scripts/scan_shift.sh $(ECO1)/final/final.v $(BUILD)/scan/chains.txt

# Show the shift check on the hand-made sample netlist
check-scan-sample:
	IDCODE=0x14D5101F scripts/scan_shift.sh tests/checks/scan_sample.v tests/checks/scan_sample_chains.txt rtl/mq_tap.sv

# Run the RTL bench from three random starts, and show the core's APPLY_DELAY assertion failing on an illegal setting
check-random-start:
	$(REV_1_0) scripts/rtl_random_start.sh

check-random-start-1.1: eco1-source
	$(REV_1_1) scripts/rtl_random_start.sh

# Prove that the patched log counter saturates, which the top bench cannot reach in its time
check-log-proof: eco1-source
	tests/formal/run.sh $(ECO1)/src/rtl/mq_log.sv

# Measure utilization, SLVT share, hold-buffer area and chain balance on the final database
layout-metrics:
	ODB=$(BUILD)/final/final.odb CHAINS=$(BUILD)/scan/chains.txt openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl

layout-metrics-1.1:
	ODB=$(ECO1)/final/final.odb CHAINS=$(BUILD)/scan/chains.txt openroad -no_init -no_splash -exit -threads 3 scripts/layout_metrics.tcl

# Solve the static drop at the design power case from the bump sites
ir-drop:
	ODB=$(BUILD)/final/final.odb python3 scripts/ir_drop.py

ir-drop-1.1: eco1-source
	ODB=$(ECO1)/final/final.odb DESIGN=$(ECO1)/design.json IR_DIR=$(ECO1)/ir IR_BENCH=$(ECO1)/ir/bench python3 scripts/ir_drop.py

# Revision 1.1: a functional ECO on the release 1.0 database
# The patched copy is synthesized with the released settings, its changed cones are copied into the 1.0 final database, and the new cells are placed among locked ones and routed.
# The mode nets that synthesis keeps by name, for the test modes' case analysis
MODE_NETS := $(shell sed -n 's/^set mode_nets {\(.*\)}$$/\1/p' flow/settings/synthesis.tcl)
ECO1_INPUTS = $$(find $(ECO1)/src/rtl $(ECO1)/src/flow -type f | sort)

.PHONY: checks-1.0 checks-1.1 check-resets-1.1 check-mbist-1.1 check-scan-1.1 check-random-start-1.1 check-log-proof layout-metrics-1.1 ir-drop-1.1 eco1 eco1-source eco1-synth eco1-changed eco1-cones eco1-place eco1-route eco1-repair views-eco1 signoff-eco1

# Copy the sources and apply the revision's patches
eco1-source:
	scripts/eco_source.sh eco1

eco1-synth: eco1-source
	flow/stage.sh $(ECO1)/synth $(ECO1)/synth/synth.v $(ECO1_INPUTS) -- \
	  sh -c 'cd $(ECO1)/src && env STAGE_DIR=../synth TOP=$(TOP) yosys -c flow/synth.tcl'

# List the registers and outputs whose function changed, from both revisions taken through synthesis without mapping
eco1-changed: eco1-source
	flow/stage.sh $(ECO1)/generic/released $(ECO1)/generic/released/generic.v $(RTL) $(SETTINGS_SYNTH) eco/generic_synth.tcl -- \
	  env STAGE_DIR=$(ECO1)/generic/released yosys -c eco/generic_synth.tcl
	flow/stage.sh $(ECO1)/generic/patched $(ECO1)/generic/patched/generic.v $(ECO1_INPUTS) eco/generic_synth.tcl -- \
	  sh -c 'cd $(ECO1)/src && env STAGE_DIR=../generic/patched yosys -c $(CURDIR)/eco/generic_synth.tcl'
	flow/stage.sh $(ECO1)/changed $(ECO1)/changed/changed.txt $(ECO1)/generic/released/generic.v $(ECO1)/generic/patched/generic.v eco/cone_diff.py -- \
	  python3 eco/cone_diff.py compare $(ECO1)/generic/released/generic.v $(ECO1)/generic/patched/generic.v $(ECO1)/changed/changed.txt

# Copy the changed cones from the patched netlist into the 1.0 final database and sweep the dead gates
eco1-cones: finish eco1-synth eco1-changed
	flow/stage.sh $(ECO1)/cones $(ECO1)/cones/cones.odb $(BUILD)/final/final.odb $(BUILD)/synth/synth.v $(ECO1)/synth/synth.v $(ECO1)/changed/changed.txt $(SETTINGS) eco/cone_diff.py eco/cones.tcl -- \
	  sh -c 'python3 eco/cone_diff.py plan $(BUILD)/synth/synth.v $(ECO1)/synth/synth.v $(ECO1)/changed/changed.txt $(ECO1)/cones/plan.txt --prefix $(ECO1_PREFIX) --keep $(MODE_NETS) && \
	    env STAGE_DIR=$(ECO1)/cones PREFIX=$(ECO1_PREFIX) PLAN=$(ECO1)/cones/plan.txt INPUT=$(BUILD)/final/final.odb $(OPENROAD) eco/cones.tcl'

# Place the new cells among locked ones and route the changed nets globally on the released guides
eco1-place: eco1-cones
	flow/stage.sh $(ECO1)/place $(ECO1)/place/placed.odb $(ECO1)/cones/cones.odb $(ECO1)/cones/touched.txt $(SETTINGS) eco/place.tcl -- \
	  env STAGE_DIR=$(ECO1)/place PREFIX=$(ECO1_PREFIX) TOUCHED=$(ECO1)/cones/touched.txt INPUT=$(ECO1)/cones/cones.odb $(OPENROAD) eco/place.tcl

# Route in detail with the released route stage, which lays the nets that have guides and no wires
eco1-route: eco1-place
	flow/stage.sh $(ECO1)/route $(ECO1)/route/routed.odb $(ECO1)/place/placed.odb $(SETTINGS_ROUTE) flow/route.tcl -- \
	  env STAGE_DIR=$(ECO1)/route INPUT=$(ECO1)/place/placed.odb $(OPENROAD) flow/route.tcl

# Time every mode at both corners and repair hold where it misses, as the release's timing ECO does
eco1-repair: eco1-route
	flow/stage.sh $(ECO1)/repair $(ECO1)/repair/eco.odb $(ECO1)/route/routed.odb $(SETTINGS_ROUTE) $(SDC) flow/eco.sh flow/eco.tcl flow/eco_parasitics.tcl flow/eco_timing.tcl -- \
	  env STAGE_DIR=$(ECO1)/repair INPUT=$(ECO1)/route/routed.odb THREADS=$(ECO_THREADS) flow/eco.sh

# Put back the released fill where it still fits, then fill the rest, write the final database, netlist and GDS
eco1: eco1-repair
	flow/stage.sh $(ECO1)/refill $(ECO1)/refill/refill.odb $(ECO1)/repair/eco.odb $(ECO1)/place/fill.txt $(SETTINGS) eco/refill.tcl -- \
	  env STAGE_DIR=$(ECO1)/refill INPUT=$(ECO1)/repair/eco.odb FILL=$(ECO1)/place/fill.txt $(OPENROAD) eco/refill.tcl
	flow/stage.sh $(ECO1)/final $(ECO1)/final/final.gds $(ECO1)/refill/refill.odb $(BUILD)/scan/chains.txt $(SETTINGS) flow/finish.tcl flow/check_chains.tcl flow/stream_gds.py -- \
	  env STAGE_DIR=$(ECO1)/final INPUT=$(ECO1)/refill/refill.odb CHAINS=$(BUILD)/scan/chains.txt $(OPENROAD) flow/finish.tcl

# Sign off revision 1.1 alone, then its own checks
signoff-eco1: eco1
	signoff run signoff/mesquite_eco1.toml $(SIGNOFF_ECO1_ARGS); status=$$?; $(MAKE) -k checks-1.1 || status=1; exit $$status

# Time the revision 1.1 models alone against flat timing of its final layout
readback-eco1: views-eco1
	env VIEWS=$(ECO1)/views INPUT=$(ECO1)/final/final.odb OUT=$(ECO1)/readback OPENROAD="$(OPENROAD)" scripts/liberty_readback.sh

# Draw the revision 1.1 layout from its GDS, and the new cells over a faint copy of it
picture-eco1: eco1
	python3 flow/gds_image.py $(ECO1)/final/final.gds $(ECO1)/final/layout.png 480
	python3 eco/eco_image.py $(ECO1)/final/final.gds $(ECO1)/final/final.def $(ECO1_PREFIX) $(ECO1)/final/eco_cells.png 480

# Write the hand-off views of revision 1.1 from the ECO's final database
views-eco1: eco1
	flow/stage.sh $(ECO1)/views $(ECO1)/views/views.txt $(ECO1)/final/final.odb $(ECO1)/final/final.gds $(ECO1)/final/final.v $(BUILD)/scan/chains.txt $(SETTINGS) $(SDC) flow/views.tcl flow/views.sh flow/check_chains.tcl -- \
	  env STAGE_DIR=$(ECO1)/views INPUT=$(ECO1)/final/final.odb GDS=$(ECO1)/final/final.gds NETLIST=$(ECO1)/final/final.v CHAINS=$(BUILD)/scan/chains.txt TOP=$(TOP) OPENROAD="$(OPENROAD)" flow/views.sh
	@cat $(ECO1)/views/views.txt

# Run the landing checks: sources, bench, coverage and mutants of both revisions, the log counter proof, the flow through placement, constraints and taps, floorplan
# The goals, which include the die outline, are judged by the complete run, since only its layout checks measure the die.
ci:
	signoff run signoff/mesquite.toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco1-source
	signoff run signoff/mesquite_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1
	$(MAKE) check-log-proof
	$(MAKE) place
	signoff run signoff/mesquite.toml --early $(BUILD)/place/placed.odb
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
