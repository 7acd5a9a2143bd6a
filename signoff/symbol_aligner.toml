include = "signoff/symbol_aligner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/results/asap7/symbol_aligner/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/symbol_aligner/base/6_final.odb"
gds = "build/flow_top/results/asap7/symbol_aligner/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/symbol_aligner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/symbol_aligner_shift.sdc"]

# Bank macro: the project's model, in which a write replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "aligner_lane"
lef = "build/flow_lane/results/asap7/aligner_lane/base/aligner_lane.lef"
gds = "build/flow_lane/results/asap7/aligner_lane/base/6_final.gds"
lib = { slow = "build/flow_lane/results/asap7/aligner_lane/base/aligner_lane_slow.lib", fast = "build/flow_lane/results/asap7/aligner_lane/base/aligner_lane_fast.lib" }
report = "build/signoff/aligner_lane/report.json"

# Port drivers and loads, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports in mode func: held quiet, timed against clk_core
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Every port in mode shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# clk_core keeps running in mode shift for the divider's synchronous clear
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after floorplan and stitched after placement"

# The divider's counter moves the divided clocks in the same simulation step
# as clk_core, as the matched root stages do in silicon. Yosys models it as an
# ordinary flop a step later, which races every crossing between the clocks.
[[mutants.keep]]
module = "clock_divider"
reason = "its counter is the clock root; a zero-delay flop model of it races the crossings"
