include = "signoff/jbr_link.limits.toml"
design = "designs/jbr_link.json"

[files]
synth = "build/synth/jbr_link/jbr_link.v"
odb = "build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.odb"
gds = "build/flow_link/results/ihp-sg13g2/jbr_link/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/jbr_link/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jbr_link/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# Port budgets of the partition, derived from the top's in its SDC
[[timing.port]]
name = "rxc_*"
input_ns = [0.0, 2.85]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "txb_*"
output_ns = [0.0, 2.85]
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [-0.3, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [-0.3, 37.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "lemc_start"
modes = ["func"]
input_ns = [-0.3, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "lemc_start"
modes = ["shift"]
input_ns = [-0.3, 37.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "lmfc_start"
modes = ["func"]
input_ns = [-0.3, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "lmfc_start"
modes = ["shift"]
input_ns = [-0.3, 37.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "sync_n"
modes = ["func"]
input_ns = [-0.3, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "sync_n"
modes = ["shift"]
input_ns = [-0.3, 37.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.3, 3.5]
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [0.3, 36.0]
load_ff = 20

[[timing.port]]
name = "link_rst_n"
modes = ["func"]
input_ns = [-0.3, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "link_rst_n"
modes = ["shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.3, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.3, 3.5]
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "link_clk"
driver = "sg13g2_buf_2"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer or test mux of its own; scan_mode passes the top's test control to the pin row and is read only at the top"
