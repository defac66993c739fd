include = "signoff/coiba_jbr.limits.toml"
design = "design.json"

[vars]
link_views = "build/flow_link/views"

[files]
synth = "build/synth/coiba_jbr/coiba_jbr.v"
odb = "build/flow_top/results/ihp-sg13g2/coiba_jbr/eco/6_final.odb"
gds = "build/flow_top/results/ihp-sg13g2/coiba_jbr/eco/6_final.gds"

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_link*.scan_in"]
modes = ["func"]
reason = "scan data into the partitions, which func does not time for setup because scan_en is held at 0 there and no scan flop then follows SCD; shift mode times these paths against link_clk"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "addresses are word aligned, so bits 1:0 are ignored, and no register field lies in write data bits 13 to 15, 21 to 23 or 29 to 31 (interface, Registers)"

# APB to link domain and back
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regfile.arm_req", "u_apb_regfile.g_link[*].request_link", "u_apb_regfile.oneshot", "u_apb_regfile.snap_req", "u_err_counters.g_link[*].acknowledge", "u_param_commit.g_link[*].acknowledge", "u_param_commit.link_ready", "u_sysref_capture.arm_ack"]
reason = "request, acknowledge, ready and level bits, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regfile.shadow_param0", "u_apb_regfile.shadow_param1", "u_apb_regfile.shadow_param2", "u_apb_regfile.shadow_release"]
reason = "the shadow set is copied into the staged set in the cycle in which the synchronized commit request is first seen, and shadow writes are refused while a commit is pending, so the shadows are held"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regfile.snap_clear"]
reason = "the APB side sets the clear bit at the setup edge of a SNAPSHOT write, at least one apb_clk cycle before it raises the snapshot request, and changes it only when the next snapshot of that link starts, which is after the link domain has seen the request drop; the link domain samples it in the first link_clk cycle in which it sees the synchronized request high, so the bit is stable for two link_clk edges or more by then. An APB reset clears the bit and drops the request together, and a value sampled then is never used, because the copy and the clear wait until the request has been seen for three more cycles"

[[crossing]]
scheme = "qualified"
from = ["u_err_counters.bank_count", "u_err_counters.bank_param0", "u_err_counters.bank_param1", "u_err_counters.bank_param2", "u_err_counters.bank_phase", "u_err_counters.bank_release", "u_err_counters.bank_status"]
reason = "the link bank changes only at a snapshot, which the APB side waits for through the synchronized acknowledge, and is read only while the link domain is seen ready"
