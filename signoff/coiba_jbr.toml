include = "signoff/coiba_jbr.limits.toml"
design = "design.json"

[vars]
link_views = "build/flow_link/views"

[files]
synth = "build/synth/coiba_jbr/coiba_jbr.v"
odb = "build/flow_top/results/ihp-sg13g2/coiba_jbr/base/6_final.odb"
gds = "build/flow_top/results/ihp-sg13g2/coiba_jbr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "jbr_link"
lef = "$link_views/jbr_link.lef"
gds = "build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.gds"
lib = { slow = "$link_views/jbr_link_slow.lib", typical = "$link_views/jbr_link_typ.lib", fast = "$link_views/jbr_link_fast.lib" }
report = "build/signoff/jbr_link/report.json"

[[mode]]
name = "func"
sdc = ["constraints/coiba_jbr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coiba_jbr/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "board resets, asserted without a clock and released through reset_sync"

# Shift mode and the ports that the specification gives no budget
[[timing.port]]
name = "rxc_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "txb_*"
modes = ["shift"]
output_ns = [0.0, 2.7]
load_ff = 20

[[timing.port]]
name = "sysref"
modes = ["shift"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "sync_n*"
modes = ["shift"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.1]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "link_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "apb_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "link_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "apb_clk"
driver = "sg13g2_buf_2"
