# ============================================================================
# clock_slew.sdc   the two-partition case with a clock-path slew limit
# ============================================================================

source tests/cases/flat_timing_bad/constraints.sdc

set_max_transition 0.5 -clock_path [all_clocks]
