# ==============================================================================
# checks.mk                         Tool commands of the project's own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------
SIMULATOR         = poppy
EQUIVALENCE_TOOL  = eqcheck
CHECK_THREADS     = 4

# ------------------------------------------------------------------------------
# Layout sessions
# ------------------------------------------------------------------------------
# $(call write_netlist,DATABASE,NETLIST,LOG)
write_netlist     = NETLIST_DB=$(1) NETLIST_FILE=$(2) \
                    $(LAYOUT_TOOL) -exit -no_splash scripts/write_netlist.tcl > $(3) 2>&1 \
                    || (tail -n 40 $(3); false)

# $(call place_check,LOG); the check prints PASS and FAIL lines amid the log
place_check       = $(LAYOUT_TOOL) -exit -no_splash -threads $(CHECK_THREADS) scripts/check_place_setup.tcl > $(1) 2>&1; \
                    status=$$?; grep -E '^(PASS|FAIL) ' $(1); \
                    test $$status -eq 0 || (grep -E 'ERROR' $(1) | head -n 5; false)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Four states, no timing checks; kit cell models are libraries, never tops.
# $(call simulate,ARGUMENTS,LOG)
simulate          = $(SIMULATOR) sim -nospecify --seed 1 --threads $(CHECK_THREADS) $(1) > $(2) 2>&1; \
                    status=$$?; tail -n 25 $(2); test $$status -eq 0
cell_library      = $(foreach model,$(1),-v $(model))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The reference is the RTL as one flat module, with the scan outputs taken off,
# since the RTL ties them low and the layout rewires them.
# $(call reference,TOP,LIBERTY,BOXES,OUTPUT,SOURCES,LOG)
reference         = $(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
                    $(foreach box,$(3),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
                    -o $(4) --findings $(4).findings $(5) > $(6) 2>&1 || (tail -n 20 $(6); false)

# The job names the cell libraries that it reads from in/lib. Lanes of the
# 1.3 GHz grade may hold SLVT cells as well, whose libraries the second job
# adds.
EQUIVALENCE_JOB   = $(if $(filter SLVT,$(GRADE_VTS)),tools/eqcheck_lane_slvt.job,tools/eqcheck_lane.job)
EQUIVALENCE_LIB_NAMES = $(shell grep -o "in/lib/[^']*" $(EQUIVALENCE_JOB) | xargs -n 1 basename)

# Run in the real folder with the inputs one folder below it; only exit 0 passes.
# $(call equivalence,FOLDER,LOG)
equivalence       = cp $(EQUIVALENCE_JOB) $(1)/job.yaml && cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > $(2) 2>&1; \
                    status=$$?; grep -E 'Verdict|PASS|EQUIVALENT' $(2) | tail -n 3; test $$status -eq 0
