# ==============================================================================
# flat.mk                           Tool commands of the flat checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Layout sessions
# ------------------------------------------------------------------------------
FLAT_THREADS      = 4

# $(call flat_extract,DATABASE,SPEF,NETLIST,LOG)
flat_extract      = FLAT_STEP=extract FLAT_DB=$(strip $(1)) FLAT_SPEF=$(strip $(2)) FLAT_NETLIST=$(strip $(3)) \
                    $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(4) 2>&1 \
                    || (tail -n 20 $(4); false)

# One mode at one corner; the session prints RESULT, CLOCK and FAIL lines.
# $(call flat_session,MODE,CORNER,SDC,LANE_NETLIST,TOP_NETLIST,TOP_SPEF,LANE_SPEFS,MACRO_LIBS,LOG)
flat_session      = FLAT_STEP=timing FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_SDC=$(strip $(3)) \
                    FLAT_LANE_NETLIST=$(strip $(4)) FLAT_TOP_NETLIST=$(strip $(5)) FLAT_TOP_SPEF=$(strip $(6)) \
                    FLAT_LANE_SPEFS="$(strip $(7))" FLAT_MACRO_LIBS="$(strip $(8))" \
                    FLAT_INSERTION_PS=$(FLAT_INSERTION_PS) FLAT_SKEW_PS=$(FLAT_SKEW_PS) \
                    $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(9) 2>&1; \
                    status=$$?; grep -E '^(RESULT|CLOCK|FAIL|FLAT) ' $(9); \
                    test $$status -eq 0 || (grep -E 'ERROR' $(9) | head -n 5; false)

# Resolved constraints of one level and mode, from its routed database
# $(call handoff_sdc,LEVEL,DATABASE,SPEF,SDC,MACRO_LIBS_SS,MACRO_LIBS_FF,OUTPUT,LOG)
handoff_sdc       = HANDOFF_LEVEL=$(strip $(1)) HANDOFF_DB=$(strip $(2)) HANDOFF_SPEF=$(strip $(3)) \
                    HANDOFF_SDC=$(strip $(4)) HANDOFF_MACRO_LIBS_SS="$(strip $(5))" HANDOFF_MACRO_LIBS_FF="$(strip $(6))" \
                    HANDOFF_SDC_OUT=$(strip $(7)) \
                    $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) scripts/write_handoff_sdc.tcl > $(8) 2>&1 \
                    || (grep -E '^FAIL|ERROR' $(8); tail -n 5 $(8); false)

# One hand-off SDC read in a session of its own in FOLDER, which holds it
# $(call handoff_sdc_check,FOLDER,LEVEL,SDC,LOG); LOG is an absolute path
handoff_sdc_check = ( cd $(strip $(1)) && CHECK_LEVEL=$(strip $(2)) CHECK_SDC=$(strip $(3)) \
                    $(LAYOUT_TOOL) -exit -no_splash -threads $(FLAT_THREADS) $(abspath scripts/check_handoff_sdc.tcl) \
                    > $(4) 2>&1 ); status=$$?; grep -E '^(PASS|FAIL) ' $(4); test $$status -eq 0

# Clocks through the clock gates in one mode, on the hand-off netlists
# $(call gate_clock_session,MODE,CORNER,SDC,LANE_NETLIST,TOP_NETLIST,MACRO_LIBS,LOG)
gate_clock_session = PROBE_MODE=$(strip $(1)) PROBE_CORNER=$(strip $(2)) PROBE_SDC=$(strip $(3)) \
                    PROBE_LANE_NETLIST=$(strip $(4)) PROBE_TOP_NETLIST=$(strip $(5)) PROBE_MACRO_LIBS="$(strip $(6))" \
                    $(LAYOUT_TOOL) -exit -no_splash -threads 1 scripts/gate_clocks.tcl > $(7) 2>&1; \
                    status=$$?; grep -E '^(PROBE|FAIL) ' $(7); \
                    test $$status -eq 0 || (grep -E 'ERROR' $(7) | head -n 5; false)
