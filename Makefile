# sts_fpv build

all: place-both

include tools/tools.mk
include tb/bench.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Layout flow
FLOW_THREADS ?= 8
VARIANT ?= base
FLOW_NETLIST ?= $(SYNTH_NETLIST)
SHIFT_SDC ?= constraints/shift.sdc
BANK_VIEW ?= build/flow/views/$(SRAM_NAME)_TT_1p8V_25C.lib
BANK_ABSTRACT ?= build/flow/views/$(SRAM_NAME)_antenna.lef
FLOW_SCRIPTS = flow/settings.tcl flow/variant/%.tcl
FLOW_INPUTS = $(FUNC_SDC) $(SHIFT_SDC) constraints/environment.sdc $(BANK_VIEW)
STAGES = floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route eco finish
OPENROAD ?= openroad
PYTHON_EXE ?= python3

.PHONY: all $(STAGES) place place-both route final gds views flow-ci check-floorplan check-floorplan-faults placement-image flow-clean FORCE
.PHONY: check-clock-tree check-clock-tree-faults layout-image check-pins-faults check-routed-floorplan
.PHONY: pin-plans check-pin-plan-faults eco handoff check-equivalence-final check-outline-fault

$(filter-out finish,$(STAGES)): %: build/flow/$(VARIANT)/%.odb
place: detail_place
route: detail_route
finish final: build/flow/$(VARIANT)/final.odb
gds: build/flow/$(VARIANT)/final.gds
place-both:
	$(MAKE) place VARIANT=base
	$(MAKE) place VARIANT=b0

# Bank timing view for the flow
$(BANK_VIEW): scripts/bank_lib.sh $(SRAM_LIB)
	bash scripts/bank_lib.sh $(SRAM_LIB) $@

# Bank abstract with antenna values for routing
$(BANK_ABSTRACT): scripts/bank_lef.sh $(SRAM_LEF)
	bash scripts/bank_lef.sh $(SRAM_LEF) $@

# Stage rules
# Run a stage again only when the content of an input changes. The digest
# file of its inputs keeps its date while the digests stay the same.
define flow_stage
build/flow/%/$(1).sum: flow/$(1).tcl $(FLOW_SCRIPTS) $(FLOW_INPUTS) $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/flow/%/$(if $(3),$(3),$(1)).odb: build/flow/%/$(1).sum
	@echo "flow: $$* $(1), $(FLOW_THREADS) threads"
	@start=$$$$(date +%s); \
	RESULTS_DIR=build/flow/$$* FLOW_VARIANT=$$* NUM_CORES=$(FLOW_THREADS) \
	NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) SRAM_LIB=$(BANK_VIEW) SRAM_LEF=$(BANK_ABSTRACT) \
	OPENROAD=$(OPENROAD) EXTRACT_SCRIPT=scripts/extract_corners.tcl \
	$$(PNR) flow/$(1).tcl > build/flow/$$*/$(1).log 2>&1 \
	  || { tail -20 build/flow/$$*/$(1).log; echo "flow: $$* $(1) failed, see build/flow/$$*/$(1).log"; exit 1; }; \
	grep -h "^$(1):" build/flow/$$*/$(1).log | grep -v "worst\|paths" || true; \
	echo "flow: $$* $(1) done in $$$$(( $$$$(date +%s) - start )) s"
endef

build/flow/%.odb check-floorplan-faults check-clock-tree check-clock-tree-faults: THREADS = $(FLOW_THREADS)

$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,pdn,build/flow/%/floorplan.odb))
$(eval $(call flow_stage,scan_swap,build/flow/%/pdn.odb))
$(eval $(call flow_stage,global_place,build/flow/%/scan_swap.odb))
$(eval $(call flow_stage,scan_stitch,build/flow/%/global_place.odb))
$(eval $(call flow_stage,detail_place,build/flow/%/scan_stitch.odb))
$(eval $(call flow_stage,cts,build/flow/%/detail_place.odb flow/clock_balance.tcl))
$(eval $(call flow_stage,global_route,build/flow/%/cts.odb scripts/stage_timing.tcl $(BANK_ABSTRACT)))
$(eval $(call flow_stage,detail_route,build/flow/%/global_route.odb))
$(eval $(call flow_stage,eco,build/flow/%/detail_route.odb scripts/stage_timing.tcl scripts/extract_corners.tcl flow/clock_balance.tcl))
$(eval $(call flow_stage,finish,build/flow/%/eco.odb,final))

# GDS of the final layout
# Pin shapes of the ports are copied onto the drawing datatype, where the
# wires of the chip's top end on them.
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

build/flow/%/final.gds: build/flow/%/final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py build/flow/$*/final.def $@ --tech $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) \
	  --cells $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds --cells $(SRAM_GDS) > build/flow/$*/gds.log 2>&1 \
	  || { cat build/flow/$*/gds.log; exit 1; }
	@cat build/flow/$*/gds.log

.SECONDARY:

# Hand-off views
# The abstract, netlists, parasitics and resolved constraints come from one
# session; each corner's timing view from a session of its own.
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_INPUTS = flow/views.tcl flow/settings.tcl flow/variant/%.tcl $(FLOW_INPUTS)
VIEW_RUN = RESULTS_DIR=build/flow/$* FLOW_VARIANT=$* NUM_CORES=$(FLOW_THREADS) VIEW_DIR=build/views/$* \
	NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) SRAM_LIB=$(BANK_VIEW) SRAM_LEF=$(BANK_ABSTRACT)

views: build/views/$(VARIANT)/sts_fpv.lef $(foreach c,$(VIEW_CORNERS),build/views/$(VARIANT)/sts_fpv_$(c).lib)

# Parasitics at sign-off's RC corners
# The open extractor that sign-off runs reads the routed DEF, one corner a
# session: max RC at ss, nominal at tt, min RC at ff.
EXTRACT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(BANK_ABSTRACT)
RC_ss_100C_1v60 = max
RC_tt_025C_1v80 = nom
RC_ff_n40C_1v95 = min

define view_parasitics
build/views/%/sts_fpv_$(1).spef: build/flow/%/final.odb scripts/extract_corners.tcl $$(BANK_ABSTRACT)
	@mkdir -p $$(@D)
	EXTRACT_LEFS="$$(EXTRACT_LEFS)" EXTRACT_DEF=build/flow/$$*/final.def EXTRACT_CORNERS="$$(RC_$(1)) $$@" \
	$$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/extract_corners.tcl > $$(@D)/extract_$(1).log 2>&1 \
	  || { tail -20 $$(@D)/extract_$(1).log; exit 1; }
	@grep "^extract:" $$(@D)/extract_$(1).log
endef
$(foreach c,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(c))))

build/views/%/sts_fpv.lef: build/flow/%/final.odb $(VIEW_INPUTS) $(foreach c,ss_100C_1v60 ff_n40C_1v95,build/views/%/sts_fpv_$(c).spef)
	@mkdir -p $(@D)
	$(VIEW_RUN) VIEW_PART=abstract $(PNR) flow/views.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -20 $(@D)/abstract.log; exit 1; }
	@grep "^views:" $(@D)/abstract.log

define view_corner
build/views/%/sts_fpv_$(1).lib: build/views/%/sts_fpv.lef build/views/%/sts_fpv_$(1).spef
	$$(VIEW_RUN) VIEW_PART=$(1) $$(PNR) flow/views.tcl > $$(@D)/$(1).log 2>&1 \
	  || { tail -20 $$(@D)/$(1).log; exit 1; }
	@grep "^views:" $$(@D)/$(1).log
endef
$(foreach c,$(VIEW_CORNERS),$(eval $(call view_corner,$(c))))

# Floorplan and scan check
check-floorplan: build/flow/$(VARIANT)/detail_place.odb
	scripts/check_floorplan build/flow/$(VARIANT)/detail_place.def --variant $(VARIANT) \
	  $(if $(filter-out base,$(VARIANT)),--match-pins build/flow/base/detail_place.def)

# The check must fail on a layout with known faults
check-floorplan-faults: build/flow/base/detail_place.odb
	@echo "check: applying tests/cases/floorplan_faults.tcl to the base placement"
	rm -f build/flow/base/faults.def
	RESULTS_DIR=build/flow/base FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
	NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) SRAM_LIB=$(BANK_VIEW) \
	$(PNR) tests/cases/floorplan_faults.tcl > build/flow/base/faults.log 2>&1
	@status=0; scripts/check_floorplan build/flow/base/faults.def --variant base \
	  --settings tests/cases/floorplan_faults_settings.tcl > build/flow/base/faults.check || status=$$?; \
	cat build/flow/base/faults.check; \
	if [ $$status -ne 1 ]; then echo "check: expected exit 1, got $$status"; exit 1; fi; \
	missing=0; while read -r line; do \
	  grep -qF "FAIL $$line" build/flow/base/faults.check || { echo "check: no failure for '$$line'"; missing=1; }; \
	done < tests/cases/floorplan_faults.expected; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "check: every planted fault was found"

# Clock tree check
# The routed tree is timed with each corner's sign-off parasitics.
check-clock-tree: build/flow/$(VARIANT)/final.odb $(foreach c,$(VIEW_CORNERS),build/views/$(VARIANT)/sts_fpv_$(c).spef)
	scripts/check_clock_tree build/flow/$(VARIANT)/final.def --timer "$(PNR)" \
	  --spef-dir build/views/$(VARIANT) --tree-report build/flow/$(VARIANT)/clock_tree.rpt \
	  --name $(VARIANT) --pending signoff/pending

# The check must fail on a tree with known faults
check-clock-tree-faults: build/flow/base/cts.odb
	@echo "check: applying tests/cases/clock_tree_faults.tcl to the base clock tree"
	rm -f build/flow/base/clock_faults.def build/flow/base/clock_faults.tree
	RESULTS_DIR=build/flow/base FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
	NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) SRAM_LIB=$(BANK_VIEW) SRAM_LEF=$(BANK_ABSTRACT) \
	$(PNR) tests/cases/clock_tree_faults.tcl > build/flow/base/clock_faults.log 2>&1
	printf '%s\n' "clock_tree:faults:ss_skew the planted skew stays open" \
	  "clock_tree:faults:spare_item a row that names no item" > build/flow/base/clock_faults.open
	@status=0; scripts/check_clock_tree build/flow/base/clock_faults.def --timer "$(PNR)" \
	  --tree-report build/flow/base/clock_faults.tree --name faults --pending build/flow/base/clock_faults.open \
	  > build/flow/base/clock_faults.check || status=$$?; \
	cat build/flow/base/clock_faults.check; \
	if [ $$status -ne 1 ]; then echo "check: expected exit 1, got $$status"; exit 1; fi; \
	for label in "FAIL ss_100C_1v60 insertion delay" "OPEN ss_100C_1v60 skew" "FAIL no flop within" \
	    "FAIL clk tree holds only clock buffers" "FAIL open row clock_tree:faults:spare_item"; do \
	  grep -q "$$label" build/flow/base/clock_faults.check || { echo "check: no '$$label'"; exit 1; }; \
	done; \
	swapped=$$(sed -n 's/^clock_tree_faults: \(.*\) swapped to .*/\1/p' build/flow/base/clock_faults.log); \
	awk -v cell="$$swapped" '/^Cells other than/ {listed = 1} /^$$/ {listed = 0} listed && $$2 == cell {found = 1} END {exit !found}' \
	  build/flow/base/clock_faults.tree || { echo "check: the swapped clock buffer '$$swapped' is not among the other cells"; exit 1; }; \
	echo "check: every planted clock fault was found"

# Picture of the routed layout
layout-image: doc/images/layout.png doc/images/layout-b0.png

doc/images/layout.png: build/flow/base/final.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/flow/base/final.def IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/image.tcl > build/flow/base/layout_image.log 2>&1
	@echo "flow: wrote $@"

# Pictures of the clock trees
.PHONY: clock-tree-images

clock-tree-images: doc/images/clock-tree-base.png doc/images/clock-tree-b0.png

doc/images/clock-tree-%.png: build/flow/%/final.odb scripts/clock_tree_image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/clock_tree_image.py build/flow/$*/final.def \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) --name $* --output $@

# The floorplan must stop on a netlist that no longer fits the outline
# A copy of the flow expects 30% growth in place of the measured 20%, as a
# larger netlist would need.
check-outline-fault: $(FLOW_NETLIST) $(BANK_VIEW)
	rm -rf build/outline-fault
	mkdir -p build/outline-fault
	cp -r flow build/outline-fault/
	sed -i 's/^set growth_allowance .*/set growth_allowance 0.30/' build/outline-fault/flow/settings.tcl
	@status=0; RESULTS_DIR=build/outline-fault FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
	NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) SRAM_LIB=$(BANK_VIEW) \
	$(PNR) build/outline-fault/flow/floorplan.tcl > build/outline-fault/floorplan.log 2>&1 || status=$$?; \
	grep "expected routed utilization\|more than one point" build/outline-fault/floorplan.log; \
	if [ $$status -eq 0 ]; then echo "check: the floorplan accepted a netlist 8% too large"; exit 1; fi; \
	grep -q "more than one point from 40.0%" build/outline-fault/floorplan.log \
	  || { echo "check: the floorplan stopped for another reason"; exit 1; }; \
	echo "check: the floorplan stopped on the oversized netlist"

# Base outline for CI
flow-ci: check-floorplan check-floorplan-faults check-outline-fault

# The pin comparison must fail on a base with moved pins
check-pins-faults: build/flow/base/detail_place.odb build/flow/b0/detail_place.odb
	python3 tests/cases/pin_faults.py build/flow/base/detail_place.def build/flow/base/pin_faults.def
	@status=0; scripts/check_floorplan build/flow/b0/detail_place.def --variant b0 \
	  --match-pins build/flow/base/pin_faults.def > build/flow/b0/pin_faults.check || status=$$?; \
	grep "pins keep" build/flow/b0/pin_faults.check; \
	if [ $$status -ne 1 ]; then echo "check: expected exit 1, got $$status"; exit 1; fi; \
	for label in "west, east and south pins keep" "north pins keep x"; do \
	  grep -q "FAIL $$label" build/flow/b0/pin_faults.check || { echo "check: no failure for '$$label'"; exit 1; }; \
	done; \
	echo "check: every planted pin fault was found"

# Floorplan, scan and pin checks on the routed layout
# Both outlines are held to the committed pin plans: the base to its own,
# the smaller outline to the base's on three edges and to its own.
check-routed-floorplan: build/flow/$(VARIANT)/final.odb
	scripts/check_floorplan build/flow/$(VARIANT)/final.def --variant $(VARIANT) --stage routed \
	  --pin-plan doc/pins/sts_fpv_base.csv $(if $(filter-out base,$(VARIANT)),--pin-plan doc/pins/sts_fpv_$(VARIANT).csv)

# Pin plans of the routed outlines
# Generated files: run this after a layout run that moves pins, and commit
# the result with the run's name.
PLAN_RUN ?= unnamed
PLAN_COMMIT ?= $(shell git describe --always --dirty)
pin-plans: build/flow/base/final.odb build/flow/b0/final.odb
	@mkdir -p doc/pins
	for variant in base b0; do \
	  scripts/write_pin_plan build/flow/$$variant/final.def --run $(PLAN_RUN) --commit $(PLAN_COMMIT) \
	    --output doc/pins/sts_fpv_$$variant.csv || exit 1; \
	done

# The plan comparison must fail on planted pin and plan faults
check-pin-plan-faults: build/flow/base/final.odb build/flow/b0/final.odb
	@for variant in base b0; do \
	  echo "check: planting pin plan faults in the routed $$variant layout"; \
	  python3 tests/cases/pin_plan_faults.py build/flow/$$variant/final.def doc/pins/sts_fpv_base.csv \
	    build/flow/$$variant/pin_plan_faults.def build/flow/$$variant/pin_plan_faults.csv || exit 1; \
	  status=0; scripts/check_floorplan build/flow/$$variant/pin_plan_faults.def --variant $$variant --stage routed \
	    --pin-plan build/flow/$$variant/pin_plan_faults.csv > build/flow/$$variant/pin_plan_faults.check || status=$$?; \
	  grep "FAIL" build/flow/$$variant/pin_plan_faults.check; \
	  if [ $$status -ne 1 ]; then echo "check: expected exit 1 on $$variant, got $$status"; exit 1; fi; \
	  while read -r label; do \
	    grep -qF "FAIL $$label" build/flow/$$variant/pin_plan_faults.check \
	      || { echo "check: no failure for '$$label' on $$variant"; exit 1; }; \
	  done < tests/cases/pin_plan_faults.expected; \
	done; \
	echo "check: every planted pin plan fault was found"

# Routed base for the full run
check-route: check-clock-tree check-clock-tree-faults check-routed-floorplan check-pin-plan-faults

# Picture of the placement
placement-image: doc/images/placement.png

doc/images/layout-b0.png: build/flow/b0/final.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/flow/b0/final.def IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/image.tcl > build/flow/b0/layout_image.log 2>&1
	@echo "flow: wrote $@"

doc/images/placement.png: build/flow/base/detail_place.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=build/flow/base/detail_place.def IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/image.tcl > build/flow/base/image.log 2>&1
	@echo "flow: wrote $@"

flow-clean:
	rm -rf build/flow/base build/flow/b0

# Continuous integration
# The test command: the function checks, the bench at 128 taps, both
# placements with their floorplan checks, equivalence of the placed netlist
# and the early sign-off of both outlines.
CI_DIR ?= build/ci

.PHONY: check check-function check-bench-taps128 check-place check-equivalence check-early

check: tools-check check-function check-bench-taps128 check-place check-equivalence check-early
	@echo "check: passed"

check-function:
	@echo "check: lock, design, bench, coverage and mutants"
	signoff run signoff/sts_fpv.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The sign-off bench runs at the built 96 taps; the largest tap count is
# held to the same runs here.
check-bench-taps128:
	@echo "check: bench at 128 taps"
	$(MAKE) -f tb/bench.mk bench-taps128 BENCH_THREADS=4

check-place:
	$(MAKE) flow-ci
	$(MAKE) place VARIANT=b0
	$(MAKE) check-floorplan VARIANT=b0
	$(MAKE) check-pins-faults

check-equivalence: build/flow/base/detail_place.odb
	$(MAKE) equivalence NETLIST=build/flow/base/detail_place.v EQ_DIR=$(CI_DIR)/equivalence

check-early: build/flow/base/detail_place.odb build/flow/b0/detail_place.odb $(BANK_ABSTRACT)
	signoff run signoff/sts_fpv.toml --early build/flow/base/detail_place.def --out $(CI_DIR)/early-base
	signoff run signoff/sts_fpv_b0.toml --early build/flow/b0/detail_place.def --out $(CI_DIR)/early-b0

FORCE:

# Own netlist checks
# Scan shift through every chain and a four-state reset, on the final netlist
# with the kit's cell models. They run in the full sign-off run, not in CI.
NETLIST_CHECK_DIR ?= build/netlist
NETLIST_FAULT_DIR = $(NETLIST_CHECK_DIR)/faults
NETLIST_CHECK_ARGS = --simulator "$(SIM_NETLIST)" --cells "$(CELL_MODELS)" --bank-model tb/sram_model.sv

.PHONY: check-netlist check-scan check-scan-faults check-reset-x check-reset-x-faults

check-netlist:
	$(MAKE) check-scan VARIANT=base
	$(MAKE) check-scan-faults
	$(MAKE) check-reset-x VARIANT=base
	$(MAKE) check-reset-x-faults
	$(MAKE) check-scan VARIANT=b0
	$(MAKE) check-reset-x VARIANT=b0

check-scan: build/flow/$(VARIANT)/final.v
	scripts/check_scan_shift $< --stitch-log build/flow/$(VARIANT)/scan_stitch.log \
	  $(NETLIST_CHECK_ARGS) --work $(NETLIST_CHECK_DIR)/$(VARIANT)

check-reset-x: build/flow/$(VARIANT)/final.v
	scripts/check_reset_x $< $(NETLIST_CHECK_ARGS) --work $(NETLIST_CHECK_DIR)/$(VARIANT)

# The scan check must fail on a chain with two shift inputs swapped
check-scan-faults: build/flow/base/final.v
	@mkdir -p $(NETLIST_FAULT_DIR)
	tests/cases/netlist_faults.py scan-break $< $(NETLIST_FAULT_DIR)/scan_break.v \
	  | tee $(NETLIST_FAULT_DIR)/scan_break.log
	@status=0; scripts/check_scan_shift $(NETLIST_FAULT_DIR)/scan_break.v --stitch-log build/flow/base/scan_stitch.log \
	  $(NETLIST_CHECK_ARGS) --work $(NETLIST_FAULT_DIR) > $(NETLIST_FAULT_DIR)/scan_break.check || status=$$?; \
	cat $(NETLIST_FAULT_DIR)/scan_break.check; \
	if [ $$status -ne 1 ]; then echo "check: expected exit 1, got $$status"; exit 1; fi; \
	broken=$$(sed -n 's/.*chain \([0-9]*\) should measure \([0-9]*\)$$/chain \1 length \2/p' $(NETLIST_FAULT_DIR)/scan_break.log); \
	grep -q "FAIL $$broken " $(NETLIST_FAULT_DIR)/scan_break.check || { echo "check: no failure for '$$broken'"; exit 1; }; \
	if [ $$(grep -c FAIL $(NETLIST_FAULT_DIR)/scan_break.check) -ne 1 ]; then echo "check: an unbroken chain failed"; exit 1; fi; \
	echo "check: the broken chain was found"

# The reset check must fail when the flop behind res_valid has no reset
check-reset-x-faults: build/flow/base/final.v
	@mkdir -p $(NETLIST_FAULT_DIR)
	tests/cases/netlist_faults.py reset-tie --output res_valid $< $(NETLIST_FAULT_DIR)/reset_tie.v
	@status=0; scripts/check_reset_x $(NETLIST_FAULT_DIR)/reset_tie.v $(NETLIST_CHECK_ARGS) --work $(NETLIST_FAULT_DIR) \
	  > $(NETLIST_FAULT_DIR)/reset_tie.check || status=$$?; \
	cat $(NETLIST_FAULT_DIR)/reset_tie.check; \
	if [ $$status -ne 1 ]; then echo "check: expected exit 1, got $$status"; exit 1; fi; \
	grep -q "FAIL res_valid is x after reset" $(NETLIST_FAULT_DIR)/reset_tie.check \
	  || { echo "check: no failure for res_valid"; exit 1; }; \
	echo "check: the unknown res_valid was found"

# Equivalence of the routed netlist
# The netlist after the timing ECO and fill, against the RTL.
check-equivalence-final: build/flow/$(VARIANT)/final.odb
	$(MAKE) equivalence NETLIST=build/flow/$(VARIANT)/final.v EQ_DIR=build/eq-final-$(VARIANT)

# The equivalence runs merge the clock gate clones into their gates first;
# the merge must refuse a clone on another enable or a tied test enable.
.PHONY: check-gate-clone-merge-faults
check-gate-clone-merge-faults: build/flow/base/final.odb
	@for fault in enable-swapped test-enable-low; do \
	  dir=build/clone-merge-faults/$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  cp build/flow/base/final.def build/flow/base/final.v $$dir/; \
	  python3 tests/cases/l2_clone_faults.py $$fault $$dir/final.def > $$dir/plant.log 2>&1 \
	    || { cat $$dir/plant.log; echo "clone merge faults: could not plant $$fault"; exit 1; }; \
	  if python3 scripts/merge_gate_clones.py $$dir/final.v $$dir/merged.v > $$dir/merge.log 2>&1; then \
	    cat $$dir/merge.log; echo "clone merge faults: FAIL, $$fault was merged"; exit 1; \
	  fi; \
	  grep "refused" $$dir/merge.log | head -1; echo "clone merge faults: $$fault refused"; \
	done

# Sign-off
# Rebuild both outlines to GDS side by side, then sign off both
# configurations side by side beside the project's own layout and netlist
# checks, and pack the release.
# The sign-off runs write runs/signoff.csv at their ends, so record figures
# (--record) from one configuration at a time, with its signoff-run target.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 3
# At most two sign-off runs go beside the own checks: each run holds about
# 5.5 GB, and one tile of its routing rule check 8 GB, on a 47 GB machine.
SIGNOFF_PARALLEL ?= 3
SIGNOFF_VARIANTS = base b0
SIGNOFF_NAME_base = sts_fpv
SIGNOFF_NAME_b0 = sts_fpv_b0

.PHONY: signoff signoff-layout-base signoff-layout-b0 signoff-own $(addprefix signoff-run-,$(SIGNOFF_VARIANTS))

# A failing check or sign-off run fails the target, but only after every
# other one has run and the hand-off has been packed with the verdicts.
signoff:
	$(MAKE) $(FLOW_NETLIST) $(BANK_VIEW) $(BANK_ABSTRACT)
	$(MAKE) -j 2 signoff-layout-base signoff-layout-b0
	status=0; $(MAKE) -k -j $(SIGNOFF_PARALLEL) signoff-own $(addprefix signoff-run-,$(SIGNOFF_VARIANTS)) || status=1; \
	$(MAKE) handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check or sign-off run failed, see above"; fi; \
	exit $$status

signoff-layout-base signoff-layout-b0:
	$(MAKE) final gds VARIANT=$(@:signoff-layout-%=%)

# The own checks run one after the other, since two makes that reach the
# same outline's stage rules would race on its digest files.
signoff-own:
	$(MAKE) check-route FLOW_THREADS=2
	$(MAKE) check-clock-tree check-routed-floorplan VARIANT=b0 FLOW_THREADS=2
	$(MAKE) check-gate-clone-merge-faults
	$(MAKE) check-equivalence-final VARIANT=base THREADS=2
	$(MAKE) check-equivalence-final VARIANT=b0 THREADS=2
	$(MAKE) check-netlist THREADS=2
	$(MAKE) views VARIANT=base FLOW_THREADS=2
	$(MAKE) views VARIANT=b0 FLOW_THREADS=2

$(addprefix signoff-run-,$(SIGNOFF_VARIANTS)): signoff-run-%:
	signoff run signoff/$(SIGNOFF_NAME_$*).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$(SIGNOFF_NAME_$*)

# Hand-off package
# One folder for each outline (base, b0), with a
# manifest of checksums that names the commit and the sign-off run, and
# holds the layout to the one signed off. The
# excerpt is written from the packed report, so it is of the same run.
HANDOFF_DIR ?= build/handoff
SIGNOFF_RUN ?=

handoff:
	$(MAKE) handoff-outline VARIANT=base
	$(MAKE) handoff-outline VARIANT=b0

.PHONY: handoff-outline
handoff-outline: views
	rm -rf $(HANDOFF_DIR)/$(VARIANT)
	mkdir -p $(addprefix $(HANDOFF_DIR)/$(VARIANT)/,layout views constraints records)
	cp build/flow/$(VARIANT)/final.gds $(HANDOFF_DIR)/$(VARIANT)/layout/sts_fpv.gds
	cp build/flow/$(VARIANT)/final.def $(HANDOFF_DIR)/$(VARIANT)/layout/sts_fpv.def
	cp build/flow/$(VARIANT)/final.odb $(HANDOFF_DIR)/$(VARIANT)/layout/sts_fpv.odb
	cp doc/pins/sts_fpv_$(VARIANT).csv $(HANDOFF_DIR)/$(VARIANT)/layout/sts_fpv_pins.csv
	cp build/views/$(VARIANT)/sts_fpv.lef build/views/$(VARIANT)/sts_fpv.v build/views/$(VARIANT)/sts_fpv_pg.v \
	  $(foreach c,$(VIEW_CORNERS),build/views/$(VARIANT)/sts_fpv_$(c).lib build/views/$(VARIANT)/sts_fpv_$(c).spef) \
	  $(HANDOFF_DIR)/$(VARIANT)/views/
	cp build/views/$(VARIANT)/sts_fpv_func.sdc build/views/$(VARIANT)/sts_fpv_shift.sdc $(HANDOFF_DIR)/$(VARIANT)/constraints/
	cp $(SIGNOFF_DIR)/$(SIGNOFF_NAME_$(VARIANT))/report.json $(HANDOFF_DIR)/$(VARIANT)/records/signoff_report.json
	scripts/write_signoff_excerpt $(SIGNOFF_DIR)/$(SIGNOFF_NAME_$(VARIANT))/report.json \
	  --title "Excerpt of the sign-off run $(if $(SIGNOFF_RUN),$(SIGNOFF_RUN) )of $(SIGNOFF_NAME_$(VARIANT)) at commit $$(git describe --always --dirty)." \
	  > $(HANDOFF_DIR)/$(VARIANT)/records/$(SIGNOFF_NAME_$(VARIANT)).txt
	cp runs/runs.csv $(HANDOFF_DIR)/$(VARIANT)/records/
	scripts/write_manifest $(HANDOFF_DIR)/$(VARIANT) --report $(SIGNOFF_DIR)/$(SIGNOFF_NAME_$(VARIANT))/report.json \
	  --run "$(SIGNOFF_RUN)" --signed layout/sts_fpv.gds=build/flow/$(VARIANT)/final.gds \
	  --signed layout/sts_fpv.def=build/flow/$(VARIANT)/final.def
