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
CTS_DB        := $(BUILD)/cts/$(TOP).odb
GRT_DB        := $(BUILD)/grt/$(TOP).odb
DRT_DB        := $(BUILD)/drt/$(TOP).odb
ECO_DB        := $(BUILD)/eco/$(TOP).odb
PINS_DB       := $(BUILD)/pins/$(TOP).odb
PORTCLK_DB    := $(BUILD)/portclk/$(TOP).odb
FINAL_DB      := $(BUILD)/final/$(TOP).odb
FINAL_GDS     := $(BUILD)/final/$(TOP).gds
PYTHON        ?= $(or $(PYTHON_EXE),python3)
# The flow's IHP SG13G2 platform, whose fitted wire RC the estimates use
FLOW_HOME     ?= /opt/orfs/flow
export FLOW_HOME

# Each stage reads the previous stage's database and writes its own into the
# folder named by the third argument, by default the stage's own name
run_openroad = mkdir -p $(BUILD)/$(or $(3),$(1)) && start=$$(date +%s) && \
	STAGE_DIR=$(BUILD)/$(or $(3),$(1)) INPUT_DB=$(2) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(1).tcl \
	> $(BUILD)/$(or $(3),$(1))/$(1).log 2>&1 || (tail -25 $(BUILD)/$(or $(3),$(1))/$(1).log; exit 1); \
	grep -E "^($(1)|$(or $(3),$(1)))[a-z-]*:" $(BUILD)/$(or $(3),$(1))/$(1).log || true; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(or $(3),$(1))/$(1).log

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A checkout laid anew gets new dates while the build folder survives, so no
# stage depends on a source file's date. Each stage depends on a stamp that
# holds the hashes of its inputs and settings and is rewritten only when they
# change, and on the previous stage's output.
synth_inputs     := $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl
floorplan_inputs := $(SDC_FILE) flow/floorplan.tcl $(SETTINGS)
scan_inputs      := $(SDC_FILE) flow/scan.tcl $(SETTINGS)
pdn_inputs       := $(SDC_FILE) flow/pdn.tcl $(SETTINGS)
place_inputs     := $(SDC_FILE) flow/place.tcl flow/scan_stitch.tcl flow/tie_share.tcl $(SETTINGS)
cts_inputs       := $(SDC_FILE) flow/cts.tcl flow/clock_tree.tcl flow/corners.tcl $(SETTINGS)
grt_inputs       := $(SDC_FILE) flow/grt.tcl flow/corners.tcl flow/routing.tcl $(SETTINGS)
drt_inputs       := $(SDC_FILE) flow/drt.tcl flow/antenna.tcl flow/routing.tcl $(SETTINGS)
eco_inputs       := $(SDC_FILE) flow/eco.tcl flow/antenna.tcl flow/extract.tcl flow/corners.tcl flow/routing.tcl $(SETTINGS)
ECO_ROUNDS       ?= 3
eco_settings     := ECO_ROUNDS=$(ECO_ROUNDS)
pins_inputs      := $(SDC_FILE) flow/pins.tcl flow/antenna.tcl flow/extract.tcl flow/corners.tcl flow/routing.tcl $(SETTINGS)
portclk_inputs   := $(SDC_FILE) flow/portclk.tcl flow/antenna.tcl flow/extract.tcl flow/corners.tcl flow/routing.tcl $(SETTINGS)
final_inputs     := $(SDC_FILE) flow/finish.tcl flow/extract.tcl flow/corners.tcl flow/routing.tcl $(SETTINGS)
gds_inputs       := flow/stream_gds.py
views_inputs     := constraints/rld_func.sdc constraints/rld_shift.sdc flow/views.tcl \
                    flow/views_sdc.tcl flow/views_abstract.tcl flow/view_checks.tcl \
                    scripts/check_views_physical.tcl scripts/check_views_timing.tcl \
                    scripts/check_views_gds.py $(SETTINGS)

# The kit's and the platform's files that the stages read from outside the
# checkout, and the tools' versions, are in every stamp too: a build on
# another kit, platform or tool release starts again from synthesis.
KIT_LIBS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FILES  := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(foreach macro,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                  $(KIT_LIBS)/sg13g2_sram/lef/$(macro).lef \
                  $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib \
                  $(KIT_LIBS)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib) \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
              $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TOOL_VERSIONS := $(shell $(OPENROAD) -version 2>&1 | head -1) / $(shell $(YOSYS) -V 2>&1 | head -1)

stamp = $(BUILD)/$(1)/inputs.sha256

$(BUILD)/%/inputs.sha256: FORCE
	@flow/stage_hash.sh $@ $($*_inputs) $(KIT_FILES) -- CONTEXTS=$(CONTEXTS) THREADS=$(THREADS) \
	SDC_FILE=$(SDC_FILE) 'TOOLS=$(TOOL_VERSIONS)' $($*_settings)

FORCE:

.PRECIOUS: $(BUILD)/%/inputs.sha256
.DELETE_ON_ERROR:

.PHONY: all synth floorplan scan pdn place cts grt drt eco pins portclk final gds views check image \
	route-image early signoff own-checks clean ci ci-function rf-equiv rf-test ring-test gate-test gate-probe gate-equiv \
	activity pn-check pn-model pn-rtl contexts-check FORCE

all: gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
drt: $(DRT_DB)
eco: $(ECO_DB)
pins: $(PINS_DB)
portclk: $(PORTCLK_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(SYNTH_NETLIST): $(call stamp,synth)
	mkdir -p $(BUILD)/synth
	STAGE_DIR=$(BUILD)/synth REPORT_DIR=$(BUILD)/synth \
	$(YOSYS) -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	cat $(BUILD)/synth/synth_stat.txt | grep -E "cells|Chip area" | head -3

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(call stamp,floorplan)
	$(call run_openroad,floorplan,$(SYNTH_NETLIST))

$(SCAN_DB): $(FLOORPLAN_DB) $(call stamp,scan)
	$(call run_openroad,scan,$(FLOORPLAN_DB))

$(PDN_DB): $(SCAN_DB) $(call stamp,pdn)
	$(call run_openroad,pdn,$(SCAN_DB))

$(PLACE_DB): $(PDN_DB) $(call stamp,place)
	$(call run_openroad,place,$(PDN_DB))

$(CTS_DB): $(PLACE_DB) $(call stamp,cts)
	$(call run_openroad,cts,$(PLACE_DB))

$(GRT_DB): $(CTS_DB) $(call stamp,grt)
	$(call run_openroad,grt,$(CTS_DB))

$(DRT_DB): $(GRT_DB) $(call stamp,drt)
	$(call run_openroad,drt,$(GRT_DB))

# Timing misses left after routing are repaired on the routed database, one
# round a session. The rounds stop when a round finds nothing to repair or is
# dropped for leaving setup or hold worse.
$(ECO_DB): $(DRT_DB) $(call stamp,eco)
	mkdir -p $(BUILD)/eco
	rm -f $(BUILD)/eco/$(TOP)_eco*.odb $(BUILD)/eco/eco*.log
	start=$$(date +%s); input=$(DRT_DB); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    log=$(BUILD)/eco/eco$$round.log; output=$(BUILD)/eco/$(TOP)_eco$$round.odb; \
	    ECO_ROUND=$$round ECO_OUTPUT=$$output STAGE_DIR=$(BUILD)/eco INPUT_DB=$$input \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/eco.tcl > $$log 2>&1 \
	        || { tail -25 $$log; exit 1; }; \
	    grep -E "^eco[a-z0-9-]*:" $$log || true; \
	    input=$$output; \
	    if grep -qE "^eco: (0 rounds|round [0-9]+ dropped)" $$log; then break; fi; \
	done; \
	cp $$input $@; \
	echo "eco took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/eco/eco.log

# SRAM inputs that the ECO left over their slew limit get a buffer beside
# the pin
$(PINS_DB): $(ECO_DB) $(call stamp,pins)
	$(call run_openroad,pins,$(ECO_DB))

# Clock gates whose port registers arrive far before the register mean get
# a buffer chain ahead of their clock pin
# Where nothing moves, the stage copies the input database with its date;
# touch dates the copy after the stamp, so that the next make does not
# redo the stage (seen in run 018: make signoff after make views redid
# portclk and every stage after it).
$(PORTCLK_DB): $(PINS_DB) $(call stamp,portclk)
	$(call run_openroad,portclk,$(PINS_DB))
	touch $@

$(FINAL_DB): $(PORTCLK_DB) $(call stamp,final)
	$(call run_openroad,finish,$(PORTCLK_DB),final)

# The GDS is streamed from the final DEF with the kit's cell layouts merged
$(FINAL_GDS): $(FINAL_DB) $(call stamp,gds)
	mkdir -p $(BUILD)/gds
	$(PYTHON) flow/stream_gds.py $(TOP) $(BUILD)/final/$(TOP).def $@ 2>&1 | tee $(BUILD)/gds/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view is written from the final database and then read back. The
# timing models are written one corner a session.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES   := func shift
VIEW_FILES   := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
STA          ?= sta
final_spef    = $(BUILD)/final/$(TOP)_final_$(1).spef

view_session = STAGE_DIR=$(VIEWS) VIEW_DB=$(FINAL_DB) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(1).tcl \
	> $(VIEWS)/$(2).log 2>&1 || (tail -25 $(VIEWS)/$(2).log; exit 1)

views: $(VIEWS)/views.ok

$(VIEWS)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# The final stage extracts its own database, so its SPEF is handed over as
# it is
$(VIEWS)/$(TOP)_%.spef: $(FINAL_DB)
	mkdir -p $(VIEWS)
	test -s $(call final_spef,$*) || { echo "views: $(call final_spef,$*) is missing or empty"; exit 1; }
	cp $(call final_spef,$*) $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v &: $(FINAL_DB) $(call stamp,views)
	mkdir -p $(VIEWS)
	$(call view_session,views_abstract,abstract)

$(VIEWS)/$(TOP)_%.sdc: $(FINAL_DB) $(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef \
		$(call stamp,views)
	VIEW_MODE=$* MODE_SDC=constraints/rld_$*.sdc VIEW_SPEF_SLOW=$(VIEWS)/$(TOP)_slow.spef \
	VIEW_SPEF_FAST=$(VIEWS)/$(TOP)_fast.spef $(call view_session,views_sdc,sdc_$*)

$(VIEWS)/$(TOP)_%.lib: $(FINAL_DB) $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP)_func.sdc $(call stamp,views)
	VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_SDC=$(VIEWS)/$(TOP)_func.sdc \
	$(call view_session,views,model_$*)

# Each view must exist with content, its writer's log must hold no error,
# and each must read back: the abstract and netlists against the database,
# the GDS against the abstract, and netlists, SPEF, constraints and models
# in OpenSTA.
$(VIEWS)/views.ok: $(VIEW_FILES) $(call stamp,views)
	rm -f $@
	for file in $(VIEW_FILES); do \
		test -s $$file || { echo "VIEWS FAIL: $$file is missing or empty"; exit 1; }; \
	done
	! grep -H -E "\[ERROR|^Error|FAIL" $(VIEWS)/abstract.log $(VIEWS)/sdc_*.log $(VIEWS)/model_*.log
	VIEW_DB=$(FINAL_DB) VIEW_LEF=$(VIEWS)/$(TOP).lef VIEW_NETLIST=$(VIEWS)/$(TOP).v \
	VIEW_PG_NETLIST=$(VIEWS)/$(TOP)_pg.v $(OPENROAD) -no_init -no_splash -exit \
	scripts/check_views_physical.tcl 2>&1 | tee $(VIEWS)/check_physical.log | tail -4
	$(PYTHON) scripts/check_views_gds.py $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(TOP) \
	2>&1 | tee $(VIEWS)/check_gds.log
	for mode in $(VIEW_MODES); do \
		VIEW_NETLIST=$(VIEWS)/$(TOP)_pg.v VIEW_POWER_NETLIST=1 VIEW_SDC=$(VIEWS)/$(TOP)_$$mode.sdc \
		VIEW_SLACK=$(VIEWS)/$(TOP)_$$mode.slack VIEW_SPEF_SLOW=$(VIEWS)/$(TOP)_slow.spef \
		VIEW_SPEF_FAST=$(VIEWS)/$(TOP)_fast.spef $(STA) -no_init -no_splash -exit \
		scripts/check_views_timing.tcl 2>&1 | tee $(VIEWS)/check_timing_$$mode.log | tail -7; \
	done
	VIEW_NETLIST=$(VIEWS)/$(TOP).v VIEW_SDC=$(VIEWS)/$(TOP)_shift.sdc \
	$(STA) -no_init -no_splash -exit scripts/check_views_timing.tcl 2>&1 \
	| tee $(VIEWS)/check_timing_logical_shift.log | tail -3
	VIEW_NETLIST=$(VIEWS)/$(TOP).v VIEW_SDC=$(VIEWS)/$(TOP)_func.sdc \
	VIEW_MODELS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)" \
	$(STA) -no_init -no_splash -exit scripts/check_views_timing.tcl 2>&1 \
	| tee $(VIEWS)/check_timing_logical_func.log | tail -4
	touch $@

# Timing models against the flat netlist on a few port paths
.PHONY: model-check
model-check: $(VIEWS)/views.ok
	for corner in $(VIEW_CORNERS); do \
		MODEL_CORNER=$$corner MODEL_LIB=$(VIEWS)/$(TOP)_$$corner.lib MODEL_NETLIST=$(VIEWS)/$(TOP)_pg.v \
		MODEL_SPEF=$(VIEWS)/$(TOP)_$$corner.spef $(STA) -no_init -no_splash -exit \
		scripts/compare_models.tcl 2>&1 | tee $(VIEWS)/model_check_$$corner.log | tail -10; \
	done

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
check: $(PLACE_DB)
	INPUT_DB=$(PLACE_DB) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	scripts/check_floorplan.tcl
	INPUT_DB=$(PLACE_DB) $(OPENROAD) -no_init -no_splash -exit \
	scripts/check_port_flops.tcl

image: $(PLACE_DB)
	STAGE_DIR=$(BUILD)/place INPUT_DB=$(PLACE_DB) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -gui -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1

route-image: $(FINAL_DB)
	STAGE_DIR=$(BUILD)/final INPUT_DB=$(FINAL_DB) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -gui -exit flow/image.tcl > $(BUILD)/final/image.log 2>&1

early: $(PLACE_DB)
	$(SIGNOFF) run signoff/rld.toml -j $(THREADS) --early $(PLACE_DB) --out build/signoff/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
own-checks: $(FINAL_DB)
	@test -x scripts/run_own_checks.sh || { echo "scripts/run_own_checks.sh is missing"; exit 1; }
	scripts/run_own_checks.sh $(FINAL_DB) build/own_checks/final

# Both the command and the own checks run, and either failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=
signoff: $(FINAL_GDS) $(FINAL_DB) $(SYNTH_NETLIST) views
	status=0; \
	$(SIGNOFF) run signoff/rld.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/rld || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Register activity
# ----------------------------------------------------------------------------
# The workload run's register loads by group, with clock power from the
# Liberty alone. ACTIVITY_POWER names the instance table of a sign-off power
# check, whose final database (ACTIVITY_DB) then gives each register's leaf
# and bottom clock drivers.
ACTIVITY_DIR   ?= build/activity
ACTIVITY_POWER ?=
ACTIVITY_DB    ?= $(FINAL_DB)

activity:
	mkdir -p $(ACTIVITY_DIR)
	$(if $(ACTIVITY_POWER),INPUT_DB=$(ACTIVITY_DB) CLOCK_LOADS=$(ACTIVITY_DIR)/clock_loads.tsv \
	    $(OPENROAD) -no_init -no_splash -exit scripts/clock_loads.tcl > $(ACTIVITY_DIR)/clock_loads.log 2>&1 \
	    || { tail -5 $(ACTIVITY_DIR)/clock_loads.log; exit 1; })
	python3 scripts/register_activity.py --groups scripts/register_groups.tsv --work $(ACTIVITY_DIR) \
	    --threads $(THREADS) $(if $(ACTIVITY_POWER),--instances $(ACTIVITY_POWER) \
	    --clock-loads $(ACTIVITY_DIR)/clock_loads.tsv)

# ----------------------------------------------------------------------------
# Finger-state file checks
# ----------------------------------------------------------------------------
# Both lanes and the file are proved equivalent to the structure before the
# registered reads, read from git at the parent of c7b4302. RF_RTL names the
# file under test, so that a changed copy can be checked.
RF_RTL       ?= rtl/rld_finger_rf.sv
RF_PREVIOUS  := c7b4302^
RF_EQUIV_DIR := build/rf_equiv
RF_TEST_DIR  := build/rf_test

rf-equiv:
	rm -rf $(RF_EQUIV_DIR)
	mkdir -p $(RF_EQUIV_DIR)/src
	for module in rld_lane rld_finger_rf; do \
	    git show $(RF_PREVIOUS):rtl/$$module.sv | sed -E "s/\b$$module\b/$${module}_prev/g" \
	        > $(RF_EQUIV_DIR)/src/$${module}_prev.sv; \
	    grep -q "^module $${module}_prev" $(RF_EQUIV_DIR)/src/$${module}_prev.sv; \
	done
	cp $(RF_RTL) $(RF_EQUIV_DIR)/src/rld_finger_rf.sv
	cp rtl/rld_lane.sv rtl/rld_clock_gate.sv tests/scan/sg13g2_slgcp_1.v \
	    tests/formal/finger_rf_equiv/finger_rf_miter.sv tests/formal/finger_rf_equiv/clock_enable.tcl \
	    $(RF_EQUIV_DIR)/src/
	cp tests/formal/finger_rf_equiv/finger_rf_equiv.sby $(RF_EQUIV_DIR)/
	start=$$(date +%s); status=0; \
	(cd $(RF_EQUIV_DIR) && sby -f finger_rf_equiv.sby > sby.log 2>&1) || status=$$?; \
	grep -E "DONE|summary: engine|Assert failed" $(RF_EQUIV_DIR)/sby.log || true; \
	echo "rf-equiv took $$(( $$(date +%s) - start )) s"; \
	exit $$status

rf-test:
	rm -rf $(RF_TEST_DIR)
	mkdir -p $(RF_TEST_DIR)
	start=$$(date +%s); \
	verilator --binary --assert --timing -j 2 --timescale 1ns/1ps -Wno-LATCH -Wno-WIDTHEXPAND \
	    --top-module finger_rf_tb -Mdir $(RF_TEST_DIR)/obj -o finger_rf_tb \
	    $(RF_RTL) rtl/rld_clock_gate.sv tests/scan/sg13g2_slgcp_1.v tests/finger_rf/finger_rf_tb.sv \
	    > $(RF_TEST_DIR)/build.log 2>&1 || { tail -20 $(RF_TEST_DIR)/build.log; exit 1; }; \
	$(RF_TEST_DIR)/obj/finger_rf_tb 2>&1 | tee $(RF_TEST_DIR)/run.log | grep -E "^(CASE|FIGURE|FINGER|  )"; \
	grep -q "^FINGER RF PASS" $(RF_TEST_DIR)/run.log; \
	echo "rf-test took $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Number of contexts
# ----------------------------------------------------------------------------
# rld_top elaborates with 32 contexts and stops at any other count. CONTEXTS_RTL
# names the folder that stands for rtl/, so that another copy can be checked.
CONTEXTS_RTL  ?= rtl
CONTEXTS_DIR  ?= build/contexts_check

contexts-check:
	rm -rf $(CONTEXTS_DIR)
	mkdir -p $(CONTEXTS_DIR)
	failed=0; \
	for count in 32 40 48; do \
	    status=0; \
	    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL -GCONTEXTS=$$count --top-module rld_top \
	        $(addprefix $(CONTEXTS_RTL)/,$(notdir $(call design_list,d['files']))) tests/scan/sg13g2_slgcp_1.v $(GATE_SRAMS) \
	        > $(CONTEXTS_DIR)/contexts_$$count.log 2>&1 || status=$$?; \
	    refused=$$(grep -c "only 32 is supported" $(CONTEXTS_DIR)/contexts_$$count.log || true); \
	    if [[ $$count -eq 32 ]]; then \
	        verdict=$$([[ $$status -eq 0 && $$refused -eq 0 ]] && echo PASS || echo FAIL); \
	    else \
	        verdict=$$([[ $$status -ne 0 && $$refused -ne 0 ]] && echo PASS || echo FAIL); \
	    fi; \
	    [[ $$verdict == PASS ]] || failed=1; \
	    printf "CONTEXTS=%-3s status %3s  refused %s  %s\n" $$count $$status $$refused $$verdict; \
	done; \
	if [[ $$failed -ne 0 ]]; then echo "CONTEXTS CHECK FAIL"; exit 1; fi; \
	echo "CONTEXTS CHECK PASS"

# ----------------------------------------------------------------------------
# Short PN generators
# ----------------------------------------------------------------------------
# The model's and the RTL's short PN codes against chips of the standard's
# sequences, and their period. PN_MODEL names the folder that holds
# rld_model.py and PN_RTL the generator under test, so that a changed copy
# can be checked.
PN_MODEL    ?= model
PN_RTL      ?= rtl/rld_code_gen.sv
PN_TEST_DIR := build/pn_test

pn-check: pn-model pn-rtl

pn-model:
	$(PYTHON) tests/pn/check_pn_model.py --model $(PN_MODEL)

pn-rtl:
	rm -rf $(PN_TEST_DIR)
	mkdir -p $(PN_TEST_DIR)
	verilator --binary --assert --timing -j 2 --timescale 1ns/1ps -Wno-LATCH -Wno-WIDTHEXPAND \
	    --top-module pn_gen_tb -Mdir $(PN_TEST_DIR)/obj -o pn_gen_tb \
	    $(PN_RTL) rtl/rld_clock_gate.sv tests/scan/sg13g2_slgcp_1.v tests/pn/pn_gen_tb.sv \
	    > $(PN_TEST_DIR)/build.log 2>&1 || { tail -20 $(PN_TEST_DIR)/build.log; exit 1; }
	$(PN_TEST_DIR)/obj/pn_gen_tb 2>&1 | tee $(PN_TEST_DIR)/run.log | grep -E "^(PN|FIGURE|  )"
	grep -q "^PN RTL PASS" $(PN_TEST_DIR)/run.log

# ----------------------------------------------------------------------------
# Ring node answers
# ----------------------------------------------------------------------------
# The ring node alone against a core-side responder, with READs followed by
# another frame at every phase of the core clock. RING_RTL names the node
# under test, so that a changed copy can be checked.
RING_RTL      ?= rtl/rld_ring_node.sv
RING_TEST_DIR := build/ring_test

ring-test:
	rm -rf $(RING_TEST_DIR)
	mkdir -p $(RING_TEST_DIR)
	start=$$(date +%s); \
	verilator --binary --assert --timing -j 2 --timescale 1ns/1ps -Wno-LATCH -Wno-WIDTHEXPAND \
	    --top-module ring_answer_tb -Mdir $(RING_TEST_DIR)/obj -o ring_answer_tb \
	    $(RING_RTL) rtl/rld_sync.sv tests/ring/ring_answer_tb.sv \
	    > $(RING_TEST_DIR)/build.log 2>&1 || { tail -20 $(RING_TEST_DIR)/build.log; exit 1; }; \
	timeout 300 $(RING_TEST_DIR)/obj/ring_answer_tb 2>&1 | tee $(RING_TEST_DIR)/run.log \
	    | grep -E "^(FIGURE|ANSWER|RING|core)"; \
	grep -q "^RING ANSWER PASS" $(RING_TEST_DIR)/run.log; \
	echo "ring-test took $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Clock-gate enables
# ----------------------------------------------------------------------------
# The bench of design.json with the RTL's assertions on, in each of its runs,
# so that a gate closed in a cycle in which its registers change fails.
# GATE_RTL names the folder that stands for rtl/, so that a changed copy can
# be checked.
GATE_RTL      ?= rtl
GATE_TEST_DIR := build/gate_test
GATE_SRAMS    := $(addprefix $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_, \
                   1P_core_behavioral_bm_bist.v 1P_1024x64_c2_bm_bist.v \
                   2P_core_behavioral_bm_bist_ideal.v 2P_256x32_c2_bm_bist.v)
design_list    = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")

gate-test:
	rm -rf $(GATE_TEST_DIR)
	mkdir -p $(GATE_TEST_DIR)
	start=$$(date +%s); \
	verilator --binary --assert --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module $(call design_list,[d['bench']['top']]) -Mdir $(GATE_TEST_DIR)/obj -o bench \
	    $(patsubst rtl/%,$(GATE_RTL)/%,$(call design_list,d['files'])) tests/scan/sg13g2_slgcp_1.v \
	    $(GATE_SRAMS) $(call design_list,d['bench']['files']) \
	    > $(GATE_TEST_DIR)/build.log 2>&1 || { tail -20 $(GATE_TEST_DIR)/build.log; exit 1; }; \
	failed=0; \
	for run in $(call design_list,d['bench']['plusargs']); do \
	    log=$(GATE_TEST_DIR)/$${run#+test=}.log; \
	    status=0; \
	    timeout 300 $(GATE_TEST_DIR)/obj/bench $$run +period_ns=9.2477 > $$log 2>&1 || status=$$?; \
	    errors=$$(grep -cE "Assertion failed|%Error|BENCH FAIL" $$log || true); \
	    verdict=PASS; \
	    if [[ $$status -ne 0 || $$errors -ne 0 || "$$(grep -E "^BENCH " $$log | tail -1)" != "BENCH PASS" ]]; then \
	        verdict=FAIL; failed=1; grep -m 3 -E "Assertion failed|%Error|BENCH FAIL" $$log || true; \
	    fi; \
	    printf "%-22s status %3s  errors %3s  %s\n" $${run#+test=} $$status $$errors $$verdict; \
	done; \
	echo "gate-test took $$(( $$(date +%s) - start )) s"; \
	if [[ $$failed -ne 0 ]]; then echo "GATE TEST FAIL"; exit 1; fi; \
	echo "GATE TEST PASS"

# ----------------------------------------------------------------------------
# Clock gates against release 1.2
# ----------------------------------------------------------------------------
# The bench of design.json drives the gated core and the release 1.2 core
# side by side, and every port and gated register is compared at each falling
# clk edge (tests/gating/gate_lockstep.sv). Modules are renamed new_rld_* and
# old_rld_* so that both elaborate in one model.
# The reference is release 1.2 with the later functional mends applied
# (tests/gating/mends.patch: PN taps and inserted zero, pass-through valids
# without reset, ring answer data held from word 0, CONTEXTS check).
GATE_REFERENCE ?= 44cb7b1
GATE_MENDS     ?= tests/gating/mends.patch
GATE_PROBE_DIR ?= build/gate_probe

# Reference sources into $(1)/rtl
define gate_reference
	mkdir -p $(1)/rtl
	for file in $(call design_list,d['files']); do git show $(GATE_REFERENCE):$$file > $(1)/$$file; done
	patch -s -d $(1) -p1 < $(GATE_MENDS)
endef
GATE_JOBS      ?= 4
GATE_CHECKS    ?= --assert

gate-probe:
	rm -rf $(GATE_PROBE_DIR)
	mkdir -p $(GATE_PROBE_DIR)/new $(GATE_PROBE_DIR)/old
	$(call gate_reference,$(GATE_PROBE_DIR)/ref)
	for file in $(call design_list,d['files']); do \
	    name=$$(basename $$file); \
	    sed -E "s/\b(rld_[a-z_0-9]+)\b/new_\1/g" $(GATE_RTL)/$$name > $(GATE_PROBE_DIR)/new/$$name; \
	    sed -E "s/\b(rld_[a-z_0-9]+)\b/old_\1/g" $(GATE_PROBE_DIR)/ref/$$file > $(GATE_PROBE_DIR)/old/$$name; \
	done
	grep -q "^module new_rld_top" $(GATE_PROBE_DIR)/new/rld_top.sv
	grep -q "^module old_rld_top" $(GATE_PROBE_DIR)/old/rld_top.sv
	start=$$(date +%s); \
	verilator --binary $(GATE_CHECKS) --timing -j $(GATE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module $(call design_list,[d['bench']['top']]) -Mdir $(GATE_PROBE_DIR)/obj -o bench \
	    $(GATE_PROBE_DIR)/new/*.sv $(GATE_PROBE_DIR)/old/*.sv tests/scan/sg13g2_slgcp_1.v \
	    $(GATE_SRAMS) tests/gating/gate_lockstep.sv $(call design_list,d['bench']['files']) \
	    > $(GATE_PROBE_DIR)/build.log 2>&1 || { tail -20 $(GATE_PROBE_DIR)/build.log; exit 1; }; \
	failed=0; \
	for run in $(call design_list,d['bench']['plusargs']); do \
	    log=$(GATE_PROBE_DIR)/$${run#+test=}.log; \
	    status=0; \
	    timeout 600 $(GATE_PROBE_DIR)/obj/bench $$run +period_ns=9.2477 > $$log 2>&1 || status=$$?; \
	    verdict=PASS; \
	    if [[ $$status -ne 0 || "$$(grep -E "^BENCH " $$log | tail -1)" != "BENCH PASS" \
	          || -z "$$(grep -E "^LOCKSTEP PASS" $$log)" ]]; then \
	        verdict=FAIL; failed=1; grep -m 3 -E "LOCKSTEP|Assertion failed|%Error|BENCH FAIL" $$log || true; \
	    fi; \
	    printf "%-22s status %3s  %-44s %s\n" $${run#+test=} $$status "$$(grep -E "^LOCKSTEP" $$log | tail -1 | cut -c1-44)" $$verdict; \
	done; \
	echo "gate-probe took $$(( $$(date +%s) - start )) s"; \
	if [[ $$failed -ne 0 ]]; then echo "GATE PROBE FAIL"; exit 1; fi; \
	echo "GATE PROBE PASS"

# Each changed unit against its release 1.2 source, every port in every
# cycle from a zero start, with resets and the clock free (gate_equiv.sby)
GATE_UNITS     ?= rld_code_gen rld_tracking rld_mac_port rld_scheduler rld_weighting rld_harq rld_decoder rld_regs
GATE_EQUIV_DIR ?= build/gate_equiv

gate-equiv:
	rm -rf $(GATE_EQUIV_DIR)
	$(call gate_reference,$(GATE_EQUIV_DIR)/ref)
	failed=0; \
	for unit in $(GATE_UNITS); do \
	    dir=$(GATE_EQUIV_DIR)/$$unit; \
	    mkdir -p $$dir/src; \
	    sed -E "s/\b$$unit\b/old_$$unit/g" $(GATE_EQUIV_DIR)/ref/rtl/$$unit.sv > $$dir/src/old_$$unit.sv; \
	    cp $(GATE_RTL)/$$unit.sv rtl/rld_clock_gate.sv rtl/rld_sync.sv tests/scan/sg13g2_slgcp_1.v $$dir/src/; \
	    old_port="cd old_$$unit; add -input test_mode 1; cd .."; \
	    grep -q "test_mode" $$dir/src/old_$$unit.sv && old_port=""; \
	    sed -e "s/UNIT/$$unit/g" -e "s/^OLD_PORT$$/$$old_port/" tests/gating/gate_equiv.sby > $$dir/equiv.sby; \
	    start=$$(date +%s); status=0; \
	    (cd $$dir && sby -f equiv.sby > sby.log 2>&1) || status=$$?; \
	    verdict=$$(grep -oE "DONE \(\w+" $$dir/sby.log | tail -1 | cut -c7-); \
	    [[ $$status -eq 0 && "$$verdict" == PASS ]] || failed=1; \
	    printf "%-14s %-8s %4s s  %s\n" $$unit "$${verdict:-NONE}" $$(( $$(date +%s) - start )) \
	        "$$(grep -m 1 -oE "failed assertion .* at +step [0-9]+" $$dir/sby.log | sed 's/.*at /at /')"; \
	done; \
	if [[ $$failed -ne 0 ]]; then echo "GATE EQUIV FAIL"; exit 1; fi; \
	echo "GATE EQUIV PASS"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-function:
	$(SIGNOFF) run signoff/rld.toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	--out build/signoff/ci_function

ci: ci-function pn-check place check early rf-equiv rf-test ring-test gate-test gate-probe gate-equiv contexts-check

clean:
	rm -rf $(BUILD)
