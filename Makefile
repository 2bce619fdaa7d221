# ==============================================================================
# Makefile  Build of the mlppp block
# ==============================================================================

SHELL := /bin/bash

include tools/tools.mk

DESIGN_JSON ?= design.json
BUILD       ?= build
THREADS     ?= 8
CORE_WIDTH  ?=
CORE_HEIGHT ?=

TOP       := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILE  := constraints/func.sdc

KIT_DIR   := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
PLACE_DIR := $(BUILD)/place
CHECK_DIR := $(BUILD)/checks

OPENROAD  := openroad -exit -no_splash
PICTURE   := QT_QPA_PLATFORM=offscreen $(OPENROAD)

STAGE_ENV = KIT_DIR=$(KIT_DIR) STAGE_DIR=$(PLACE_DIR) TOP=$(TOP) SDC_FILE=$(SDC_FILE) \
            NETLIST=$(SYNTH_DIR)/synth.v THREADS=$(THREADS) \
            CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILE) $(KIT_DIR)/memories.txt

# Each stage runs when the hash of its inputs' content changes, not their
# dates. The hash file is rewritten only then, so make's date test on it
# follows content. Settings that come from the command line join the hash.
HASH = mkdir -p $(@D) && \
  { sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; printf '%s\n' $(HASH_EXTRA); } | sha256sum > $@.new && \
  { if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }

# Time each stage into its own record.
TIMED = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $@.time

.PHONY: all kit synth floorplan pdn place cts route eco picture \
        check check-floorplan check-withdrawn test-checks clean FORCE \
        sim model signoff-function signoff-early signoff ci

all: place picture check

# ==============================================================================
# Run-time kit
# ==============================================================================

kit: $(KIT_DIR)/memories.txt

$(KIT_DIR)/inputs.hash: HASH_EXTRA = $(PDK_ROOT) $(FLOW_HOME)
$(KIT_DIR)/inputs.hash: FORCE flow/kit.tcl flow/settings.tcl
	@$(HASH)

$(KIT_DIR)/memories.txt: $(KIT_DIR)/inputs.hash
	tclsh flow/kit.tcl $(KIT_DIR)

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/inputs.hash: HASH_EXTRA = $(TOP) $(THREADS)
$(SYNTH_DIR)/inputs.hash: FORCE $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC_FILE) \
                           $(KIT_DIR)/memories.txt
	@$(HASH)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.hash
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(TIMED) $(SYNTH_RUN) $(SYNTH_DIR)/files.f $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/cells.rpt

# ==============================================================================
# Layout stages
# ==============================================================================

floorplan: $(PLACE_DIR)/1_floorplan.odb
pdn:       $(PLACE_DIR)/2_pdn.odb
place:     $(PLACE_DIR)/3_place.odb
cts:       $(PLACE_DIR)/4_cts.odb
route:     $(PLACE_DIR)/5_route.odb
eco:       $(PLACE_DIR)/6_eco.odb

$(PLACE_DIR)/1_floorplan.hash: HASH_EXTRA = $(CORE_WIDTH) $(CORE_HEIGHT) $(TOP) $(THREADS)
$(PLACE_DIR)/1_floorplan.hash: FORCE $(SYNTH_DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl
	@$(HASH)

$(PLACE_DIR)/2_pdn.hash: FORCE $(PLACE_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
	@$(HASH)

$(PLACE_DIR)/3_place.hash: FORCE $(PLACE_DIR)/2_pdn.odb $(FLOW_COMMON) flow/place.tcl
	@$(HASH)

$(PLACE_DIR)/4_cts.hash: FORCE $(PLACE_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl
	@$(HASH)

$(PLACE_DIR)/5_route.hash: FORCE $(PLACE_DIR)/4_cts.odb $(FLOW_COMMON) flow/route.tcl
	@$(HASH)

$(PLACE_DIR)/6_eco.hash: FORCE $(PLACE_DIR)/5_route.odb $(FLOW_COMMON) flow/eco.tcl
	@$(HASH)

$(PLACE_DIR)/1_floorplan.odb: STAGE_SCRIPT = flow/floorplan.tcl
$(PLACE_DIR)/2_pdn.odb:       STAGE_SCRIPT = flow/pdn.tcl
$(PLACE_DIR)/3_place.odb:     STAGE_SCRIPT = flow/place.tcl
$(PLACE_DIR)/4_cts.odb:       STAGE_SCRIPT = flow/cts.tcl
$(PLACE_DIR)/5_route.odb:     STAGE_SCRIPT = flow/route.tcl
$(PLACE_DIR)/6_eco.odb:       STAGE_SCRIPT = flow/eco.tcl

$(PLACE_DIR)/%.odb: $(PLACE_DIR)/%.hash
	$(TIMED) env $(STAGE_ENV) $(PNR_RUN) $(STAGE_SCRIPT) > $(PLACE_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/$*.log; exit 1; }
	@cat $@.time

# ==============================================================================
# Picture
# ==============================================================================

picture: $(PLACE_DIR)/3_place.png

$(PLACE_DIR)/3_place.png: $(PLACE_DIR)/3_place.odb flow/picture.tcl
	KIT_DIR=$(KIT_DIR) DEF_FILE=$(PLACE_DIR)/3_place.def IMAGE_FILE=$@ \
	  $(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1
	test -s $@

# ==============================================================================
# Checks
# ==============================================================================

check: check-withdrawn check-floorplan

# The placed DEF by default; CHECK_DEF=build/place/5_route.def checks the routed one.
CHECK_DEF ?= $(PLACE_DIR)/3_place.def

check-floorplan: $(PLACE_DIR)/3_place.odb
	KIT_DIR=$(KIT_DIR) DEF_FILE=$(CHECK_DEF) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'; exit $${PIPESTATUS[0]}

check-withdrawn: $(SYNTH_DIR)/synth.v $(PLACE_DIR)/3_place.odb
	python3 scripts/check_withdrawn.py --netlist $(SYNTH_DIR)/synth.v --def $(PLACE_DIR)/3_place.def

# Each check must fail on its bad input, and say why.
test-checks: $(KIT_DIR)/memories.txt
	@mkdir -p $(CHECK_DIR)
	! KIT_DIR=$(KIT_DIR) DEF_FILE=tests/cases/floorplan/turned_macro.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/turned_macro.log 2>&1
	grep -q 'macro pin edge east  *FAIL' $(CHECK_DIR)/turned_macro.log
	! python3 scripts/check_withdrawn.py --netlist tests/cases/withdrawn/netlist.v > $(CHECK_DIR)/withdrawn_netlist.log 2>&1
	grep -q 'FAIL.*RM_IHPSG13_1P_1024x64_c2_bm_bist' $(CHECK_DIR)/withdrawn_netlist.log
	python3 tests/cases/withdrawn/make_gds.py $(CHECK_DIR)/withdrawn.gds
	! python3 scripts/check_withdrawn.py --gds $(CHECK_DIR)/withdrawn.gds > $(CHECK_DIR)/withdrawn_gds.log 2>&1
	grep -q 'FAIL.*RM_IHPSG13_1P_1024x64_c2_bm_bist' $(CHECK_DIR)/withdrawn_gds.log
	@echo "Every check failed on its bad input."


# ==============================================================================
# Verification
# ==============================================================================

SIGNOFF_CONFIG := signoff/mlppp.toml
BENCH_FILES    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
TEST           ?= workload
SEED           ?= 1

# One run of the testbench in the simulator, e.g. make sim TEST=rx_loss
sim:
	@mkdir -p $(BUILD)/sim/$(TEST)
	cd $(BUILD)/sim/$(TEST) && $(SIM_RUN) +incdir+$(CURDIR)/tb \
	  $(addprefix $(CURDIR)/,$(RTL_FILES) $(BENCH_FILES)) --top mlppp_tb --seed $(SEED) \
	  +test=$(TEST) +period_ns=7.8125 > sim.log 2>&1; status=$$?; tail -3 sim.log; \
	  test $$status -eq 0 && test "$$(tail -1 sim.log)" = "BENCH PASS"

# Receive protocol models; not part of CI
model:
	bash model/run.sh

# The function checks of the sign-off command: lock, design, bench, mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-function

# Constraints and taps on the placed design
signoff-early: $(PLACE_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def -j $(THREADS) --out $(BUILD)/signoff-early

# The whole sign-off run
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# ==============================================================================
# Continuous integration
# ==============================================================================

ci: signoff-function place check test-checks signoff-early
	@echo "ci: every step passed"

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(PLACE_DIR) $(CHECK_DIR)
