# ==============================================================================
# tools.mk  Tool commands for the block's make flow
# ==============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# gatesyn synth.tcl FILE_LIST OUTPUT_FOLDER, with the kit and design in env
SYNTH_ENV = KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC_FILE) TOP=$(TOP) THREADS=$(THREADS) \
  SDC_HELPER_DIR=/opt/signoff

SYNTH_RUN = env $(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl

SYNTH_VERSION = $(SYNTH_TOOL) --version

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# Each stage is one Tcl script of OpenROAD commands from flow/.
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# The hand-off views run on VIEW_THREADS, which no stage hash holds.
PNR_VIEW_RUN = $(PNR_TOOL) -exit -no_splash -threads $(VIEW_THREADS)

PNR_VERSION = $(PNR_TOOL) -version

# Reports run beside other work, on fewer threads than the stages.
REPORT_RUN = $(PNR_TOOL) -exit -no_splash -threads $(REPORT_THREADS)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# poppy sim compiles and runs in one step, in four states; it exits 1 on
# $error or a failed assertion. The kit's memory and cell models come from
# the PDK in place.
SIM_LIBS = +define+FUNCTIONAL \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SIM_RUN = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 4 $(SIM_LIBS)

SIM_VERSION = $(SIM_TOOL) --version

# The scan and reset checks and the gate duty run take three threads. A
# netlist runs without the cells' timing paths.
CHECK_SIM_RUN   = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 3 $(SIM_LIBS)
NETLIST_SIM_RUN = $(CHECK_SIM_RUN) -nospecify

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# eqcheck proves the synthesis netlist against a reference that gatesyn writes
# from the RTL. Only exit 0 of eqcheck passes; the proof is kept as a file so
# that make redoes it on a change. The registers are matched in mode settled,
# not paired by name, because the kit has no flop with a set pin and synthesis
# stores the complement of every register that resets to 1.
EQUIV_DIR   = $(CHECK_DIR)/equiv
EQUIV_PROOF = $(EQUIV_DIR)/proved
EQUIV_RUN   = bash tools/equiv.sh

$(EQUIV_PROOF): $(SYNTH_DIR)/synth.v $(RTL_FILES) tools/equiv.sh tools/equiv.yaml.in scripts/wire_output.py
	@mkdir -p $(@D)
	rm -f $@
	$(TIMED) $(EQUIV_RUN) --rtl $(SYNTH_DIR)/files.f $(KIT_DIR) $(TOP) $(SYNTH_DIR)/synth.v $(EQUIV_DIR)
	@cat $@.time
	touch $@

# The hand-off netlist against the synthesis netlist, register by register.
# Both keep the synthesis names of the registers, so eqcheck pairs them by
# name in mode strict and needs neither reset nor hints.
EQUIV_LAYOUT_DIR   = $(CHECK_DIR)/equiv_layout
EQUIV_LAYOUT_PROOF = $(EQUIV_LAYOUT_DIR)/proved
EQUIV_LAYOUT_RUN   = $(EQUIV_RUN) --synth $(SYNTH_DIR)/synth.v $(KIT_DIR) $(TOP)

$(EQUIV_LAYOUT_PROOF): $(HANDOFF_DIR)/$(TOP).v $(SYNTH_DIR)/synth.v tools/equiv.sh tools/equiv_synth.yaml.in \
                       scripts/wire_output.py
	@mkdir -p $(@D)
	rm -f $@
	$(TIMED) $(EQUIV_LAYOUT_RUN) $(HANDOFF_DIR)/$(TOP).v $(EQUIV_LAYOUT_DIR)
	@cat $@.time
	touch $@

EQUIV_VERSION = $(EQUIV_TOOL) --version

# A mutant of one RTL unit against the original unit, both from reset.
# gatesyn writes the reference of the original and synthesizes the patched
# copy, and eqcheck compares them in mode reset. Exit 0 is a proof, 1 a
# difference, 2 no answer.
MUTANT_EQUIV_RUN = bash tools/mutant_equiv.sh $(KIT_DIR)

# The proof of the link-queue posting buffer took 911 s and 1,041 s on four
# cores, so it has a budget of 1,800 s of its own.
MUTANT_EQUIV_LONG_RUN = bash tools/mutant_equiv.sh --budget 1800 $(KIT_DIR)
