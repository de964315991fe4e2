# ============================================================================
# Makefile    Implementation flow of rld_top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS     ?= 8
CONTEXTS    ?= 32
BUILD       ?= build/rld
RTL_FILES   ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE    ?= constraints/rld_func.sdc
OPENROAD    ?= openroad
YOSYS       ?= yosys
SIGNOFF     ?= signoff

TOP         := rld_top
FLOW_DIR    := $(CURDIR)/flow
SETTINGS    := flow/settings.tcl flow/open.tcl flow/checks.tcl flow/report.tcl

export THREADS CONTEXTS RTL_FILES SDC_FILE FLOW_DIR
export OMP_NUM_THREADS := $(THREADS)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB  := $(BUILD)/floorplan/$(TOP).odb
SCAN_DB       := $(BUILD)/scan/$(TOP).odb
PDN_DB        := $(BUILD)/pdn/$(TOP).odb
PLACE_DB      := $(BUILD)/place/$(TOP).odb

# Each stage reads the previous stage's database and writes its own
run_openroad = mkdir -p $(BUILD)/$(1) && start=$$(date +%s) && \
	STAGE_DIR=$(BUILD)/$(1) INPUT_DB=$(2) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(1).tcl \
	> $(BUILD)/$(1)/$(1).log 2>&1 || (tail -25 $(BUILD)/$(1)/$(1).log; exit 1); \
	grep -E "^$(1):" $(BUILD)/$(1)/$(1).log; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/$(1).log

.PHONY: all synth floorplan scan pdn place check image early clean

all: place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

$(SYNTH_NETLIST): $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl
	mkdir -p $(BUILD)/synth
	STAGE_DIR=$(BUILD)/synth REPORT_DIR=$(BUILD)/synth \
	$(YOSYS) -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	cat $(BUILD)/synth/synth_stat.txt | grep -E "cells|Chip area" | head -3

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(SDC_FILE) flow/floorplan.tcl $(SETTINGS)
	$(call run_openroad,floorplan,$(SYNTH_NETLIST))

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan.tcl $(SETTINGS)
	$(call run_openroad,scan,$(FLOORPLAN_DB))

$(PDN_DB): $(SCAN_DB) flow/pdn.tcl $(SETTINGS)
	$(call run_openroad,pdn,$(SCAN_DB))

$(PLACE_DB): $(PDN_DB) flow/place.tcl flow/scan_stitch.tcl $(SETTINGS)
	$(call run_openroad,place,$(PDN_DB))

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
check: $(PLACE_DB)
	INPUT_DB=$(PLACE_DB) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	scripts/check_floorplan.tcl

image: $(PLACE_DB)
	STAGE_DIR=$(BUILD)/place INPUT_DB=$(PLACE_DB) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -gui -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1

early: $(PLACE_DB)
	$(SIGNOFF) run signoff/rld.toml --early $(PLACE_DB)

clean:
	rm -rf $(BUILD)
