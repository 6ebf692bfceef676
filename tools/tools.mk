# ==============================================================================
# tools.mk                          Tool commands for the make flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------
SYNTHESIS_TOOL  = gatesyn
LAYOUT_TOOL     = laypnr
LAYOUT_VIEWER   = openroad
NUM_CORES      ?= 4

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
# On a failure the end of the log is printed, since the console stays quiet.
# $(call synthesize,LOG)
synthesize      = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1 \
                  || (tail -n 40 $(1); false)

# $(call layout_stage,SCRIPT,LOG)
layout_stage    = $(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1 \
                  || (tail -n 40 $(2); false)

# $(call layout_image,SCRIPT,LOG); the layout tool draws no pictures
layout_image    = QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1 \
                  || (tail -n 40 $(2); false)
