# ==============================================================================
# surabaya_cmp_1300_func.sdc        Top, 1.3 GHz grade, functional mode
# ==============================================================================

# The settings of the 1.3 GHz grade, then the common file of the level and mode
source constraints/grade_1300.sdc
source constraints/surabaya_cmp_func.sdc
