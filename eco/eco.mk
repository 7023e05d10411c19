# Late change 1 (release 1.1): the CIR saturation flag as an ECO
#
# The flag has since been folded into rtl/, model/ and tb/, and the layouts
# are built with it, so this file is no longer included by the Makefile and
# nothing in the build or CI reads eco/. It runs as written at commit
# 90e0fce, where the Makefile includes it, the ECO's sign-off configurations
# (now in eco/signoff/) sit in signoff/ and its variant files (now in
# eco/variant/) in flow/variant/.
#
# At that commit rtl/, model/ and tb/ are release 1.0's. The change is a set of patches under
# eco/, applied here to a copy; the copy is synthesized as the equivalence
# reference of the ECO layouts, and its bench and model are the release 1.1
# bench and model.

ECO_NAME = eco1
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL = $(ECO_SRC)/rtl/sts_fpv_pkg.sv $(filter-out $(ECO_SRC)/rtl/sts_fpv_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SYNTH_DIR = $(ECO_DIR)/synth

.PHONY: eco-src eco-synth eco-bench

# Patched copy
# Rebuilt whenever a patch or a released source changes.
eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.sh tb/*.mk)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	  echo "eco: applying $$p"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$p || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: a patch left rejects"; exit 1; fi
	touch $@

# Synthesis of the patched copy, the reference of the ECO layouts
# The netlist's own rule comes from the synthesis include, run on the copy.
eco-synth: $(ECO_SRC)/.applied
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# Bench of the patched copy
# The release bench build reads the released package, so the copy's must
# equal it.
ECO_BENCH_RUNS ?= normal:1 normal:2 workload:3 resets:4 registers:5 fullscale:6 search:7 \
                  backpressure:8 stream:9 readback:10 saturation:11

eco-bench: $(ECO_SRC)/.applied
	@cmp -s rtl/sts_fpv_pkg.sv $(ECO_SRC)/rtl/sts_fpv_pkg.sv \
	  || { echo "eco: the patch changes the package, which the bench build does not read"; exit 1; }
	$(MAKE) -f tb/bench.mk bench BENCH_DIR=$(ECO_DIR)/bench \
	  RTL_FILES="$(filter-out $(ECO_SRC)/rtl/sts_fpv_pkg.sv,$(ECO_RTL))" \
	  BENCH_FILES="$(addprefix $(ECO_SRC)/,tb/sram_model.sv model/sts_fpv_model_pkg.sv model/sts_fpv_stream_pkg.sv tb/sts_fpv_tb_pkg.sv tb/sts_fpv_tb.sv)" \
	  BENCH_RUNS="$(ECO_BENCH_RUNS)"

# ECO layouts
# The functional ECO runs on each outline's routed release database after its
# timing ECO stage, and writes the routed database that the release's own
# timing ECO, finish, GDS and view stages then take up in build/flow/V_eco1.
# Its variant settings allow delay cells alone for hold.
ECO_START_STAGE = eco

.PHONY: eco1-layout

eco1-layout: build/flow/$(VARIANT)_eco1/final.gds

build/flow/%_eco1/eco1.sum: eco/eco1.tcl $(FLOW_SCRIPTS) flow/variant/%_eco1.tcl $(FLOW_INPUTS) \
    build/flow/%/$(ECO_START_STAGE).odb scripts/stage_timing.tcl scripts/extract_corners.tcl scripts/clock_arrivals.tcl FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) build/flow/$*/scan_stitch.log > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/flow/%_eco1/detail_route.odb: build/flow/%_eco1/eco1.sum
	@echo "flow: $*_eco1 saturation flag ECO on the $* release database, $(FLOW_THREADS) threads"
	@start=$$(date +%s); \
	RESULTS_DIR=build/flow/$*_eco1 FLOW_VARIANT=$*_eco1 NUM_CORES=$(FLOW_THREADS) \
	ECO_START=build/flow/$*/$(ECO_START_STAGE).odb ECO_STITCH_LOG=build/flow/$*/scan_stitch.log \
	NETLIST=$(FLOW_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) SRAM_LIB=$(BANK_VIEW) SRAM_LEF=$(BANK_ABSTRACT) \
	OPENROAD=$(OPENROAD) EXTRACT_SCRIPT=scripts/extract_corners.tcl \
	$(PNR) eco/eco1.tcl > build/flow/$*_eco1/eco1.log 2>&1 \
	  || { tail -20 build/flow/$*_eco1/eco1.log; echo "flow: $*_eco1 ECO failed, see build/flow/$*_eco1/eco1.log"; exit 1; }; \
	grep -h "^eco1:" build/flow/$*_eco1/eco1.log | grep -v "worst\|paths" || true; \
	echo "flow: $*_eco1 ECO done in $$(( $$(date +%s) - start )) s"

# Equivalence of an ECO netlist with the patched RTL
ECO_EQ_NETLIST ?= build/flow/$(VARIANT)_eco1/final.v

.PHONY: eco1-equivalence

eco1-equivalence: $(ECO_SRC)/.applied
	$(MAKE) equivalence NETLIST=$(ECO_EQ_NETLIST) EQ_DIR=build/eq-$(VARIANT)_eco1 \
	  RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# Pictures of the ECO layouts, with the added cells marked
.PHONY: eco1-images

eco1-images: doc/images/layout-base-eco1.png doc/images/layout-b0-eco1.png

doc/images/layout-%-eco1.png: build/flow/%_eco1/final.gds eco/image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/image.py build/flow/$*_eco1/final.gds --def build/flow/$*_eco1/final.def \
	  --start build/flow/$*/final.def --output $@
