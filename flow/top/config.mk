# symbol_aligner: eight aligner_lane macros, 32 banks and the top's own logic
export TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT    := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW     := $(PROJECT_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = symbol_aligner
export DESIGN_NICKNAME = symbol_aligner

# Synthesis
# The lane is a hardened macro: its RTL stays out, and its Liberty view makes it a black box.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES           = $(TOP_RTL)
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export CORNER                  = WC

export FLOW_SDC = $(PROJECT_ROOT)/constraints/symbol_aligner_func.sdc
export SDC_FILE = $(FLOW_SDC)

include $(COMMON_FLOW)/settings.mk
# The flow's own stages time the slow corner alone, and hold.tcl repairs hold
# with the fast corner alone, because a session with both gives the divided
# clocks the slow corner's source latency at the fast one as well.
export CORNERS = slow

# Repair
# The lanes' metric outputs and the loop's own nets run up to 340 um, and
# repaired to 256 ps on global-route parasitics they came out at up to 396 ps
# once extracted (top-signoff-6), so the top's repair aims 35% below the limit.
export SLEW_MARGIN = 35
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/rc.tcl

# Macro views
# The lane's views come from its own flow; LANE_VIEWS can point elsewhere.
LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow_lane/results/asap7/aligner_lane/base
export LANE_LEF      ?= $(LANE_VIEWS)/aligner_lane.lef
export LANE_SLOW_LIB ?= $(LANE_VIEWS)/aligner_lane_slow.lib
export LANE_FAST_LIB ?= $(LANE_VIEWS)/aligner_lane_fast.lib
export LANE_TYP_LIB  ?= $(LANE_VIEWS)/aligner_lane_typ.lib
export LANE_GDS      ?= $(LANE_VIEWS)/6_final.gds
export BANK_LEF       = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export BANK_LIB       = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(LANE_LEF) $(BANK_LEF)
export ADDITIONAL_GDS  = $(LANE_GDS)
ifneq ($(wildcard $(LANE_SLOW_LIB)),)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB) $(BANK_LIB)
SLOW_LIB_FILES += $(LANE_SLOW_LIB) $(BANK_LIB)
FAST_LIB_FILES += $(LANE_FAST_LIB) $(BANK_LIB)
TYP_LIB_FILES  += $(LANE_TYP_LIB) $(BANK_LIB)
else
# Before the lane has views (as in CI, which places the lane only through
# global placement), synthesis reads the lane's RTL for its ports alone and
# keeps it a black box. No later stage can run this way.
export VERILOG_FILES   += $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SYNTH_BLACKBOXES = aligner_lane
export ADDITIONAL_LIBS  = $(BANK_LIB)
SLOW_LIB_FILES += $(BANK_LIB)
FAST_LIB_FILES += $(BANK_LIB)
TYP_LIB_FILES  += $(BANK_LIB)
endif

# Floorplan
# Lanes in two rows of four, the bank band between them, plain channels of 12 um and a 2 um margin.
# The die follows from the lane and bank outlines in their LEFs. Each lane's slot in the band (its width
# plus one channel) holds two facing bank pairs and a 9.6 um gap to the next slot, and the pin channels
# take the rest, so the gap stays a plain channel under 12 um whatever the lane's width.
export TOP_MARGIN      = 2
export TOP_CHANNEL     = 12
TOP_SLOT_GAP           = 9.6
export TOP_PIN_CHANNEL = $(shell awk -v channel=$(TOP_CHANNEL) -v gap=$(TOP_SLOT_GAP) \
  'FNR == 1 { file++ } /^ *SIZE/ && !width[file] { width[file] = $$2 } \
   END { printf "%.3f", (width[1] + channel - gap - 4 * width[2]) / 2 }' $(LANE_LEF) $(BANK_LEF))
TOP_DIE := $(shell awk -v channel=$(TOP_CHANNEL) -v margin=$(TOP_MARGIN) \
  'FNR == 1 { file++ } /^ *SIZE/ && !width[file] { width[file] = $$2; height[file] = $$4 } \
   END { printf "%.3f %.3f", 4 * width[1] + 3 * channel + 2 * margin, \
         2 * height[1] + 2 * height[2] + 3 * channel + 2 * margin }' $(LANE_LEF) $(BANK_LEF))
export DIE_AREA  = 0 0 $(TOP_DIE)
# The core stays two rows inside the die, so that the outer rails keep their vias
export CORE_AREA = $(shell echo $(TOP_DIE) | awk '{ print 0.54, 0.54, $$1 - 0.54, $$2 - 0.54 }')

export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/pre_floorplan.tcl

# Scan flops, except the divider, the synchronizers' first stages and the clock mux selects
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_EXCLUDE       = u_clock_reset/u_divider/* *first_stage*

export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/channels.tcl
# Rows keep 1 um from every macro edge, and the bank macro grid the same
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# except beside the outer lanes' west and east ports
export POST_TAPCELL_TCL  = $(TOP_FLOW)/edge_rows.tcl
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H          = M6
export IO_PLACER_V          = M7
export PLACE_PINS_ARGS      = -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
export MAX_ROUTING_LAYER    = M7

# Placement
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_place.tcl
export PRE_RESIZE_TCL         = $(COMMON_FLOW)/pre_resize.tcl
export POST_RESIZE_TCL        = $(COMMON_FLOW)/post_resize.tcl
# The lanes and banks reach the die edges, so the port buffers of the west and
# east pins can only stand in the channels, up to half a lane (43 um) away.
export TOP_MAX_DISPLACEMENT   = 2000 400
# A west or east port buffer drives its net up to a lane's width to the
# first channel repeater, which the resizer's own pick (HB3xp67) did slowly.
# Two BUFx6f fit side by side in an edge row beside an outer lane, so the 144
# port buffers of a lane row fit beside their pins, which the IO placer packs
# into about 20 um of edge in front of the lanes' own pins (top-route-6).
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx6f_ASAP7_75t_L
export DETAIL_PLACEMENT_ARGS  = -max_displacement {$(TOP_MAX_DISPLACEMENT)}
export SCAN_CHAINS            = 6
export SCAN_FIRST_BIT         = 72

# Clock tree
# Each functional clock has a lane branch and a register branch, split at its
# clock mux before the tree builder runs. The builder's own handling of the
# lanes' internal latency delays the divider itself, so it is turned off, and
# post_cts.tcl pads the register branches by that latency.
export PRE_CTS_TCL  = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# With the nets named, the builder no longer balances the clock gates'
# branches against the ungated registers, so post_cts.tcl pads the ungated
# leaves as well.
# The lane branches got one BUFx12 for four lane pins 422 um apart, whose
# wire took 115 ps and reached 349 ps of slew (top-route-3), so long branch
# wires are repeated every 100 um.
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                      -distance_between_buffers 100 \
                      -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Global route
# Without resistance awareness the router took nets that cross lanes near a
# lane's edge along the die margin on M2, at 150 ps a crossing instead of 66
# (run top-route-2), so the worst tenth of the nets are routed by resistance.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                 -critical_nets_percentage 10 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL    = $(TOP_FLOW)/pre_drt.tcl
