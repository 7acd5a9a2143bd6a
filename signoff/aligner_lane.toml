include = "signoff/aligner_lane.limits.toml"
design = "designs/aligner_lane.json"

[files]
synth = "build/flow_lane/results/asap7/aligner_lane/base/1_2_yosys.v"
odb = "build/flow_lane/results/asap7/aligner_lane/base/6_final.odb"
gds = "build/flow_lane/results/asap7/aligner_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aligner_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aligner_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after floorplan and stitched after placement"
