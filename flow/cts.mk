# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export PROJECT_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M5
