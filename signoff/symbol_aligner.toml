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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after floorplan and stitched after placement"
