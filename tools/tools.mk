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

PNR_VERSION = $(PNR_TOOL) -version
