# ==============================================================================
# handoff.mk                        Hand-off views and the full sign-off
# ==============================================================================

HANDOFF               = $(BUILD)/handoff
LANE_SDC              = $(wildcard constraints/cmp_lane_*.sdc)
TOP_SDC               = $(wildcard constraints/surabaya_cmp_*.sdc)

.PHONY: handoff signoff signoff-levels

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The parasitics are the flow's own extraction of each routed level, and the
# flat timing summary is the one that flat-timing wrote last.
handoff: lane top flat-extract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/final.gds               $(HANDOFF)/surabaya_cmp.gds
	cp $(TOP)/final.v                 $(HANDOFF)/surabaya_cmp.v
	cp $(FLAT)/surabaya_cmp.spef      $(HANDOFF)/surabaya_cmp.spef
	cp $(TOP_SDC)                     $(HANDOFF)/
	cp $(LANE)/views/cmp_lane.lef     $(HANDOFF)/
	cp $(LANE)/views/cmp_lane_*.lib   $(HANDOFF)/
	cp $(LANE)/final.v                $(HANDOFF)/cmp_lane.v
	cp $(LANE)/final.gds              $(HANDOFF)/cmp_lane.gds
	cp $(FLAT)/cmp_lane.spef          $(HANDOFF)/cmp_lane.spef
	cp $(LANE_SDC)                    $(HANDOFF)/
	cp views/cmp_pll.lef views/cmp_pll_*.lib $(HANDOFF)/
	test -f $(FLAT)/timing/summary.txt && cp $(FLAT)/timing/summary.txt $(HANDOFF)/flat_timing.rpt
	ls -l $(HANDOFF)

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------
# Every level is rebuilt to GDS, the sign-off command runs on the lane and then
# on the top, whose levels check reads the lane's report, and the project's
# own checks follow. Each step runs even when an earlier one fails.
signoff-levels: lane
	signoff run signoff/cmp_lane.toml
	$(MAKE) top
	signoff run signoff/surabaya_cmp.toml

signoff:
	$(MAKE) -k signoff-levels checks flat-checks handoff
