# ==============================================================================
# Makefile  Build of the mlppp block
# ==============================================================================

SHELL := /bin/bash

DESIGN_JSON ?= design.json
BUILD       ?= build
THREADS     ?= 8
CORE_WIDTH  ?=
CORE_HEIGHT ?=

TOP       := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILE  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

KIT_DIR     := $(BUILD)/kit
SYNTH_DIR   := $(BUILD)/synth
PLACE_DIR   := $(BUILD)/place
HANDOFF_DIR := $(PLACE_DIR)/handoff
CHECK_DIR   := $(BUILD)/checks

OPENROAD  := openroad -exit -no_splash
PICTURE   := QT_QPA_PLATFORM=offscreen $(OPENROAD)

# The tool layer names its own targets from the folders above.
include tools/tools.mk

STAGE_ENV = KIT_DIR=$(KIT_DIR) STAGE_DIR=$(PLACE_DIR) TOP=$(TOP) SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC) \
            NETLIST=$(SYNTH_DIR)/synth.v THREADS=$(THREADS) \
            CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILE) $(SHIFT_SDC) $(KIT_DIR)/memories.txt

# Each stage runs when the hash of its inputs' content changes, not their
# dates. The hash file is rewritten only then, so make's date test on it
# follows content. Settings that come from the command line join the hash.
# The new hash goes to a file of this shell's own, because CI runs two makes
# side by side that both test the shared stages.
HASH = mkdir -p $(@D) && \
  { sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; printf '%s\n' $(HASH_EXTRA); } | sha256sum > $@.new.$$$$ && \
  { if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi; }

# Time each stage into its own record.
TIMED = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $@.time

.PHONY: all kit synth floorplan pdn place cts route eco clock-eco final picture handoff signoff-rebuilt views update-views gds \
        equiv equiv-layout check-views test-views release test-release \
        check check-floorplan check-withdrawn check-clocks check-flow test-checks test-equiv equiv-release test-equiv-release clean FORCE \
        sim test-latency test-holdoff model signoff-function signoff-early signoff ci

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
clock-eco: $(PLACE_DIR)/8_clock.odb
final:     $(PLACE_DIR)/9_eco.odb

# The stage that the checks and the hand-off views read
LAST_STAGE := 9_eco

$(PLACE_DIR)/1_floorplan.hash: HASH_EXTRA = $(CORE_WIDTH) $(CORE_HEIGHT) $(TOP) $(THREADS)
$(PLACE_DIR)/1_floorplan.hash: FORCE $(SYNTH_DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl
	@$(HASH)

$(PLACE_DIR)/2_pdn.hash: FORCE $(PLACE_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
	@$(HASH)

$(PLACE_DIR)/3_place.hash: FORCE $(PLACE_DIR)/2_pdn.odb $(FLOW_COMMON) flow/place.tcl
	@$(HASH)

$(PLACE_DIR)/4_cts.hash: FORCE $(PLACE_DIR)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/clocks.tcl
	@$(HASH)

$(PLACE_DIR)/5_route.hash: FORCE $(PLACE_DIR)/4_cts.odb $(FLOW_COMMON) flow/route.tcl
	@$(HASH)

$(PLACE_DIR)/6_eco.hash: FORCE $(PLACE_DIR)/5_route.odb $(FLOW_COMMON) flow/eco.tcl flow/parasitics.tcl
	@$(HASH)

# The SRAM clock leads are set in two rounds, each from the leads that the
# clock check reads on the extracted stage before it. The second round moves
# only the pins that the first left off centre after its reroute.
$(PLACE_DIR)/7_clock.hash: FORCE $(PLACE_DIR)/6_eco.odb $(PLACE_DIR)/6_eco_leads.txt $(FLOW_COMMON) \
                           flow/clock_eco.tcl flow/clocks.tcl flow/parasitics.tcl flow/registers.tcl
	@$(HASH)

$(PLACE_DIR)/8_clock.hash: FORCE $(PLACE_DIR)/7_clock.odb $(PLACE_DIR)/7_clock_leads.txt $(FLOW_COMMON) \
                           flow/clock_eco.tcl flow/clocks.tcl flow/parasitics.tcl flow/registers.tcl
	@$(HASH)

# A last timing repair once the leads are set, on the corners' parasitics as
# sign-off scales them
$(PLACE_DIR)/9_eco.hash: FORCE $(PLACE_DIR)/8_clock.odb $(FLOW_COMMON) flow/eco.tcl flow/parasitics.tcl
	@$(HASH)

$(PLACE_DIR)/%_leads.txt: $(PLACE_DIR)/%.odb scripts/check_clocks.tcl flow/registers.tcl flow/clocks.tcl
	-KIT_DIR=$(KIT_DIR) DEF_FILE=$(PLACE_DIR)/$*.def SDC_FILE=$(SDC_FILE) LEADS_FILE=$@ \
	  RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD) scripts/check_clocks.tcl > $(PLACE_DIR)/$*_clocks.log 2>&1
	test -s $@

$(PLACE_DIR)/1_floorplan.odb: STAGE_SCRIPT = flow/floorplan.tcl
$(PLACE_DIR)/2_pdn.odb:       STAGE_SCRIPT = flow/pdn.tcl
$(PLACE_DIR)/3_place.odb:     STAGE_SCRIPT = flow/place.tcl
$(PLACE_DIR)/4_cts.odb:       STAGE_SCRIPT = flow/cts.tcl
$(PLACE_DIR)/5_route.odb:     STAGE_SCRIPT = flow/route.tcl
$(PLACE_DIR)/6_eco.odb:       STAGE_SCRIPT = flow/eco.tcl
$(PLACE_DIR)/9_eco.odb:       STAGE_SCRIPT = flow/eco.tcl
$(PLACE_DIR)/7_clock.odb:     STAGE_SCRIPT = flow/clock_eco.tcl
$(PLACE_DIR)/8_clock.odb:     STAGE_SCRIPT = flow/clock_eco.tcl
$(PLACE_DIR)/7_clock.odb:     CLOCK_ENV = CLOCK_FROM=6_eco CLOCK_TO=7_clock LEADS_FILE=$(PLACE_DIR)/6_eco_leads.txt
$(PLACE_DIR)/8_clock.odb:     CLOCK_ENV = CLOCK_FROM=7_clock CLOCK_TO=8_clock LEADS_FILE=$(PLACE_DIR)/7_clock_leads.txt
$(PLACE_DIR)/6_eco.odb:       CLOCK_ENV = ECO_FROM=5_route ECO_TO=6_eco
$(PLACE_DIR)/9_eco.odb:       CLOCK_ENV = ECO_FROM=8_clock ECO_TO=9_eco

$(PLACE_DIR)/%.odb: $(PLACE_DIR)/%.hash
	$(TIMED) env $(STAGE_ENV) $(CLOCK_ENV) $(PNR_RUN) $(STAGE_SCRIPT) > $(PLACE_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/$*.log; exit 1; }
	@cat $@.time

# ==============================================================================
# Hand-off views
# ==============================================================================

# The views run on a thread count of their own, because every stage hash holds
# THREADS and a change of it would run the flow again.
VIEW_THREADS ?= 4
VIEW_CORNERS := slow typical fast
VIEW_DIR     := views

HANDOFF_ENV = $(filter-out THREADS=%,$(STAGE_ENV)) THREADS=$(VIEW_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
              LAST_STAGE=$(LAST_STAGE)

# Text views are committed in views/, and sign-off holds each to the one built
# here. The netlist, GDS and SPEF are only built.
TEXT_VIEWS    := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) func.sdc shift.sdc $(TOP)_scan.txt
BUILT_VIEWS   := $(addprefix $(HANDOFF_DIR)/,$(TEXT_VIEWS))
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(BUILT_VIEWS)

handoff: $(HANDOFF_VIEWS)

views: $(BUILT_VIEWS)

# Copies the built text views into views/, to be committed
update-views: $(BUILT_VIEWS)
	@mkdir -p $(VIEW_DIR)
	cp $^ $(VIEW_DIR)/

# Netlist, LEF abstract and SPEF of each corner, in one session
$(HANDOFF_DIR)/$(TOP).v: $(PLACE_DIR)/$(LAST_STAGE).odb flow/handoff.tcl flow/views.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	$(TIMED) env $(HANDOFF_ENV) $(PNR_VIEW_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/handoff.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DIR)/$(TOP).v ;
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/$(TOP).v ;

# The timing views take their port drivers from the top that uses them, and
# leave scan_en and scan_mode free, so that they hold the shift arcs as well.
$(HANDOFF_DIR)/model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis' $< > $@

# Each corner in a session of its own, on that corner's SPEF
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/model.sdc flow/timing_view.tcl flow/views.tcl
	env $(HANDOFF_ENV) SDC_FILE=$(HANDOFF_DIR)/model.sdc CORNER=$* $(PNR_VIEW_RUN) flow/timing_view.tcl \
	  > $(HANDOFF_DIR)/view_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/view_$*.log; exit 1; }

$(HANDOFF_DIR)/%.sdc: $(PLACE_DIR)/$(LAST_STAGE).odb constraints/%.sdc flow/mode_sdc.tcl flow/views.tcl
	@mkdir -p $(@D)
	env $(HANDOFF_ENV) SDC_FILE=constraints/$*.sdc MODE=$* $(PNR_VIEW_RUN) flow/mode_sdc.tcl \
	  > $(HANDOFF_DIR)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_scan.txt: $(PLACE_DIR)/$(LAST_STAGE).odb flow/scan_view.tcl flow/scan.tcl flow/views.tcl
	@mkdir -p $(@D)
	env $(HANDOFF_ENV) $(PNR_VIEW_RUN) flow/scan_view.tcl > $(HANDOFF_DIR)/scan.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/scan.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/scan.log

# Shift arcs, corner order and drivers of the timing views, pins, clock pins
# and obstructions of the abstract against the GDS, and the scan chains
check-views: $(BUILT_VIEWS) $(HANDOFF_DIR)/$(TOP).gds
	python3 scripts/check_views.py --top $(TOP) \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(corner) $(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
	  --lef $(HANDOFF_DIR)/$(TOP).lef --gds $(HANDOFF_DIR)/$(TOP).gds --scan $(HANDOFF_DIR)/$(TOP)_scan.txt \
	  --port 'tm_rx_tdata[0]'

# Each view check must fail on its bad input: a missing shift arc, a table
# held at one transition, a fast corner slower than the slow one, pins off
# the edge or off TopMetal1, a clock pin written USE SIGNAL, open or misplaced
# obstructions and a chain on a clock that the model lacks.
VIEW_CASES := $(CHECK_DIR)/view_cases

test-views:
	@mkdir -p $(VIEW_CASES)
	python3 tests/cases/views/make_gds.py $(VIEW_CASES)/block.gds
	! python3 scripts/check_views.py --top $(TOP) --lib slow tests/cases/views/slow.lib \
	  --lib fast tests/cases/views/fast.lib --lef tests/cases/views/block.lef --gds $(VIEW_CASES)/block.gds \
	  --scan tests/cases/views/scan.txt > $(VIEW_CASES)/views.log 2>&1
	grep -q 'shift arcs slow  *FAIL .*scan_en hold to clk_core' $(VIEW_CASES)/views.log
	grep -q 'no driver fast  *FAIL .*scan_in\[0\]' $(VIEW_CASES)/views.log
	grep -q 'corner order  *FAIL .*tm_rx_tdata\[0\] from clk_core' $(VIEW_CASES)/views.log
	grep -q 'lef signal pins  *FAIL .*tm_rx_tdata\[0\]' $(VIEW_CASES)/views.log
	grep -q 'lef clock pins  *FAIL .*clk_core SIGNAL' $(VIEW_CASES)/views.log
	grep -q 'lef supply pins  *FAIL .*VSS' $(VIEW_CASES)/views.log
	grep -q 'lef obstructions  *FAIL .*on TopMetal1.*Metal5 open' $(VIEW_CASES)/views.log
	grep -q 'lef covers the gds  *FAIL .*Metal5 at' $(VIEW_CASES)/views.log
	grep -q 'scan chains  *FAIL .*clk_fr, which is no clock' $(VIEW_CASES)/views.log
	@echo "The view checks failed on their bad inputs."

# ==============================================================================
# GDS
# ==============================================================================

gds: $(HANDOFF_DIR)/$(TOP).gds

GDS_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
           $(sort $(wildcard $(KIT_DIR)/lef/RM_IHPSG13_*.lef))

$(HANDOFF_DIR)/$(TOP).gds: $(PLACE_DIR)/$(LAST_STAGE).odb flow/gds.py
	@mkdir -p $(@D)
	$(TIMED) klayout -zz -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd def_file=$(PLACE_DIR)/$(LAST_STAGE).def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(sort $(wildcard $(KIT_DIR)/gds/*.gds))" -rd out_file=$@ -r flow/gds.py \
	  > $(HANDOFF_DIR)/gds.log 2>&1 || { tail -20 $(HANDOFF_DIR)/gds.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/gds.log

# ==============================================================================
# Equivalence
# ==============================================================================

# The synthesis netlist against the RTL
equiv: $(EQUIV_PROOF)

# The hand-off netlist against the synthesis netlist
equiv-layout: $(EQUIV_LAYOUT_PROOF)

# The synthesis netlist against the RTL of release 1.1 with the repairs of
# release 1.3 applied, both test inputs low. The clock gates stand for the
# load enables of release 1.1, so this proves that gating kept the function
# and that the repairs are the only other change.
RELEASE_BASE      := f5a647a
RELEASE_REPAIRS   := tests/cases/equiv/repairs_on_1.1.patch
RELEASE_RTL       := $(CHECK_DIR)/release_rtl
EQUIV_RELEASE_DIR := $(CHECK_DIR)/equiv_release

equiv-release: $(EQUIV_RELEASE_DIR)/proved

$(RELEASE_RTL)/files.f: $(DESIGN_JSON) $(RELEASE_REPAIRS)
	@rm -rf $(RELEASE_RTL) && mkdir -p $(RELEASE_RTL)
	git archive $(RELEASE_BASE) rtl | tar -x -C $(RELEASE_RTL)
	cd $(RELEASE_RTL) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/$(RELEASE_REPAIRS) > patch.log
	for file in $(RTL_FILES); do test -s $(RELEASE_RTL)/$$file || exit 1; echo $(abspath $(RELEASE_RTL))/$$file; done > $@

$(EQUIV_RELEASE_DIR)/proved: $(SYNTH_DIR)/synth.v $(RELEASE_RTL)/files.f $(RTL_FILES) tools/equiv.sh tools/equiv_release.yaml.in
	@mkdir -p $(@D)
	rm -f $@
	$(TIMED) $(EQUIV_RUN) --release $(RELEASE_RTL)/files.f $(KIT_DIR) $(TOP) $(SYNTH_DIR)/synth.v $(EQUIV_RELEASE_DIR)
	@cat $@.time
	touch $@

# The release check must find an operator of its reference RTL changed.
test-equiv-release: $(SYNTH_DIR)/synth.v $(RELEASE_RTL)/files.f
	@mkdir -p $(EQUIV_CASES)
	python3 tests/cases/equiv/swap_operator.py --file $(abspath $(RELEASE_RTL))/rtl/tx_egress.sv $(RELEASE_RTL)/files.f $(EQUIV_CASES)/release
	$(EQUIV_RUN) --release $(EQUIV_CASES)/release/files.f $(KIT_DIR) $(TOP) $(SYNTH_DIR)/synth.v $(EQUIV_CASES)/release_operator \
	  > $(EQUIV_CASES)/release_operator.log 2>&1; status=$$?; tail -1 $(EQUIV_CASES)/release_operator.log; test $$status -eq 1
	grep -q '^equivalence: netlists differ' $(EQUIV_CASES)/release_operator.log
	@echo "The release equivalence check failed on its bad input."

# The RTL check must find one OR of the RTL made an AND, and the layout check
# one AND gate on a data path made an OR. Only exit 1, a difference, counts,
# so that a check that cannot run fails here too.
EQUIV_CASES := $(CHECK_DIR)/equiv_cases

test-equiv: $(HANDOFF_DIR)/$(TOP).v $(SYNTH_DIR)/synth.v $(RTL_FILES)
	@mkdir -p $(EQUIV_CASES)
	python3 tests/cases/equiv/swap_operator.py $(SYNTH_DIR)/files.f $(EQUIV_CASES)/rtl
	$(EQUIV_RUN) --rtl $(EQUIV_CASES)/rtl/files.f $(KIT_DIR) $(TOP) $(SYNTH_DIR)/synth.v $(EQUIV_CASES)/operator \
	  > $(EQUIV_CASES)/operator.log 2>&1; status=$$?; tail -1 $(EQUIV_CASES)/operator.log; test $$status -eq 1
	grep -q '^equivalence: netlists differ' $(EQUIV_CASES)/operator.log
	@echo "The RTL equivalence check failed on its bad input."
	python3 tests/cases/equiv/swap_gate.py $< $(EQUIV_CASES)/swapped.v
	$(EQUIV_LAYOUT_RUN) $(EQUIV_CASES)/swapped.v $(EQUIV_CASES)/swapped > $(EQUIV_CASES)/swapped.log 2>&1; \
	  status=$$?; tail -1 $(EQUIV_CASES)/swapped.log; test $$status -eq 1
	grep -q '^equivalence: netlists differ' $(EQUIV_CASES)/swapped.log
	@echo "The layout equivalence check failed on its bad input."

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

check: check-withdrawn check-floorplan check-feed

# The placed DEF by default; CHECK_DEF=build/place/5_route.def checks the routed one.
CHECK_DEF ?= $(PLACE_DIR)/3_place.def

check-floorplan: $(PLACE_DIR)/3_place.odb
	KIT_DIR=$(KIT_DIR) DEF_FILE=$(CHECK_DEF) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'; exit $${PIPESTATUS[0]}

check-withdrawn: $(SYNTH_DIR)/synth.v $(PLACE_DIR)/3_place.odb $(HANDOFF_DIR)/$(TOP).gds
	python3 scripts/check_withdrawn.py --netlist $(SYNTH_DIR)/synth.v --def $(PLACE_DIR)/3_place.def \
	  --gds $(HANDOFF_DIR)/$(TOP).gds

# Core clock insertion delay, skew and SRAM leads at the slow corner, on the
# extracted last layout
check-clocks: $(PLACE_DIR)/$(LAST_STAGE).odb
	KIT_DIR=$(KIT_DIR) DEF_FILE=$(PLACE_DIR)/$(LAST_STAGE).def SDC_FILE=$(SDC_FILE) \
	  RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | grep -v '^\[INFO ODB'; exit $${PIPESTATUS[0]}

# Faults and negative slack after the last layout stage, less the pending list
check-flow: $(PLACE_DIR)/$(LAST_STAGE).odb
	python3 scripts/check_flow.py --faults $(PLACE_DIR)/reports/$(LAST_STAGE)_faults.rpt \
	  --corners $(PLACE_DIR)/reports/$(LAST_STAGE)_corners.rpt --log $(PLACE_DIR)/$(LAST_STAGE).log

# ==============================================================================
# Path and clock reports
# ==============================================================================

.PHONY: paths

REPORT_DIR     := $(BUILD)/reports
REPORT_THREADS ?= 4
REPORT_CORNERS := slow typical fast
SPEF_DIR       ?=

# One session per corner, because the port budgets take their reference
# register from the clock arrival of every corner loaded. SPEF_DIR times the
# layout with another extraction, one SPEF per cell corner. The flow is not
# started from here, so the reports read the last stage as it stands.
paths:
	test -s $(PLACE_DIR)/$(LAST_STAGE).odb
	@mkdir -p $(REPORT_DIR)
	@for corner in $(REPORT_CORNERS); do \
	  start=$$(date +%s); \
	  env $(STAGE_ENV) STAGE_DIR=$(REPORT_DIR) THREADS=$(REPORT_THREADS) CORNER=$$corner \
	    DB_FILE=$(PLACE_DIR)/$(LAST_STAGE).odb SPEF_DIR=$(SPEF_DIR) \
	    $(REPORT_RUN) scripts/path_report.tcl > $(REPORT_DIR)/paths_$$corner.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/paths_$$corner.log; exit 1; }; \
	  sed -n '/^Path report/,$$p' $(REPORT_DIR)/paths_$$corner.log | grep -v '^\[INFO' > $(REPORT_DIR)/paths_$$corner.rpt; \
	  cat $(REPORT_DIR)/paths_$$corner.rpt; \
	  echo "$$corner corner: $$(( $$(date +%s) - start )) s"; \
	done

# ==============================================================================
# Timing exceptions
# ==============================================================================

.PHONY: exceptions

DEF_FILE ?= $(PLACE_DIR)/$(LAST_STAGE).def

# One table for each mode: the endpoints that each exception covers
exceptions: $(DEF_FILE)
	@mkdir -p $(CHECK_DIR)
	@status=0; for sdc in $(SDC_FILE) $(SHIFT_SDC); do \
	  KIT_DIR=$(KIT_DIR) DEF_FILE=$(DEF_FILE) SDC_FILE=$$sdc $(OPENROAD) scripts/exception_report.tcl 2>&1 \
	    | grep -v '^\[INFO ODB' | tee $(CHECK_DIR)/exceptions_$$(basename $$sdc .sdc).log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# ==============================================================================
# Supply feed of the IR check
# ==============================================================================

.PHONY: feed check-feed

# The chip's TopMetal2 grid over the block, as the specification gives it in
# section 7. Each strap feeds the block wherever it crosses a TopMetal1 pin of
# its own net.
FEED_FILE   := signoff/mlppp.feed.toml
FEED_DEF    ?= $(PLACE_DIR)/$(LAST_STAGE).def
FEED_GRID   := --width 10 --pitch 200 --offset 100
FEED_POINTS  = python3 scripts/feed_points.py --def $(FEED_DEF) $(FEED_GRID)

# The stage writes its DEF beside the database.
$(PLACE_DIR)/$(LAST_STAGE).def: $(PLACE_DIR)/$(LAST_STAGE).odb ;

feed: $(FEED_DEF)
	$(FEED_POINTS) --out $(FEED_FILE)

# Fails where the committed feed points no longer match the layout
FEED_OUT ?= $(CHECK_DIR)/feed.toml

check-feed: $(FEED_DEF)
	@mkdir -p $(CHECK_DIR)
	$(FEED_POINTS) --out $(FEED_OUT)
	@cmp -s $(FEED_FILE) $(FEED_OUT) || { diff $(FEED_FILE) $(FEED_OUT) | head -8; \
	  echo "FAIL $(FEED_FILE) is stale: run make feed and commit it"; exit 1; }
	@echo "PASS $(FEED_FILE) matches $(FEED_DEF)"

# Each check must fail on its bad input, and say why.
test-checks: $(KIT_DIR)/memories.txt
	@mkdir -p $(CHECK_DIR)
	! KIT_DIR=$(KIT_DIR) DEF_FILE=tests/cases/floorplan/turned_macro.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/turned_macro.log 2>&1
	grep -q 'macro pin edge east  *FAIL' $(CHECK_DIR)/turned_macro.log
	grep -q 'frozen outline  *FAIL' $(CHECK_DIR)/turned_macro.log
	! python3 scripts/check_withdrawn.py --netlist tests/cases/withdrawn/netlist.v > $(CHECK_DIR)/withdrawn_netlist.log 2>&1
	grep -q 'FAIL.*RM_IHPSG13_1P_1024x64_c2_bm_bist' $(CHECK_DIR)/withdrawn_netlist.log
	python3 tests/cases/withdrawn/make_gds.py $(CHECK_DIR)/withdrawn.gds
	! python3 scripts/check_withdrawn.py --gds $(CHECK_DIR)/withdrawn.gds > $(CHECK_DIR)/withdrawn_gds.log 2>&1
	grep -q 'FAIL.*RM_IHPSG13_1P_1024x64_c2_bm_bist' $(CHECK_DIR)/withdrawn_gds.log
	! KIT_DIR=$(KIT_DIR) DEF_FILE=tests/cases/clocks/late_sram.def SDC_FILE=tests/cases/clocks/clock.sdc \
	  $(OPENROAD) scripts/check_clocks.tcl > $(CHECK_DIR)/late_sram.log 2>&1
	grep -q 'lead u_tx_buffer.u_bank0  *FAIL' $(CHECK_DIR)/late_sram.log
	! KIT_DIR=$(KIT_DIR) DEF_FILE=tests/cases/clocks/bare_clock.def SDC_FILE=tests/cases/clocks/clock.sdc \
	  RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD) scripts/check_clocks.tcl > $(CHECK_DIR)/bare_clock.log 2>&1
	grep -q 'clock net parasitics  *FAIL  none on clock_1' $(CHECK_DIR)/bare_clock.log
	! KIT_DIR=$(KIT_DIR) DEF_FILE=tests/cases/clocks/late_sram.def SDC_FILE=tests/cases/clocks/clock.sdc \
	  RC_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(OPENROAD) scripts/check_clocks.tcl > $(CHECK_DIR)/unrouted.log 2>&1
	grep -q 'clock net parasitics  *FAIL  nothing extracted' $(CHECK_DIR)/unrouted.log
	! KIT_DIR=$(KIT_DIR) DEF_FILE=tests/cases/clocks/late_sram.def SDC_FILE=tests/cases/exceptions/no_match.sdc \
	  $(OPENROAD) scripts/exception_report.tcl > $(CHECK_DIR)/no_match.log 2>&1
	grep -q 'FAIL  line 9 covers no endpoint' $(CHECK_DIR)/no_match.log
	! KIT_DIR=$(KIT_DIR) DEF_FILE=tests/cases/clocks/late_sram.def SDC_FILE=tests/cases/exceptions/bad_option.sdc \
	  $(OPENROAD) scripts/exception_report.tcl > $(CHECK_DIR)/bad_option.log 2>&1
	grep -q 'FAIL  .*bad_option.sdc could not be read' $(CHECK_DIR)/bad_option.log
	! python3 scripts/check_flow.py --faults tests/cases/flow/faults.rpt --corners tests/cases/flow/corners.rpt \
	  --log tests/cases/flow/stage.log --pending tests/cases/flow/pending > $(CHECK_DIR)/flow_faults.log 2>&1
	grep -q 'router_violations  *FAIL' $(CHECK_DIR)/flow_faults.log
	grep -q 'setup slow  *FAIL' $(CHECK_DIR)/flow_faults.log
	grep -q 'hold shift_slow  *FAIL' $(CHECK_DIR)/flow_faults.log
	grep -q 'unmatched_constraints  *FAIL' $(CHECK_DIR)/flow_faults.log
	grep -q 'hold fast  *open' $(CHECK_DIR)/flow_faults.log
	! python3 scripts/feed_points.py --def tests/cases/feed/no_vss_strap.def $(FEED_GRID) \
	  --out $(CHECK_DIR)/no_vss_strap.toml > $(CHECK_DIR)/no_vss_strap.log 2>&1
	grep -q 'FAIL .*no TopMetal1 strap of VSS' $(CHECK_DIR)/no_vss_strap.log
	! python3 scripts/feed_points.py --def tests/cases/feed/short_straps.def $(FEED_GRID) \
	  --out $(CHECK_DIR)/short_straps.toml > $(CHECK_DIR)/short_straps.log 2>&1
	grep -q 'FAIL .*no TopMetal2 strap of VDD crosses' $(CHECK_DIR)/short_straps.log
	! $(MAKE) --no-print-directory check-feed FEED_DEF=tests/cases/feed/moved_straps.def \
	  FEED_OUT=$(CHECK_DIR)/moved_straps.toml > $(CHECK_DIR)/moved_straps.log 2>&1
	grep -q 'FAIL $(FEED_FILE) is stale' $(CHECK_DIR)/moved_straps.log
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
	  $(abspath $(RTL_FILES) $(BENCH_FILES)) --top mlppp_tb --seed $(SEED) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=7.8125 > sim.log 2>&1; status=$$?; tail -3 sim.log; \
	  test $$status -eq 0 && test "$$(tail -1 sim.log)" = "BENCH PASS"

# The latency monitor must fail, and print no latency figure, when packets
# that it took in never leave. A copy of the bench hides bundle 3 on tm_rx_
# and link 5 on fr_tx_ from it.
LATENCY_CASE := $(BUILD)/latency_case

test-latency:
	@rm -rf $(LATENCY_CASE) && mkdir -p $(LATENCY_CASE)
	python3 tests/cases/latency/hide_packets.py tb/mlppp_tb.sv $(LATENCY_CASE)
	! $(MAKE) --no-print-directory sim TEST=workload BUILD=$(LATENCY_CASE) \
	  BENCH_FILES="$(patsubst tb/mlppp_tb.sv,$(LATENCY_CASE)/mlppp_tb.sv,$(BENCH_FILES))" \
	  > $(LATENCY_CASE)/make.log 2>&1
	grep -q 'latency: [0-9]* transmit packets of the window never started on fr_tx_' $(LATENCY_CASE)/sim/workload/sim.log
	grep -q 'latency: [0-9]* receive packets or fragments of the window never left on tm_rx_' \
	  $(LATENCY_CASE)/sim/workload/sim.log
	grep -q 'BENCH FAIL workload: a latency sample lost its packet' $(LATENCY_CASE)/sim/workload/sim.log
	! grep -q 'FIGURE .*latency' $(LATENCY_CASE)/sim/workload/sim.log
	@echo "The latency monitor failed on packets hidden from it."

# The hold-off check of rx_pool must fail on a block whose fr_rx_ready never
# falls. A patched copy of rx_ingress ties it high.
HOLDOFF_CASE := $(BUILD)/holdoff_case

test-holdoff:
	@rm -rf $(HOLDOFF_CASE) && mkdir -p $(HOLDOFF_CASE)
	cp rtl/rx_ingress.sv $(HOLDOFF_CASE)/rx_ingress.sv
	patch --batch --forward --no-backup-if-mismatch $(HOLDOFF_CASE)/rx_ingress.sv tests/cases/holdoff/tied_ready.patch
	! $(MAKE) --no-print-directory sim TEST=rx_pool BUILD=$(HOLDOFF_CASE) \
	  RTL_FILES="$(patsubst rtl/rx_ingress.sv,$(HOLDOFF_CASE)/rx_ingress.sv,$(RTL_FILES))" \
	  > $(HOLDOFF_CASE)/make.log 2>&1
	grep -q 'BENCH FAIL fr_rx_ready held a waiting fragment off for [0-9]* of 1500 cycles' \
	  $(HOLDOFF_CASE)/sim/rx_pool/sim.log
	@echo "The hold-off check failed on a block whose fr_rx_ready never falls."

# Receive protocol models; not part of CI
model:
	bash model/run.sh

# The function checks of the sign-off command: lock, design, bench, coverage, mutants
FUNCTION_JOBS    ?= 6
SIGNOFF_FUNCTION  = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) \
                    --out $(BUILD)/signoff-function

signoff-function:
	$(SIGNOFF_FUNCTION)

# Constraints and taps on the placed design
signoff-early: $(PLACE_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def -j $(THREADS) --out $(BUILD)/signoff-early

# The committed text views against the ones built from the last layout
signoff-rebuilt: views
	signoff run $(SIGNOFF_CONFIG) --only rebuilt -j $(THREADS) --out $(BUILD)/signoff-rebuilt

# The project's own checks of what the sign-off command doesn't measure: the
# floorplan (outline, pin sides, macro orientation), the withdrawn memory, the
# IR feed points, the core clock's insertion delay, skew and SRAM leads, the
# flow's faults and slack, the hand-off views, scan shift through every chain
# and the four-state reset run
SIGNOFF_CHECKS := check-floorplan check-withdrawn check-feed check-clocks check-flow check-views scan-check scan-capture xcheck
SIGNOFF_LOG    := $(BUILD)/signoff.log
CHECKS_LOG     := $(BUILD)/signoff-checks.log

# From a clean checkout: the flow to its last stage, every hand-off view, the
# project's checks, then the whole sign-off run. Every check runs even after
# another has failed, and the target fails if any of them did.
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory handoff
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) SCAN_DB=$(PLACE_DIR)/$(LAST_STAGE).odb 2>&1 \
	  | tee $(CHECKS_LOG); checks=$${PIPESTATUS[0]}; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) 2>&1 | tee $(SIGNOFF_LOG); run=$${PIPESTATUS[0]}; \
	echo "signoff: project checks exit $$checks, sign-off run exit $$run"; \
	test $$checks -eq 0 && test $$run -eq 0

# ==============================================================================
# Power
# ==============================================================================

.PHONY: duty power-banks test-power

POWER_DIR  := $(BUILD)/power
DUTY_SIM   := $(POWER_DIR)/duty_sim
DUTY_FILE  := $(POWER_DIR)/duty.tsv
DUTY_PROBE := tests/power/duty_probe.sv

duty: $(DUTY_FILE)

# The workload run of make sim, with a probe bound into every clock gate, on
# three threads. Each probe writes its own line as the run ends. The gate
# paths lose the testbench's scope (mlppp_tb.dut), the probe's own name and
# the escapes of escaped names, as in the netlist.
$(DUTY_FILE): $(RTL_FILES) $(BENCH_FILES) $(DUTY_PROBE)
	@rm -rf $(DUTY_SIM) && mkdir -p $(DUTY_SIM)
	cd $(DUTY_SIM) && $(CHECK_SIM_RUN) +incdir+$(CURDIR)/tb $(abspath $(RTL_FILES) $(BENCH_FILES) $(DUTY_PROBE)) \
	  --top mlppp_tb --seed $(SEED) +test=workload +seed=$(SEED) +period_ns=7.8125 +duty_file=probe.tsv \
	  > sim.log 2>&1; status=$$?; tail -1 sim.log; \
	  test $$status -eq 0 && test "$$(tail -1 sim.log)" = "BENCH PASS"
	test -s $(DUTY_SIM)/probe.tsv
	set -o pipefail; { printf 'gate\tedges\tenabled_edges\tduty\n'; \
	  awk -F'\t' -v OFS='\t' -v scope=mlppp_tb.dut. \
	    'NF != 3 || index($$1, scope) != 1 || $$2 !~ /^[1-9][0-9]*$$/ || $$3 !~ /^[0-9]+$$/ \
	       { print "FAIL unparsed probe line " NR ": " $$0 > "/dev/stderr"; exit 1 } \
	     { gate = substr($$1, length(scope) + 1); sub(/\.u_duty_probe$$/, "", gate); gsub(/[\\ ]/, "", gate); \
	       print gate, $$2, $$3, sprintf("%.6f", $$3 / $$2) }' $(DUTY_SIM)/probe.tsv | LC_ALL=C sort; } > $@.new
	mv $@.new $@
	@echo "$$(( $$(wc -l < $@) - 1 )) gates in $@"

# Power by unit and by bank, and the estimate against the release 1.2 target,
# from a sign-off run's instances and its layout. DUTY= leaves the duty out.
INSTANCES       ?= $(BUILD)/signoff/mlppp/power/instances.tsv
DEF             ?= $(PLACE_DIR)/$(LAST_STAGE).def
DUTY            ?= $(DUTY_FILE)
POWER_TARGET_MW := 115
POWER_BANKS      = python3 scripts/power_banks.py --banks flow/clock_gating.tsv

power-banks: $(DUTY)
	@mkdir -p $(POWER_DIR)
	$(POWER_BANKS) --instances $(INSTANCES) --def $(DEF) $(if $(DUTY),--duty $(DUTY)) \
	  --target-mw $(POWER_TARGET_MW) --tsv $(POWER_DIR)/banks.tsv > $(POWER_DIR)/banks.txt; \
	  status=$$?; cat $(POWER_DIR)/banks.txt; exit $$status

# The bank report must fail on each bad input: a row that matches no flop, a
# flop in two rows, an unparsed row, a duty above 1, an instances file without
# total_w, gates that clock flops outside their row, and instances that the
# DEF lacks. The good case is checked against the figures worked out by hand.
POWER_CASES := tests/cases/power
POWER_CASE   = python3 scripts/power_banks.py --def $(POWER_CASES)/block.def --target-mw 170 \
               --instances $(POWER_CASES)/instances.tsv --banks $(POWER_CASES)/banks.tsv
POWER_BAD   := banks:no_flop banks:overlap banks:unparsed banks:stray duty:over_duty instances:no_total \
               instances:other_layout

test-power:
	@mkdir -p $(CHECK_DIR)/power
	$(POWER_CASE) --duty $(POWER_CASES)/duty.tsv > $(CHECK_DIR)/power/good.log
	grep -q 'u_fifo  *5  *21.000  *13.000  *3.500  *0.000  *37.500$$' $(CHECK_DIR)/power/good.log
	grep -q 'gated  *fifo  *4  *16.000  *1  *8.000  *1 in duty  *0.10000' $(CHECK_DIR)/power/good.log
	grep -q '^  estimate  *168.400 mW$$' $(CHECK_DIR)/power/good.log
	$(POWER_CASE) > $(CHECK_DIR)/power/open.log
	grep -q 'largest duty of unmeasured banks within the target  *0.1667$$' $(CHECK_DIR)/power/open.log
	@for case in $(POWER_BAD); do \
	  name=$${case#*:}; \
	  ! $(POWER_CASE) --$${case%%:*} $(POWER_CASES)/$$name.tsv > $(CHECK_DIR)/power/$$name.log 2>&1 || exit 1; \
	  cat $(CHECK_DIR)/power/$$name.log; \
	done
	grep -q 'FAIL .*no_flop.tsv line 3: registers u_regs.config\* match no flop' $(CHECK_DIR)/power/no_flop.log
	grep -q 'FAIL .* is matched by banks line 2 and line 3 of .*overlap.tsv' $(CHECK_DIR)/power/overlap.log
	grep -q 'FAIL .*unparsed.tsv line 3: unparsed' $(CHECK_DIR)/power/unparsed.log
	grep -q 'FAIL .*stray.tsv line 3: its gates clock 1 flops outside its registers' $(CHECK_DIR)/power/stray.log
	grep -q 'FAIL .*over_duty.tsv line 3: duty 1.500000 .* is outside 0..1' $(CHECK_DIR)/power/over_duty.log
	grep -q 'FAIL .*no_total.tsv has no column total_w' $(CHECK_DIR)/power/no_total.log
	grep -q 'FAIL 1 instances of .*other_layout.tsv are not in' $(CHECK_DIR)/power/other_layout.log
	@echo "The bank report failed on each bad input."

# ==============================================================================
# Continuous integration
# ==============================================================================

# CI runs two streams side by side. The layout stream runs the flow to its
# last stage, then the checks of that layout, three at a time. The side
# stream runs the sign-off's function checks, which read only sources, then
# the steps that read sources, the synthesis netlist or the placed database,
# CI_JOBS at a time. Kit, synthesis and placement are built first, by one
# make, so that the two makes that follow find them built and only test
# their hashes. Every step runs to its end, and any step failing fails CI.
CI_LAYOUT_STEPS := check check-flow equiv-layout test-equiv signoff-rebuilt
CI_SIDE_STEPS   := test-latency test-holdoff test-checks test-views test-release test-power xcheck \
                   equiv equiv-release test-equiv-release mutant-equiv test-mutant-equiv mutant-reset-rule \
                   test-mutant-reset-rule scan-check scan-capture test-scan signoff-early
CI_JOBS         ?= 4

ci:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory kit synth place
	@rm -f $(BUILD)/ci-function.rc $(BUILD)/ci-side.rc
	{ $(SIGNOFF_FUNCTION) > $(BUILD)/signoff-function.log 2>&1; echo $$? > $(BUILD)/ci-function.rc; \
	  $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_SIDE_STEPS) > $(BUILD)/ci-side.log 2>&1; \
	  echo $$? > $(BUILD)/ci-side.rc; } & side_pid=$$!; \
	$(MAKE) --no-print-directory final && $(MAKE) --no-print-directory -k -j 3 $(CI_LAYOUT_STEPS); layout=$$?; \
	wait $$side_pid; \
	echo "ci: side stream log follows"; cat $(BUILD)/signoff-function.log $(BUILD)/ci-side.log; \
	function=$$(cat $(BUILD)/ci-function.rc); side=$$(cat $(BUILD)/ci-side.rc); \
	echo "ci: function checks exit $$function, side steps exit $$side, layout steps exit $$layout"; \
	test "$$function" = 0 && test "$$side" = 0 && test $$layout -eq 0
	@echo "ci: every step passed"

clean:
	rm -rf $(KIT_DIR) $(SYNTH_DIR) $(PLACE_DIR) $(CHECK_DIR)

# ==============================================================================
# Release
# ==============================================================================

RELEASE_DIR    := $(BUILD)/release
RELEASE_LOG    := $(BUILD)/signoff-release.log
RELEASE_CHECKS := $(SIGNOFF_CHECKS) test-checks test-views test-release equiv-layout equiv equiv-release

# From a clean checkout: the flow to its last stage, every view, the project's
# checks, the sign-off run with the release bars, and the release folder. The
# checks run ahead of sign-off, which takes about an hour and a half. The
# sign-off figures are recorded in a run of their own, because the release
# bars refuse --record.
release:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory $(RELEASE_CHECKS) SCAN_DB=$(PLACE_DIR)/$(LAST_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --release -j $(THREADS) 2>&1 | tee $(RELEASE_LOG); exit $${PIPESTATUS[0]}
	python3 scripts/write_release.py --out $(RELEASE_DIR) --verdict $(RELEASE_LOG) --doc doc/integration.rst \
	  $(HANDOFF_VIEWS)

# The release writer must refuse an empty view, a view that names the
# withdrawn memory, a verdict other than a pass and a missing view, and write
# nothing then.
RELEASE_CASES := $(CHECK_DIR)/release_cases
RELEASE_WRITE  = python3 scripts/write_release.py --doc doc/integration.rst

test-release:
	@rm -rf $(RELEASE_CASES) && mkdir -p $(RELEASE_CASES)
	$(RELEASE_WRITE) --out $(RELEASE_CASES)/good --verdict tests/cases/release/pass.log \
	  tests/cases/release/block.v tests/cases/release/block.sdc
	grep -q '^verdict  *SIGNOFF PASS' $(RELEASE_CASES)/good/manifest.txt
	: > $(RELEASE_CASES)/empty.lib
	! $(RELEASE_WRITE) --out $(RELEASE_CASES)/empty --verdict tests/cases/release/pass.log \
	  tests/cases/release/block.v $(RELEASE_CASES)/empty.lib > $(RELEASE_CASES)/empty.log 2>&1
	grep -q 'FAIL .*empty.lib is empty' $(RELEASE_CASES)/empty.log
	! $(RELEASE_WRITE) --out $(RELEASE_CASES)/withdrawn --verdict tests/cases/release/pass.log \
	  tests/cases/release/withdrawn.v tests/cases/release/block.sdc > $(RELEASE_CASES)/withdrawn.log 2>&1
	grep -q 'FAIL .*withdrawn.v names the withdrawn memory' $(RELEASE_CASES)/withdrawn.log
	! $(RELEASE_WRITE) --out $(RELEASE_CASES)/open --verdict tests/cases/release/open.log \
	  tests/cases/release/block.v tests/cases/release/block.sdc > $(RELEASE_CASES)/open.log 2>&1
	grep -q "FAIL verdict is 'SIGNOFF OPEN" $(RELEASE_CASES)/open.log
	! $(RELEASE_WRITE) --out $(RELEASE_CASES)/missing --verdict tests/cases/release/pass.log \
	  tests/cases/release/block.v $(RELEASE_CASES)/absent.lib > $(RELEASE_CASES)/missing.log 2>&1
	grep -q 'FAIL .*absent.lib is missing' $(RELEASE_CASES)/missing.log
	for name in empty withdrawn open missing; do test ! -e $(RELEASE_CASES)/$$name || exit 1; done
	@echo "The release writer failed on each bad input."

# ==============================================================================
# Scan shift and reset checks
# ==============================================================================

.PHONY: scan-check scan-capture xcheck test-scan

SCAN_DIR   := $(BUILD)/scan
SCAN_CASES := $(SCAN_DIR)/cases
SCAN_DB    ?= $(PLACE_DIR)/3_place.odb
XCHECK_DIR ?= $(SCAN_DIR)/xcheck
XCHECK_RTL ?= $(RTL_FILES)

SCAN_SHIFT = python3 scripts/scan_shift.py --bench tests/scan/scan_shift_tb.sv \
  --cells tests/scan/scan_cells.sv --simulator "$(NETLIST_SIM_RUN)"

# The netlist is written again from the placed database on every run, and
# the flow is never started from here, because others may be rerunning it.
$(SCAN_DIR)/stitched.v: FORCE
	@mkdir -p $(@D)
	test -s $(SCAN_DB)
	DB_FILE=$(SCAN_DB) NETLIST_FILE=$@ $(PNR_RUN) scripts/scan_shift.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }

# Trace of every chain, then a shift through all of them in the simulator
scan-check: $(SCAN_DIR)/stitched.v
	$(SCAN_SHIFT) --netlist $< --out $(SCAN_DIR)/shift

# A random load of every chain, then one capture edge with scan_en low and
# the functional inputs at 0. Every clock gate must follow its GATE, and
# every register behind a closed gate must hold while the others load.
scan-capture: $(SCAN_DIR)/stitched.v
	$(SCAN_SHIFT) --capture --netlist $< --out $(SCAN_DIR)/capture

# Control outputs of the RTL after the three resets, in four states
xcheck:
	@mkdir -p $(XCHECK_DIR)
	cd $(XCHECK_DIR) && timeout 600 $(CHECK_SIM_RUN) $(abspath $(XCHECK_RTL)) $(CURDIR)/tb/xcheck_tb.sv \
	  --top xcheck_tb > sim.log 2>&1; status=$$?; tail -3 sim.log; \
	  test $$status -eq 0 && test "$$(tail -1 sim.log)" = "XCHECK PASS"

# The checks must fail on their bad inputs: a chain cut at one scan input, a
# flop whose scan enable is tied low, a clock gate whose test enable is tied
# high with its GATE low, a reset synchronizer whose scan bypass is tied off,
# and an output that loses its reset.
test-scan: $(SCAN_DIR)/stitched.v
	@mkdir -p $(SCAN_CASES)
	python3 tests/cases/scan/break_chain.py scd $< $(SCAN_CASES)/cut_scd.v
	! $(SCAN_SHIFT) --netlist $(SCAN_CASES)/cut_scd.v --out $(SCAN_CASES)/cut_scd > $(SCAN_CASES)/cut_scd.log 2>&1
	grep -q 'FAIL trace chain [0-9]*: cut after' $(SCAN_CASES)/cut_scd.log
	python3 tests/cases/scan/break_chain.py sce $< $(SCAN_CASES)/cut_sce.v
	! $(SCAN_SHIFT) --netlist $(SCAN_CASES)/cut_sce.v --out $(SCAN_CASES)/cut_sce > $(SCAN_CASES)/cut_sce.log 2>&1
	grep -q 'FAIL shift chain [0-9]*: ' $(SCAN_CASES)/cut_sce.log
	python3 tests/cases/scan/break_chain.py gate $< $(SCAN_CASES)/open_gate.v
	! $(SCAN_SHIFT) --capture --netlist $(SCAN_CASES)/open_gate.v --out $(SCAN_CASES)/open_gate \
	  > $(SCAN_CASES)/open_gate.log 2>&1
	grep -q 'FAIL capture gate .*: GATE 0, SCE 1, its clock passed the edge' $(SCAN_CASES)/open_gate.log
	grep -q 'FAIL capture 1 of [0-9]* gates did not follow GATE' $(SCAN_CASES)/open_gate.log
	python3 tests/cases/scan/break_chain.py bypass --instance 'u_core_reset_fr.g_bypass[0].u_bypass' \
	  $< $(SCAN_CASES)/open_bypass.v
	! $(SCAN_SHIFT) --netlist $(SCAN_CASES)/open_bypass.v --out $(SCAN_CASES)/open_bypass \
	  > $(SCAN_CASES)/open_bypass.log 2>&1
	grep -q 'FAIL shift chain [0-9]*: ' $(SCAN_CASES)/open_bypass.log
	python3 tests/cases/scan/drop_reset.py rtl/ctrl_axil.sv $(SCAN_CASES)/rtl
	! $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(SCAN_CASES)/xcheck \
	  XCHECK_RTL="$(patsubst rtl/ctrl_axil.sv,$(SCAN_CASES)/rtl/ctrl_axil.sv,$(RTL_FILES))" \
	  > $(SCAN_CASES)/xcheck.log 2>&1
	grep -q 'FAIL axil_bvalid is x' $(SCAN_CASES)/xcheck/sim.log
	@echo "The scan and reset checks failed on their bad inputs."

# ==============================================================================
# Mutants without effect
# ==============================================================================

.PHONY: mutant-equiv test-mutant-equiv mutant-equiv-long test-mutant-release mutant-reset-rule \
        test-mutant-reset-rule

MUTANT_CASES := tests/cases/mutants
MUTANT_DIR   := $(CHECK_DIR)/mutants

# Mutants that leave a register without reset, where the register is loaded
# before anything reads it. Each patched unit is proved equal to the original
# from reset.
mutant-equiv: $(KIT_DIR)/memories.txt
	$(MUTANT_EQUIV_RUN) rx_resequencer $(MUTANT_CASES)/search_slot_valid.patch $(MUTANT_DIR)/search_slot_valid \
	  rtl/clock_gate.sv rtl/sram_512x32.sv rtl/rx_resequencer.sv

# The posting buffer's length bit is proved on the balancer, the link queues
# and the scheduler together, because only their spacing of enqueues and
# reads keeps a posted write apart from the next enqueue. The link-queue
# memories take their data pin only on a write, so the wrapper in
# tests/cases holds the pin at zero otherwise. The proof takes 15 to 18
# minutes, so it runs outside CI. The buffer's link register is read only by
# the reassembler, so its unit is the pair of the two; with the clock gates of
# the chunk links its proof found no answer in 600 s, so it runs here too.
TX_QUEUE_LOOP := $(MUTANT_CASES)/sram_512x32_write_port.sv rtl/tx_balancer.sv rtl/tx_link_queues.sv \
                 rtl/tx_scheduler.sv $(MUTANT_CASES)/tx_queue_loop.sv

mutant-equiv-long: $(KIT_DIR)/memories.txt
	$(MUTANT_EQUIV_LONG_RUN) tx_queue_loop $(MUTANT_CASES)/post_length.patch $(MUTANT_DIR)/post_length \
	  $(TX_QUEUE_LOOP)
	$(MUTANT_EQUIV_LONG_RUN) rx_read_pair $(MUTANT_CASES)/chunk_next_id.patch $(MUTANT_DIR)/chunk_next_id \
	  rtl/clock_gate.sv rtl/sram_512x64.sv rtl/rx_buffer.sv rtl/rx_reassembler.sv $(MUTANT_CASES)/rx_read_pair.sv

# The check must find a lost reset that an output shows, and a length bit
# that a posted write takes from the wrong descriptor bit. Only exit 1, a
# difference, counts, so that a check that cannot run fails here too.
test-mutant-equiv: $(KIT_DIR)/memories.txt
	@mkdir -p $(MUTANT_DIR)
	$(MUTANT_EQUIV_RUN) rx_buffer $(MUTANT_CASES)/free_head.patch $(MUTANT_DIR)/free_head \
	  rtl/clock_gate.sv rtl/sram_512x64.sv rtl/rx_buffer.sv > $(MUTANT_DIR)/free_head.log 2>&1; \
	  status=$$?; tail -1 $(MUTANT_DIR)/free_head.log; test $$status -eq 1
	grep -q '^equivalence: designs differ' $(MUTANT_DIR)/free_head.log
	$(MUTANT_EQUIV_RUN) tx_queue_loop $(MUTANT_CASES)/post_length_wrong.patch $(MUTANT_DIR)/post_length_wrong \
	  $(TX_QUEUE_LOOP) > $(MUTANT_DIR)/post_length_wrong.log 2>&1; \
	  status=$$?; tail -1 $(MUTANT_DIR)/post_length_wrong.log; test $$status -eq 1
	grep -q '^equivalence: designs differ' $(MUTANT_DIR)/post_length_wrong.log
	@echo "The mutant check failed on its bad inputs."

# Record 49 of tx_ingress with the divider's cut term inverted in its clock
# enable loses the cut mark of a packet sent with no active link, and is
# never released. The unit's mutant check finds no difference within its
# budget, because one shows only after 50 packets, so the release check
# must find it in the whole block, where that gate differs from the load
# enable of release 1.1 at once. Synthesis and the check took 11 minutes on
# three cores, so the test runs outside CI.
MUTANT_RELEASE_DIR := $(MUTANT_DIR)/divider_cut_release

test-mutant-release: $(KIT_DIR)/memories.txt $(RELEASE_RTL)/files.f
	@rm -rf $(MUTANT_RELEASE_DIR) && mkdir -p $(MUTANT_RELEASE_DIR)/rtl
	cp rtl/tx_ingress.sv $(MUTANT_RELEASE_DIR)/rtl/
	cd $(MUTANT_RELEASE_DIR) && patch -p1 --batch --forward --no-backup-if-mismatch \
	  < $(CURDIR)/$(MUTANT_CASES)/divider_cut_gate.patch > patch.log
	printf '%s\n' $(patsubst rtl/tx_ingress.sv,$(MUTANT_RELEASE_DIR)/rtl/tx_ingress.sv,$(RTL_FILES)) \
	  > $(MUTANT_RELEASE_DIR)/files.f
	$(SYNTH_RUN) $(MUTANT_RELEASE_DIR)/files.f $(MUTANT_RELEASE_DIR)/synth > $(MUTANT_RELEASE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_RELEASE_DIR)/synth.log; exit 1; }
	$(EQUIV_RUN) --release $(RELEASE_RTL)/files.f $(KIT_DIR) $(TOP) $(MUTANT_RELEASE_DIR)/synth/synth.v \
	  $(MUTANT_RELEASE_DIR)/equiv > $(MUTANT_RELEASE_DIR)/equiv.log 2>&1; \
	  status=$$?; tail -1 $(MUTANT_RELEASE_DIR)/equiv.log; test $$status -eq 1
	grep -q '^equivalence: netlists differ' $(MUTANT_RELEASE_DIR)/equiv.log
	@echo "The release check failed on the lost divider cut."

# The receive FIFO with its read-side up flag held at 1 differs from the
# original, so it is model-checked against the reset rule instead: with
# reset pulses as long as the specification asks, fr_rx_ready stays low
# until both FIFO sides are out of reset, and the mutant's write side opens
# one framer edge early at most. Both covers must be reached, and the
# original must keep the rule with pulses of any length.
FIFO_RESET_RUN := bash scripts/fifo_reset_proof.sh

mutant-reset-rule:
	$(FIFO_RESET_RUN) legal $(MUTANT_DIR)/rx_fifo_reset_legal
	$(FIFO_RESET_RUN) reach $(MUTANT_DIR)/rx_fifo_reset_reach
	$(FIFO_RESET_RUN) short_original $(MUTANT_DIR)/rx_fifo_reset_short_original

# With reset pulses of any length the mutant must break the rule.
test-mutant-reset-rule:
	$(FIFO_RESET_RUN) short $(MUTANT_DIR)/rx_fifo_reset_short; test $$? -eq 1
	grep -q 'failed assertion rx_fifo_reset.ready_held_mutant\|failed assertion rx_fifo_reset.ahead_one_edge' \
	  $(MUTANT_DIR)/rx_fifo_reset_short/sby.log
	@echo "The reset rule check failed on its bad input."
