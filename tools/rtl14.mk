# ==============================================================================
# rtl14.mk                          Release 1.4 RTL against release 1.3
# ==============================================================================

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------
# Each netlist is proved against its own RTL with the level's usual job, and
# the two netlists against each other register by register.
RTL14_RTL_JOB_cmp_lane         = tools/eqcheck_lane.job
RTL14_RTL_JOB_surabaya_cmp     = tools/eqcheck_top.job
RTL14_GATES_JOB_cmp_lane       = tools/eqcheck_rtl14_lane.job
RTL14_GATES_JOB_surabaya_cmp   = tools/eqcheck_rtl14_top.job

# $(call rtl14_lib_names,LEVEL): the libraries that the level's jobs read from in/lib
rtl14_lib_names                = $(shell grep -ho "in/lib/[^']*" $(RTL14_RTL_JOB_$(1)) $(RTL14_GATES_JOB_$(1)) \
                                   | xargs -n 1 basename | sort -u)

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
# scan_out stays a port on both sides here: the RTL ties it low and synthesis
# keeps the ties, since nothing is stitched yet.
# $(call rtl14_reference,TOP,LIBERTY,BOXES,OUTPUT,SOURCES,LOG)
rtl14_reference                = $(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) \
                                 $(foreach box,$(3),--blackbox $(box)) --ignore-assertions \
                                 -o $(4) --findings $(4).findings $(5) > $(6) 2>&1 || (tail -n 20 $(6); false)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Run in the real folder with the inputs one folder below it; only exit 0
# passes, and an undecided proof ends with exit 2.
# $(call rtl14_equivalence,JOB,FOLDER,LOG)
rtl14_equivalence              = cp $(1) $(2)/job.yaml && cd $(2) && $(EQUIVALENCE_TOOL) --config job.yaml > $(3) 2>&1; \
                                 status=$$?; grep -o 'Verdict: [^:]*' $(3) | tail -n 1; test $$status -eq 0

# The self-test ties one clock gate's ENA low in a copy of the release 1.4
# netlist, so that gate misses every load of its registers, and passes only
# when the run ends with exit 1.
# $(call rtl14_equivalence_fails,JOB,FOLDER,LOG)
rtl14_equivalence_fails        = cp $(1) $(2)/job.yaml && cd $(2) && $(EQUIVALENCE_TOOL) --config job.yaml > $(3) 2>&1; \
                                 status=$$?; grep -o 'Verdict: [^:]*' $(3) | tail -n 1; test $$status -eq 1
