# ==============================================================================
# cell_budget.mk                    Cell budget of both levels by unit
# ==============================================================================

CELL_BUDGET           = $(BUILD)/cell_budget
UNIT_LANE             = $(CELL_BUDGET)/cmp_lane
UNIT_LANE_STAMPS      = $(UNIT_LANE)/stamps
CELL_BUDGET_DOC       = doc/cell_budget.rst
CELL_BUDGET_CHECK     = scripts/cell_budget \
                        --lane-units $(UNIT_LANE)/cmp_lane.v --lane-netlist $(LANE)/cmp_lane.v \
                        --lane-placed $(LANE)/9_detail_place.def --lane-routed $(LANE)/final.def \
                        --top-netlist $(TOP)/surabaya_cmp.v --top-placed $(TOP)/9_detail_place.def \
                        --top-routed $(TOP)/final.def

.PHONY: cell-budget cell-budget-selftest

# ------------------------------------------------------------------------------
# Lane with its units kept
# ------------------------------------------------------------------------------
# The lane's own netlist is flat, so its logic cells carry no module. This
# synthesis of the same RTL and constraints groups every cell into its module,
# as the top's synthesis does, and feeds only the budget.
UNIT_LANE_SDC         = constraints/cmp_lane_flow.sdc constraints/cmp_lane_ports.sdc

$(UNIT_LANE)/%: export DESIGN_NAME          = cmp_lane
$(UNIT_LANE)/%: export RESULTS_DIR          = $(UNIT_LANE)
$(UNIT_LANE)/%: export REPORTS_DIR          = $(UNIT_LANE)/reports
$(UNIT_LANE)/%: export SDC_FILE             = constraints/cmp_lane_flow.sdc
$(UNIT_LANE)/%: export VERILOG_FILES        = $(LANE_RTL)
$(UNIT_LANE)/%: export BLACK_BOXES          =
$(UNIT_LANE)/%: export MACRO_LEFS           = $(SRAM_LEFS)
$(UNIT_LANE)/%: export MACRO_LIBS_SLOW      = $(SRAM_LIBS)
$(UNIT_LANE)/%: export SYNTH_HIERARCHICAL   = 1

$(eval $(call stage_stamp,$(UNIT_LANE_STAMPS)/synth,$(LANE_RTL) tools/synth.tcl $(UNIT_LANE_SDC),VERILOG_FILES MACRO_LIBS_SLOW SYNTH_HIERARCHICAL))

$(UNIT_LANE)/cmp_lane.v: $(UNIT_LANE_STAMPS)/synth
	mkdir -p $(UNIT_LANE)/reports $(UNIT_LANE)/logs
	$(call synthesize,$(UNIT_LANE)/logs/0_synth.log)

# ------------------------------------------------------------------------------
# Budget table
# ------------------------------------------------------------------------------
# The layouts are read as they stand and never rebuilt from here, so a missing
# netlist or DEF fails the step. The table is written on every call, since it
# follows layouts that make does not track here.
cell-budget: $(UNIT_LANE)/cmp_lane.v
	$(CELL_BUDGET_CHECK) --output $(CELL_BUDGET_DOC)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# One copy of the unit netlist loses every cell of the packer, another of the
# placed lane DEF loses the end of its component list. Each broken file is
# named after the good one, and the later option wins.
BROKEN_BUDGET         = $(CELL_BUDGET)/broken

cell-budget-selftest: $(UNIT_LANE)/cmp_lane.v
	mkdir -p $(BROKEN_BUDGET)
	sed '/^  [A-Za-z0-9_]* \\u_packer\./,/);/d' $(UNIT_LANE)/cmp_lane.v > $(BROKEN_BUDGET)/units.v
	sed '/^END COMPONENTS/d' $(LANE)/9_detail_place.def > $(BROKEN_BUDGET)/placed.def
	@for fault in "units:no cells in unit u_packer" "placed:no END COMPONENTS"; do \
	  copy=$${fault%%:*}; expected=$${fault#*:}; \
	  case $$copy in \
	    units)  original=$(UNIT_LANE)/cmp_lane.v; broken=$(BROKEN_BUDGET)/units.v; option=--lane-units ;; \
	    placed) original=$(LANE)/9_detail_place.def; broken=$(BROKEN_BUDGET)/placed.def; option=--lane-placed ;; \
	  esac; \
	  if cmp -s $$original $$broken; then echo "selftest: the $$copy copy is not broken"; exit 1; fi; \
	  options="$$option $$broken"; \
	  if $(CELL_BUDGET_CHECK) $$options --output $(BROKEN_BUDGET)/$$copy.rst > $(BROKEN_BUDGET)/$$copy.log 2>&1; then \
	    echo "selftest: the budget passed the broken $$copy copy"; exit 1; fi; \
	  grep "$$expected" $(BROKEN_BUDGET)/$$copy.log || \
	    { echo "selftest: no '$$expected' for the $$copy copy"; exit 1; }; \
	done; \
	echo "selftest: cell budget fails on both broken copies"
