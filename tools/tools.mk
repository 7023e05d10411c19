# Tool commands and recipes

THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN ?= poppy sim --threads $(THREADS)
EQCHECK ?= eqcheck

# Sources and views
TOP ?= sts_fpv
RTL_FILES ?= rtl/sts_fpv_pkg.sv $(filter-out rtl/sts_fpv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_NAME ?= sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FUNC_SDC ?= constraints/func.sdc

# Port-budget procedures of the sign-off command, which lie beside it
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_EFFORT ?= medium
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): .SHELLFLAGS := -o pipefail -c
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(wildcard constraints/*.sdc)
	@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files, $(THREADS) threads"
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) \
	SIGNOFF_HOME=$(SIGNOFF_HOME) \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "synthesis: wrote $@"

# Equivalence
NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= build/eq
EQ_BUDGET ?= 3600

.PHONY: equivalence
equivalence: $(NETLIST)
	SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" TOP=$(TOP) RTL_FILES="$(RTL_FILES)" \
	CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	EQ_BUDGET=$(EQ_BUDGET) THREADS=$(THREADS) \
	bash tools/eqcheck.sh $(NETLIST) $(EQ_DIR)

# Tool presence
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$($$tool --version 2>&1 | head -1)"; \
	done

# Testbench runs in the simulator
SIM_BENCH ?= $(SIM_RUN) --timescale 1ns/1ps --top

# Netlist runs in the simulator, from unknown state with the cells' timing off
SIM_NETLIST ?= $(SIM_RUN) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify --top
