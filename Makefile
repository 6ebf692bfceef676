# ==============================================================================
# Makefile                          Build of surabaya-cmp from RTL to layout
# ==============================================================================

include tools/tools.mk

export PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
export NUM_CORES
BUILD                 = build

RTL                   = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
LANE                  = $(BUILD)/cmp_lane
TOP                   = $(BUILD)/surabaya_cmp
LANE_ECO              = $(BUILD)/cmp_lane_eco
TOP_ECO               = $(BUILD)/surabaya_cmp_eco
ECO                   = $(BUILD)/eco
ECO_SOURCE            = $(ECO)/source
SRAM_LEFS             = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
PICTURES              = $(BUILD)/flow

# Release 1.3 adds spare cells to the 1.3 GHz grade and changes its top in
# metal only (flow/release_1.3.mk).
LANE_SPARE            = $(BUILD)/cmp_lane_1300_spare
TOP_SPARE             = $(BUILD)/surabaya_cmp_1300_spare
TOP_METAL             = $(BUILD)/surabaya_cmp_1300_metal

# A speed grade runs the same rules on folders, sources and settings of its
# own, as "make GRADE=1300 TARGET" (flow/grade_1300.mk). Without GRADE, make
# builds release 1.0's base and release 1.1, and flow/grades.mk calls each
# grade's make.
GRADE                ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

.PHONY: synth-lane synth-top place-lane place-top clean

include flow/cmp_lane.mk
include flow/surabaya_cmp.mk
include flow/checks.mk
include flow/handoff.mk
include flow/eco.mk
include flow/pictures.mk
include flow/cell_budget.mk
ifeq ($(GRADE),)
include flow/grades.mk
endif
ifeq ($(GRADE),1300)
include flow/release_1.3.mk
endif
ifeq ($(RELEASE),1.4)
include flow/release_1.4.mk
endif

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
clean:
	rm -rf $(LANE) $(TOP) $(LANE_ECO) $(TOP_ECO) $(BUILD)/eco $(GRADE_FOLDERS) \
	       $(LANE_SPARE) $(TOP_SPARE) $(TOP_METAL) $(BUILD)/eco_1.3 $(addprefix $(BUILD)/,checks_1.3 flat_1.3 handoff_1.3) \
	       $(addprefix $(BUILD)/,cmp_lane_1300_lp surabaya_cmp_1300_lp eco_1.4 flow_1.4 checks_1.4 flat_1.4 handoff_1.4)
