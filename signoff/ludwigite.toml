include = "signoff/ludwigite.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ludwigite/1_synth.v"
odb = "build/ludwigite/7_final.odb"
gds = "build/ludwigite/7_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/ludwigite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ludwigite_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "lw_lane"
lef = "build/lw_lane/lw_lane.lef"
gds = "build/lw_lane/6_final.gds"
lib = { slow = "build/lw_lane/lw_lane_slow_1p08V_125C.lib", typical = "build/lw_lane/lw_lane_typ_1p20V_25C.lib", fast = "build/lw_lane/lw_lane_fast_1p32V_m40C.lib" }

[[macro]]
name = "lw_monitor"
lef = "views/lw_monitor.lef"
lib = { slow = "views/lw_monitor_slow_1p08V_125C.lib", typical = "views/lw_monitor_typ_1p20V_25C.lib", fast = "views/lw_monitor_fast_1p32V_m40C.lib" }
model = ["tb/lw_monitor_model.sv"]

[[timing.port]]
name = ["cam_valid", "cam_line_start", "spi_cs_n", "spi_mosi", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["desc_valid", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["pad_desc_clk/pad", "pad_desc_valid/pad", "pad_desc_data_*/pad", "pad_spi_miso/pad", "pad_status/pad", "pad_irq/pad", "pad_mon_out/pad"]
reason = "the output pads drive the specification's 10 pF board load, above the pad cell's Liberty limit but inside its delay tables"

[[timing.analog_port]]
name = ["mon_en", "mon_out"]
reason = "the process monitor's enable and output go straight between their pads and the monitor, with no clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flip-flops and chain stitching are added after placement; in func mode test_mode and scan_en are 0"

[power]
workload = "test=workload"
