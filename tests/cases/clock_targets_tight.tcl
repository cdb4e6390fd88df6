# Clock tree targets that no built tree meets

# The clock check must fail with these targets. The clk_core skew bound of
# 1 ps lies below the spread of any tree that the flow builds.
source scripts/clock_targets.tcl
set skew_target(clk_core) 0.001
