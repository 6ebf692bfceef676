# ==============================================================================
# grade_1300.mk                     Settings of the 1.3 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------
# The grade builds beside release 1.0's base and release 1.1, which never read
# these folders.
GRADE_SUFFIX          = _1300
LANE                  = $(BUILD)/cmp_lane_1300
TOP                   = $(BUILD)/surabaya_cmp_1300
PICTURES              = $(BUILD)/flow_1300

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The function of release 1.1: the patched copy of the sources that the 1.1
# build makes.
LANE_RTL              = $(addprefix $(ECO_SOURCE)/,$(shell sed -n 's|^ *"\(rtl/[^"]*\)".*|\1|p' designs/cmp_lane.json))
TOP_RTL               = $(addprefix $(ECO_SOURCE)/,$(RTL))

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
LANE_MODE_SDC         = constraints/cmp_lane_1300
TOP_MODE_SDC          = constraints/surabaya_cmp_1300
LANE_FLOW_SDC         = constraints/cmp_lane_1300_flow.sdc
LANE_VIEWS_SDC        = constraints/cmp_lane_1300_views.sdc
LANE_SDC              = constraints/cmp_lane_1300_flow.sdc constraints/grade_1300.sdc \
                        constraints/cmp_lane_flow.sdc constraints/cmp_lane_ports.sdc
TOP_FLOW_SDC          = constraints/surabaya_cmp_1300_flow.sdc
TOP_SDC               = constraints/surabaya_cmp_1300_flow.sdc constraints/grade_1300.sdc \
                        constraints/surabaya_cmp_flow.sdc constraints/surabaya_cmp_func.sdc \
                        constraints/surabaya_cmp_ports.sdc

# ------------------------------------------------------------------------------
# Thresholds
# ------------------------------------------------------------------------------
# Layout may use SLVT at both levels. The lane's synthesis maps to all three,
# flops included; the top's keeps RVT and LVT, since its paths close at
# placement without SLVT.
GRADE_VTS             = RVT LVT SLVT
GRADE_CELL_LEFS       = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_CELL_GDS        = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GRADE_FILL_VTS        = SL
LANE_SYNTH_VTS        = RVT LVT SLVT
LANE_SYNTH_FLOP_VTS   = RVT LVT SLVT
TOP_SYNTH_VTS         = RVT LVT
TOP_SYNTH_FLOP_VTS    = RVT

# ------------------------------------------------------------------------------
# Lane grid
# ------------------------------------------------------------------------------
# The context SRAMs drop most, through the M5 straps that reach their M4
# pins. Straps of 0.216 um in place of 0.120, with one row of plain M4-M5
# vias kept 60 nm from the memories' signal pins, take the lane from 0.289%
# to 0.236% at 1.3 GHz (run 013). Wider M6 straps gave nothing more, so the
# lane's supply pins stay release 1.1's.
LANE_GRID_SETTINGS    = m5_width 0.216 max_rows 1 dont_use_vias M5_M4widePWR* via_clearance 0.060

# ------------------------------------------------------------------------------
# Closure
# ------------------------------------------------------------------------------
# A timing ECO on each routed database comes before the fill.
LANE_ROUTED_STAGE     = 12_closure
TOP_ROUTED_STAGE      = 12_closure

# ------------------------------------------------------------------------------
# PLL and power
# ------------------------------------------------------------------------------
PLL_VIEWS             = views/cmp_pll_1300
PLL_POWER             = 3.55
LANE_CONFIG           = cmp_lane_1300

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------
SIGNOFF_LANE          = cmp_lane_1300
SIGNOFF_TOP           = surabaya_cmp_1300
EARLY_LANE            = cmp_lane_1300
EARLY_TOP             = surabaya_cmp_1300
RELEASE_LANE          = $(LANE)
RELEASE_LANE_DB       = $(LANE)/14_final.odb
RELEASE_TOP_GDS       = $(TOP)/final.gds
RELEASE_BUILD         = lane top

# ------------------------------------------------------------------------------
# Release 1.3
# ------------------------------------------------------------------------------
# "make release-1.3-TARGET" makes TARGET of the grade's release 1.3: the lane
# with spares (step A) and the top after the metal-only change (step B), with
# checks, flat timing and hand-off in folders of their own.
ifeq ($(RELEASE),1.3)
GRADE_SUFFIX          = _1.3
RELEASE_LANE          = $(LANE_SPARE)
RELEASE_LANE_DB       = $(LANE_SPARE)/18_spare_final.odb
RELEASE_TOP           = $(TOP_METAL)
RELEASE_TOP_DB        = $(TOP_METAL)/20_metal_final.odb
RELEASE_TOP_GDS       = $(TOP_METAL)/final.gds
RELEASE_BUILD         = release-1.3
SIGNOFF_LANE          = cmp_lane_1300_spare
SIGNOFF_TOP           = surabaya_cmp_1300_metal
HANDOFF_EXTRA         = $(LANE_SPARE)/spares.csv:cmp_lane_spares.csv \
                        $(TOP_METAL)/spares.csv:surabaya_cmp_spares.csv \
                        $(TOP_METAL)/reports/changed_masks.txt:changed_masks.txt
endif

# ------------------------------------------------------------------------------
# Release 1.4
# ------------------------------------------------------------------------------
# "make release-1.4-TARGET" makes TARGET of release 1.4: both levels laid out
# again from the clock-gated RTL, with spare groups fixed before placement,
# in folders of their own (flow/release_1.4.mk).
ifeq ($(RELEASE),1.4)
GRADE_SUFFIX          = _1.4
ECO14                 = $(BUILD)/eco_1.4
ECO14_SOURCE          = $(ECO14)/source
LANE                  = $(BUILD)/cmp_lane_1300_lp
TOP                   = $(BUILD)/surabaya_cmp_1300_lp
PICTURES              = $(BUILD)/flow_1.4
LANE_RTL              = $(addprefix $(ECO14_SOURCE)/,$(shell sed -n 's|^ *"\(rtl/[^"]*\)".*|\1|p' designs/cmp_lane.json) \
                          rtl/cmp_clock_gate.sv)
TOP_RTL               = $(addprefix $(ECO14_SOURCE)/,$(RTL))
LANE_SWAPPED          = 6_spares
LANE_PLACE_SCRIPT     = flow/lp/global_place.tcl
LANE_STITCH_SCRIPT    = flow/lp/scan_stitch.tcl
LANE_CTS_SCRIPT       = flow/lp/cts.tcl
TOP_SWAPPED           = 6_spares
TOP_PLACE_SCRIPT      = flow/lp/global_place.tcl
TOP_STITCH_SCRIPT     = flow/lp/scan_stitch.tcl
TOP_CTS_SCRIPT        = flow/lp/top_cts.tcl
TOP_CLOSURE_SCRIPT    = flow/lp/closure.tcl
TOP_LP_SETTINGS       = CLOSURE_SETUP_MARGIN
LANE_CONFIG           = cmp_lane_1300_lp
SIGNOFF_LANE          = cmp_lane_1300_lp
SIGNOFF_TOP           = surabaya_cmp_1300_lp
EARLY_LANE            = cmp_lane_1300_lp
EARLY_TOP             = surabaya_cmp_1300_lp
RELEASE_LANE          = $(LANE)
RELEASE_LANE_DB       = $(LANE)/14_final.odb
RELEASE_TOP_GDS       = $(TOP)/final.gds
RELEASE_BUILD         = release-1.4
HANDOFF_EXTRA         = $(LANE)/spares.csv:cmp_lane_spares.csv $(TOP)/spares.csv:surabaya_cmp_spares.csv
endif
