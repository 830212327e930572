include = "signoff/lw_lane.limits.toml"
design = "designs/lw_lane.json"

[files]
synth = "build/lw_lane/1_synth.v"
odb = "build/lw_lane/6_final.odb"
gds = "build/lw_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lw_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lw_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the lane's scan chain is stitched after placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"
