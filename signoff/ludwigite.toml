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
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "lw_lane"
lef = "build/lw_lane/lw_lane.lef"
gds = "build/lw_lane/6_final.gds"
lib = { slow = "build/lw_lane/lw_lane_slow_1p08V_125C.lib", typical = "build/lw_lane/lw_lane_typ_1p20V_25C.lib", fast = "build/lw_lane/lw_lane_fast_1p32V_m40C.lib" }

[[macro]]
name = "lw_monitor"
lef = "views/lw_monitor.lef"
lib = { slow = "views/lw_monitor_slow_1p08V_125C.lib", typical = "views/lw_monitor_typ_1p20V_25C.lib", fast = "views/lw_monitor_fast_1p32V_m40C.lib" }
model = ["views/lw_monitor_model.sv"]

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
hold = { scan_en = 0, test_mode = 0, "lw_lane/scan_in" = 0 }
ports = []
stage = "layout"
reason = "scan flip-flops and chain stitching are added after placement; in func mode test_mode and scan_en are 0, and a lane's scan_in, which the stitching moves from its cam_data pad to the camera capture register that heads the chain, is read only while scan_en is 1"

[power]
workload = "test=workload"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in shift the test bypass takes rst_n straight to every asynchronous reset, and the tester holds it high while the chains shift and capture"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["cam_data"]
to = ["u_core.u_cam_in.cam_data_q"]
reason = "in shift the camera capture registers run on clk_core, against which the shift constraints time cam_data, and they take it only in capture cycles"

[[crossing]]
scheme = "other"
from = ["u_core.u_cam_in.cam_data_q"]
to = ["u_core.u_lane0.scan_in", "u_core.u_lane1.scan_in", "u_core.u_lane2.scan_in"]
reason = "the camera capture registers head the scan chains, and each lane's scan_in takes one of them only while scan_en shifts its chain, where both ends run on clk_core; in func scan_en is 0 and the lanes' flip-flops take their D inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cam_in.read_gray", "u_core.u_cam_in.write_gray", "u_core.u_cam_in.read_bin[4]", "u_core.u_cam_in.write_bin[4]", "u_core.u_spi.read_toggle", "u_core.u_spi.write_toggle", "u_core.u_regs.cfg_cam_reset"]
reason = "the camera FIFO's Gray pointers (synthesis merges the top bit of each binary count with its Gray count), the SPI request toggles and the camera reset bit, which clears the capture registers synchronously, each cross through a two-stage lw_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI frame and holding registers are cleared asynchronously by rst_n, and spi_sclk runs only inside a frame, which starts at least 100 ns after rst_n rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_regs.cfg_core_reset"]
reason = "rst_n and the soft reset bits reach other domains only at the asynchronous resets of reset synchronizers, which release each domain on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cam_in.fifo_word", "u_core.u_spi.hold_data", "u_core.u_spi.hold_addr"]
reason = "camera FIFO words are read only after the synchronized write pointer shows them written, and the SPI address and data are held still from before the write toggle until the core domain has taken them"

[[crossing]]
scheme = "static"
from = ["u_core.u_spi.read_data"]
to = ["u_core.u_spi.spi_miso"]
reason = "read_data is loaded in the core domain within a few core cycles of the 8th bit, eight spi_sclk periods (800 ns) before the first data bit, and holds still while spi_sclk shifts it out"

[[crossing]]
scheme = "static"
from = ["u_core.u_lane*.req_op[2]"]
reason = "req_op[2] is tied low inside the lane, since its opcodes fit in two bits, so it never changes"

