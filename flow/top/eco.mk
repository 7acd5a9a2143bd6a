# Post-route hold repair of the top, for the root Makefile after top.mk
# The repair works in a copy of the routed work folder, so that the routed
# layout stays as it was signed off.
TOP_ECO_WORK    ?= $(TOP_WORK)_eco
TOP_ECO_RESULTS  = $(TOP_ECO_WORK)/results/asap7/symbol_aligner/base

TOP_ECO_HOLD = /usr/bin/time -f 'Elapsed time: %E. Peak memory: %MKB.' \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_ECO_WORK) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ARGS) \
	run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold.tcl CORNERS=fast

.PHONY: top-eco-hold

# Mode func first, then mode shift on its result, both at the fast corner
# alone. The sessions stop before detailed routing, so the touched nets have
# guides and no wires, and the new cells have no fillers around them.
#
# The detailed route that follows must lift the non-default rules from the
# 260 routed clock nets (CTS_NDR_*) for its run and put them back after it.
# Read back from the database, their tapered pin connections break the wider
# clock spacing, which the router cannot clear while it keeps routed nets
# fixed, and with more than 100 violations it works over the whole layout
# (lane-eco-1). The repair touches no clock net.
top-eco-hold: $(TOP_ECO_RESULTS)/7_2_eco_shift.odb

$(TOP_ECO_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef
	test ! -e $(TOP_ECO_WORK) || { echo "$(TOP_ECO_WORK) exists and is older than the routed top"; exit 1; }
	cp -a $(TOP_WORK) $(TOP_ECO_WORK)

$(TOP_ECO_RESULTS)/7_1_eco_func.odb: $(TOP_ECO_RESULTS)/6_final.spef flow/top/eco_hold.tcl
	$(TOP_ECO_HOLD) RUN_LOG_NAME_STEM=7_1_eco_func HOLD_STAGE_IN=6_final HOLD_STAGE_OUT=7_1_eco_func \
	  HOLD_MODE_SDC=$(CURDIR)/constraints/symbol_aligner_func.sdc

$(TOP_ECO_RESULTS)/7_2_eco_shift.odb: $(TOP_ECO_RESULTS)/7_1_eco_func.odb
	$(TOP_ECO_HOLD) RUN_LOG_NAME_STEM=7_2_eco_shift HOLD_STAGE_IN=7_1_eco_func HOLD_STAGE_OUT=7_2_eco_shift \
	  HOLD_MODE_SDC=$(CURDIR)/constraints/symbol_aligner_shift.sdc
