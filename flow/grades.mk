# ==============================================================================
# grades.mk                         Builds and checks of the speed grades
# ==============================================================================

# ------------------------------------------------------------------------------
# Grades
# ------------------------------------------------------------------------------
# Each grade is the function of release 1.1 laid out again for a faster core
# clock, in folders of its own. "make grade-1300-TARGET" makes TARGET of the
# 1.3 GHz grade, with its settings from flow/grade_1300.mk.
GRADES                = 1300
GRADE_FOLDERS         = $(foreach grade,$(GRADES),$(addprefix $(BUILD)/,\
                          cmp_lane_$(grade) surabaya_cmp_$(grade) flow_$(grade) \
                          checks_$(grade) flat_$(grade) handoff_$(grade)))

.PHONY: grades signoff-grades $(addprefix grade-,$(GRADES))

grade-%: eco-source
	$(MAKE) --no-print-directory GRADE=$(firstword $(subst -, ,$*)) \
	  $(if $(findstring -,$*),$(patsubst $(firstword $(subst -, ,$*))-%,%,$*),lane top)

grades: $(addprefix grade-,$(GRADES))

# Release 1.3 is the 1.3 GHz grade with spare cells and change request 1.3.
release-1.3-%: eco-source
	$(MAKE) --no-print-directory GRADE=1300 RELEASE=1.3 $*

# Release 1.4 is the 1.3 GHz grade laid out again with clock gates.
release-1.4-%: eco-source
	$(MAKE) --no-print-directory GRADE=1300 RELEASE=1.4 $*

# ------------------------------------------------------------------------------
# Sign-off of each grade
# ------------------------------------------------------------------------------
# The grade's levels, its own checks, flat timing and its hand-off, each run
# even when an earlier one fails.
signoff-grades: $(addsuffix -signoff-grade,$(addprefix grade-,$(GRADES))) release-1.3-signoff-release \
                release-1.4-signoff-release

# CI places the levels of each grade and of release 1.4, checks their
# constraints, macros and supplies, runs the early sign-off on them and holds
# them to the floorplan and scan targets. Release 1.4's placed lane is also
# proved equal to its RTL. One make of each grade or release runs all of
# these, so that its levels are built once even when CI runs steps side by
# side.
grade-ci: $(addsuffix -ci-grade,$(addprefix grade-,$(GRADES))) release-1.4-ci-release
