# SPEED GRADE AT 1 GHZ
# The core clock runs at 1,000 ps. ctl_clk stays the divider's clock-gate
# output and so follows at 2,000 ps with 500 ps high. The external delays
# keep their absolute times, and a reset assertion is bounded to one core
# cycle of this grade.
set core_period 1000.0
set reset_assert_budget 1000
