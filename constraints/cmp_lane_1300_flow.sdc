# ==============================================================================
# cmp_lane_1300_flow.sdc            Lane, 1.3 GHz grade, layout
# ==============================================================================

# The settings of the 1.3 GHz grade, then the common file of the level and mode
source constraints/grade_1300.sdc
source constraints/cmp_lane_flow.sdc
