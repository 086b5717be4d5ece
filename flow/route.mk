# global route
# The kit has neither antenna rules nor a diode cell, and the repair step after global
# routing ran for over 15 minutes without a result.
export SKIP_ANTENNA_REPAIR = 1

# test_mode selects the clock ahead of the divided clocks' reference pin, and the flow's
# metric reports then never end
export SKIP_REPORT_METRICS = 1

# final report
# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_layers.tcl
