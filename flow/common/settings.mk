# Threshold flavours, first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Timing corners
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
# Typical, for the views only
export TYP_LIB_FILES     = $(TC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 20

# Repair
# On the routed lane, nets that the placer had buffered to 115 loads came out
# up to 10% over the 320 ps slew limit, so repair aims 20% below it.
export SLEW_MARGIN = 20

# Parasitics
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/rc.tcl

# Clock tree
# The ports' budgets follow the built tree, so the tree step's own repair is
# skipped and post_cts.tcl repairs after the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Legalisation
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/padding.tcl
