export PLATFORM       = asap7
export DESIGN_NAME    = aligner_lane

LANE_FLOW    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common

# Synthesis
LANE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
            $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export VERILOG_FILES      = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_CANONICALIZE_TCL = $(COMMON_FLOW)/fixed_arrays.tcl
export CORNER             = WC

export FLOW_SDC = $(PROJECT_ROOT)/constraints/aligner_lane_func.sdc
export SDC_FILE = $(FLOW_SDC)

include $(COMMON_FLOW)/settings.mk

# Floorplan
# The outline is fixed (see the plan, Floorplan). outline.tcl sets it and
# prints the starting utilization; DIE_AREA and CORE_AREA here are only
# placeholders that it replaces.
export LANE_OUTLINE     = 137.862 85.86
export LANE_CORE_MARGIN = 1.08
export DIE_AREA  = 0 0 137.862 85.86
export CORE_AREA = 1.08 1.08 136.782 84.78
export PRE_FLOORPLAN_TCL  = $(LANE_FLOW)/outline.tcl
export PDN_TCL            = $(LANE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# Pins and placement
export MAX_ROUTING_LAYER   = M5
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
# The pins stand where the top was laid out around them (pin_placement.tcl),
# the scan pins by chain (fixed_pins.tcl). LANE_PIN_PLAN = new places them
# all again by the rules in pins.tcl, which moves them and so needs a top
# rebuild too.
LANE_PIN_PLAN ?= fixed
ifeq ($(LANE_PIN_PLAN),fixed)
export LANE_FLOW
export FOOTPRINT_TCL         = $(LANE_FLOW)/fixed_pins.tcl
else
export PRE_IO_PLACEMENT_TCL  = $(LANE_FLOW)/pins.tcl
endif
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_place.tcl
export PRE_RESIZE_TCL        = $(COMMON_FLOW)/pre_resize.tcl
export POST_RESIZE_TCL       = $(COMMON_FLOW)/post_resize.tcl
export SCAN_CHAINS         = 9
export PLACE_DENSITY       = 0.72
# The placer's own pick for port buffers is HB3xp67, which took 115 ps to
# drive an fft_ pin, and the repair cannot size it up.
export BUFFER_PORTS_ARGS   = -buffer_cell BUFx4_ASAP7_75t_L

# Clock tree
# The tree's share of the insertion delay (plan, Insertion delay and skew)
# calls for SLVT buffers of the larger drives, leaves of up to 30 registers
# within 40 um, and clock gates sized up before the tree is built
# (pre_cts.tcl). Stock settings gave 289 ps of mean clk_core arrival at SS on
# placement parasitics, these 209 ps (run lane-cts-2).
export PRE_CTS_TCL  = $(LANE_FLOW)/pre_cts.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets \
                      -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
                      -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export CTS_PAD_CLOCKS = clk_half clk_core
export CTS_PAD_BUFFER = BUFx4_ASAP7_75t_L
