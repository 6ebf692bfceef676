# ==============================================================================
# grade_1300.sdc                    Settings of the 1.3 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock and lane port budgets
# ------------------------------------------------------------------------------
# Each mode file of the grade sets these and then sources the common file of
# its level and mode, which takes them in place of its 909 ps period and 500 ps
# lane budgets. The lane budgets hold in both orientations and are derived in
# the specification's section on the grade.
set core_period     769.0
set lane_input_max  420.0
set lane_output_max 420.0
