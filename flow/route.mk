# global route
# Repair after global routing runs in sessions with one corner each (Makefile), so the
# stage's own two-corner repair is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_sdc.tcl

# The kit has neither antenna rules nor a diode cell, and the repair step after global
# routing ran for over 15 minutes without a result.
export SKIP_ANTENNA_REPAIR = 1

# test_mode selects the clock ahead of the divided clocks' reference pin, and the flow's
# metric reports then never end
export SKIP_REPORT_METRICS = 1

# final report
# The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_layers.tcl
