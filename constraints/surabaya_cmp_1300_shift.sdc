# ==============================================================================
# surabaya_cmp_1300_shift.sdc       Top, 1.3 GHz grade, shift mode
# ==============================================================================

# The settings of the 1.3 GHz grade, then the common file of the level and mode
source constraints/grade_1300.sdc
source constraints/surabaya_cmp_shift.sdc
