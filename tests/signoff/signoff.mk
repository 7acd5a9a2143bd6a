# Own sign-off scripts on the final layouts, included by the root Makefile

SCRIPTS_DIR  = $(CURDIR)/tests/signoff
SCRIPTS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SCRIPTS_OUT ?= $(CURDIR)/build/signoff_scripts
SIGNOFF_RUNS ?= $(CURDIR)/build/signoff

# Inputs default to the sign-off runs' layouts. ORFS's results serve as well,
# with one SPEF for both corners:
#   make signoff-scripts-lane LANE_CHECK_NETLIST=$(LANE_RESULTS)/6_final.v \
#     LANE_CHECK_SPEF_SS=$(LANE_RESULTS)/6_final.spef LANE_CHECK_SPEF_FF=$(LANE_RESULTS)/6_final.spef
LANE_CHECK_NETLIST ?= $(SIGNOFF_RUNS)/aligner_lane/layout/final.v
LANE_CHECK_SPEF_SS ?= $(SIGNOFF_RUNS)/aligner_lane/parasitics/SS.spef
LANE_CHECK_SPEF_FF ?= $(SIGNOFF_RUNS)/aligner_lane/parasitics/FF.spef
LANE_CHECK_CHAINS  ?= $(CURDIR)/build/flow_lane/reports/asap7/aligner_lane/base/scan_chains.txt
TOP_CHECK_NETLIST  ?= $(SIGNOFF_RUNS)/symbol_aligner/layout/final.v
TOP_CHECK_SPEF_SS  ?= $(SIGNOFF_RUNS)/symbol_aligner/parasitics/SS.spef
TOP_CHECK_SPEF_FF  ?= $(SIGNOFF_RUNS)/symbol_aligner/parasitics/FF.spef
TOP_CHECK_CHAINS   ?= $(CURDIR)/build/flow_top/reports/asap7/symbol_aligner/base/scan_chains.txt

# The typical corner is read by the insertion-delay report alone. A layout
# checked against constraints other than the working tree's (an older run)
# takes its SDC files here.
LANE_CHECK_SPEF_TT ?= $(SIGNOFF_RUNS)/aligner_lane/parasitics/TT.spef
TOP_CHECK_SPEF_TT  ?= $(SIGNOFF_RUNS)/symbol_aligner/parasitics/TT.spef
TOP_CHECK_SDC_FUNC  ?= $(CURDIR)/constraints/symbol_aligner_func.sdc
TOP_CHECK_SDC_SHIFT ?= $(CURDIR)/constraints/symbol_aligner_shift.sdc
TOP_CHECK_RUN       ?= $(SIGNOFF_RUNS)/symbol_aligner

LANE_LAYOUT = --design aligner_lane --netlist $(LANE_CHECK_NETLIST) \
  --spef SS=$(LANE_CHECK_SPEF_SS) --spef FF=$(LANE_CHECK_SPEF_FF) \
  --sdc func=$(CURDIR)/constraints/aligner_lane_func.sdc --sdc shift=$(CURDIR)/constraints/aligner_lane_shift.sdc \
  --clocks "clk_core clk_half"
TOP_LAYOUT = --design symbol_aligner --netlist $(TOP_CHECK_NETLIST) \
  --spef SS=$(TOP_CHECK_SPEF_SS) --spef FF=$(TOP_CHECK_SPEF_FF) \
  --lane-netlist $(LANE_CHECK_NETLIST) --lane-spef SS=$(LANE_CHECK_SPEF_SS) --lane-spef FF=$(LANE_CHECK_SPEF_FF) \
  --sdc func=$(TOP_CHECK_SDC_FUNC) --sdc shift=$(TOP_CHECK_SDC_SHIFT) \
  --clocks "clk_core clk_half clk_quarter"

# Every register clock pin takes a rising edge in both modes at both levels,
# on the synthesized netlists (CI)
MODE_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
MODE_TOP_NETLIST  ?= $(TOP_RESULTS)/1_2_yosys_early.v
.PHONY: mode-clocks
mode-clocks:
	mkdir -p $(SCRIPTS_OUT)
	status=0; \
	for mode in func shift; do \
	  for level in aligner_lane symbol_aligner; do \
	    netlists="$(MODE_LANE_NETLIST)"; \
	    [ $$level = symbol_aligner ] && netlists="$(MODE_TOP_NETLIST) $(MODE_LANE_NETLIST)"; \
	    log=$(SCRIPTS_OUT)/mode_clocks_$${level}_$$mode.log; \
	    MODE_DESIGN=$$level MODE_NETLISTS="$$netlists" MODE_SDC=$(CURDIR)/constraints/$${level}_$$mode.sdc \
	      sta -no_splash -exit $(SCRIPTS_DIR)/mode_clocks.tcl > $$log 2>&1 || status=1; \
	    grep -v '^Warning' $$log | tail -n 12; \
	  done; \
	done; \
	exit $$status

LANE_SCRIPTS = lane-ratio-paths lane-clock-tree lane-scan-shift
TOP_SCRIPTS  = top-ratio-paths top-insertion top-clock-tree top-flat-timing top-divider top-scan-shift top-floorplan \
               top-views

.PHONY: signoff-scripts signoff-scripts-lane signoff-scripts-top signoff-scripts-broken signoff-scripts-wrapper \
        $(addprefix signoff-script-,$(LANE_SCRIPTS) $(TOP_SCRIPTS))

# Every script runs, and the target fails at the end if any of them failed
signoff-scripts:
	$(MAKE) -k -f $(SCRIPTS_MAKEFILE) $(addprefix signoff-script-,$(LANE_SCRIPTS) $(TOP_SCRIPTS))

signoff-scripts-lane:
	$(MAKE) -k -f $(SCRIPTS_MAKEFILE) $(addprefix signoff-script-,$(LANE_SCRIPTS))

signoff-scripts-top:
	$(MAKE) -k -f $(SCRIPTS_MAKEFILE) $(addprefix signoff-script-,$(TOP_SCRIPTS))

# Lane: clk_core and clk_half come from its ports. Its share of the crossing
# skew is 70 ps, the other 30 ps lying between lane pins at the top.
signoff-script-lane-ratio-paths:
	$(SCRIPTS_DIR)/timing.sh ratio_paths $(LANE_LAYOUT) --out $(SCRIPTS_OUT)/aligner_lane

signoff-script-lane-clock-tree:
	$(SCRIPTS_DIR)/timing.sh clock_tree $(LANE_LAYOUT) --crossing-skew 70 --out $(SCRIPTS_OUT)/aligner_lane

signoff-script-lane-scan-shift:
	python3 $(SCRIPTS_DIR)/scan_shift.py --design aligner_lane --netlist $(LANE_CHECK_NETLIST) \
	  --chains $(LANE_CHECK_CHAINS) --out $(SCRIPTS_OUT)/aligner_lane/scan_shift

# Top: flat, each lane copy read from the lane's netlist and parasitics.
# The reports for chip integration run three sta sessions at a time.
CLOCK_REPORT_JOBS ?= 3
CLOCK_REPORTS = python3 $(SCRIPTS_DIR)/clock_reports.py --jobs $(CLOCK_REPORT_JOBS)
signoff-script-top-ratio-paths:
	$(CLOCK_REPORTS) ratio_groups $(TOP_LAYOUT) --run $(TOP_CHECK_RUN) --out $(SCRIPTS_OUT)/symbol_aligner

signoff-script-top-insertion:
	$(CLOCK_REPORTS) insertion_delay $(TOP_LAYOUT) --spef TT=$(TOP_CHECK_SPEF_TT) --lane-spef TT=$(LANE_CHECK_SPEF_TT) \
	  --corners "SS TT FF" --run $(TOP_CHECK_RUN) --out $(SCRIPTS_OUT)/symbol_aligner

# The clock root alone, then the whole top on its RTL and its final netlist
DIVIDER_OUT = $(SCRIPTS_OUT)/symbol_aligner/divider
signoff-script-top-divider:
	mkdir -p $(DIVIDER_OUT)
	BUILD_DIR=$(DIVIDER_OUT)/clock_reset $(CURDIR)/tests/divider/run.sh > $(DIVIDER_OUT)/clock_reset.log 2>&1 || \
	  { tail -n 20 $(DIVIDER_OUT)/clock_reset.log; exit 1; }
	echo "clock_reset: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(DIVIDER_OUT)/clock_reset.log)"
	python3 $(CURDIR)/tests/divider/top_divider.py --netlist $(TOP_CHECK_NETLIST) \
	  --lane-netlist $(LANE_CHECK_NETLIST) --out $(DIVIDER_OUT)

signoff-script-top-clock-tree:
	$(SCRIPTS_DIR)/timing.sh clock_tree $(TOP_LAYOUT) --out $(SCRIPTS_OUT)/symbol_aligner

signoff-script-top-flat-timing:
	$(SCRIPTS_DIR)/timing.sh flat_timing $(TOP_LAYOUT) --out $(SCRIPTS_OUT)/symbol_aligner

# The top's hand-off views, each in a wrapper under the top's SDC, against
# the flat reading of the same ports: setup at SS, hold at FF
TOP_VIEWS ?= $(TOP_ECO_RESULTS)
TOP_VIEWS_OUT = $(SCRIPTS_OUT)/symbol_aligner/top_views
signoff-script-top-views:
	tclsh $(SCRIPTS_DIR)/top_views.tcl $(TOP_LAYOUT) --views $(TOP_VIEWS) --out $(TOP_VIEWS_OUT)

# Floorplan, pin and chain targets on the top
# The global-routed database holds every cell, pin and chain of the final
# one. On the routed database the layer check's walk over every wire took
# over 11 minutes in Tcl and was stopped (top-scripts-7).
TOP_CHECK_DB ?= $(TOP_RESULTS)/5_1_grt.odb
signoff-script-top-floorplan:
	tests/floorplan/check_top.sh $(TOP_CHECK_DB)

signoff-script-top-scan-shift:
	python3 $(SCRIPTS_DIR)/scan_shift.py --design symbol_aligner --netlist $(TOP_CHECK_NETLIST) \
	  --chains $(TOP_CHECK_CHAINS) --lane-netlist $(LANE_CHECK_NETLIST) --lane-chains $(LANE_CHECK_CHAINS) \
	  --out $(SCRIPTS_OUT)/symbol_aligner/scan_shift

# Each script on a bad lane input. A run passes here only if it fails for the
# reason given, so the good inputs must exist first.
BROKEN = $(SCRIPTS_OUT)/broken
define broken_run
	! $(3) > $(BROKEN)/$(1).log 2>&1
	grep -E '$(2)' $(BROKEN)/$(1).log
endef

signoff-scripts-broken:
	test -s $(LANE_CHECK_NETLIST) && test -s $(LANE_CHECK_SPEF_SS) && test -s $(LANE_CHECK_CHAINS) && test -s $(TOP_CHECK_NETLIST)
	mkdir -p $(BROKEN)
	awk 'NR > 1500000 && /^\*END/ { print; exit } { print }' $(LANE_CHECK_SPEF_SS) > $(BROKEN)/truncated.spef
	sed 's/-period 941 /-period 700 /' constraints/aligner_lane_func.sdc > $(BROKEN)/fast_clock.sdc
	: > $(BROKEN)/empty.v
	{ cat constraints/aligner_lane_func.sdc; echo 'set_false_path -from [get_clocks clk_half] -to [get_clocks clk_core]'; } \
	  > $(BROKEN)/untimed_group.sdc
	$(call broken_run,truncated_spef,^FAIL: parasitics: ,$(SCRIPTS_DIR)/timing.sh ratio_paths $(LANE_LAYOUT) \
	  --spef SS=$(BROKEN)/truncated.spef --corners SS --out $(BROKEN)/truncated_spef)
	$(call broken_run,fast_clock,^FAIL clk_core to clk_core setup,$(SCRIPTS_DIR)/timing.sh ratio_paths $(LANE_LAYOUT) \
	  --sdc func=$(BROKEN)/fast_clock.sdc --corners SS --out $(BROKEN)/fast_clock)
	$(call broken_run,empty_netlist,^FAIL: netlist .* is missing or empty,$(SCRIPTS_DIR)/timing.sh clock_tree $(LANE_LAYOUT) \
	  --netlist $(BROKEN)/empty.v --corners SS --out $(BROKEN)/empty_netlist)
	$(call broken_run,missing_spef,^FAIL: parasitics \(SS\) .* is missing or empty,$(SCRIPTS_DIR)/timing.sh flat_timing $(LANE_LAYOUT) \
	  --spef SS=$(BROKEN)/missing.spef --corners SS --out $(BROKEN)/missing_spef)
	$(call broken_run,cut_chain,^ +3 .* FAIL$$,python3 $(SCRIPTS_DIR)/scan_shift.py --design aligner_lane \
	  --netlist $(LANE_CHECK_NETLIST) --chains $(LANE_CHECK_CHAINS) --break-chain 3 --out $(BROKEN)/cut_chain)
	$(call broken_run,untimed_group,^FAIL SS clk_half to clk_core setup: no paths,$(CLOCK_REPORTS) ratio_groups \
	  $(LANE_LAYOUT) --sdc func=$(BROKEN)/untimed_group.sdc --corners SS --out $(BROKEN)/untimed_group)
	$(call broken_run,missing_typical,^FAIL insertion_delay func TT: parasitics \(TT\) .* is missing,$(CLOCK_REPORTS) \
	  insertion_delay $(LANE_LAYOUT) --spef TT=$(BROKEN)/missing.spef --corners "SS TT" --out $(BROKEN)/missing_typical)
	$(call broken_run,wrong_phase_rtl,^FAIL rtl: .*scan shift [1-9][0-9]* of .*datapath reset [1-9][0-9]* of,python3 \
	  $(CURDIR)/tests/divider/top_divider.py --levels rtl --wrong-phase --out $(BROKEN)/wrong_phase)
	$(call broken_run,wrong_phase_netlist,^FAIL netlist: .*scan shift [1-9][0-9]* of .*datapath reset [1-9][0-9]* of,python3 \
	  $(CURDIR)/tests/divider/top_divider.py --levels netlist --wrong-phase --netlist $(TOP_CHECK_NETLIST) \
	  --lane-netlist $(LANE_CHECK_NETLIST) --out $(BROKEN)/wrong_phase)
	$(call broken_run,optimistic_view,^FAIL rx_ inputs setup at SS: [0-9]+ of [0-9]+ ports read more than 3 ps better,tclsh \
	  $(SCRIPTS_DIR)/top_views.tcl $(TOP_LAYOUT) --views $(TOP_VIEWS) --flat $(TOP_VIEWS_OUT) --lower-rx-setup 20 \
	  --out $(BROKEN)/optimistic_view)
	@echo "signoff-scripts-broken: every script failed on its bad input"

# The top's flat reading, tried on a one-lane top with the lane's ports: its
# slack must equal the lane's own, within the 0.2 ps that its port wires add.
WRAPPER = $(SCRIPTS_OUT)/wrapper
signoff-scripts-wrapper:
	mkdir -p $(WRAPPER)
	python3 $(SCRIPTS_DIR)/lane_wrapper.py $(LANE_CHECK_NETLIST) $(WRAPPER)/lane_wrapper.v $(WRAPPER)/lane_wrapper.spef
	-$(SCRIPTS_DIR)/timing.sh flat_timing $(LANE_LAYOUT) --out $(WRAPPER)/lane
	-$(SCRIPTS_DIR)/timing.sh flat_timing $(LANE_LAYOUT) --design lane_wrapper \
	  --netlist $(WRAPPER)/lane_wrapper.v --spef $(WRAPPER)/lane_wrapper.spef \
	  --lane-netlist $(LANE_CHECK_NETLIST) --lane-spef SS=$(LANE_CHECK_SPEF_SS) --lane-spef FF=$(LANE_CHECK_SPEF_FF) \
	  --out $(WRAPPER)/flat
	awk '$$2 ~ /^-?[0-9]/ { print $$2, $$3 }' $(WRAPPER)/lane/flat_timing.txt > $(WRAPPER)/lane_slack.txt
	awk '$$2 ~ /^-?[0-9]/ { print $$2, $$3 }' $(WRAPPER)/flat/flat_timing.txt > $(WRAPPER)/flat_slack.txt
	paste -d ' ' $(WRAPPER)/lane_slack.txt $(WRAPPER)/flat_slack.txt | \
	  awk 'NF != 4 || ($$1 - $$3) ^ 2 > 0.04 || ($$2 - $$4) ^ 2 > 0.04 { bad++; print "differs: " $$0 } \
	       END { if (NR == 0 || bad) { print "signoff-scripts-wrapper: FAIL"; exit 1 } print "signoff-scripts-wrapper: " NR " rows agree" }'
