include = "signoff/fal_top.limits.toml"
design = "designs/fal_top.json"
patience = 3

[vars]
top = "build/fal_top"
site_views = "build/fal_site/views"

[files]
synth = "$top/synth/fal_top.v"
def = "$top/fal_top_final.def"
gds = "$top/fal_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fal_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fal_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fal_site"
lef = "$site_views/fal_site.lef"
gds = "$site_views/fal_site.gds"
lib = { slow = "$site_views/fal_site_slow.lib", typical = "$site_views/fal_site_typ.lib", fast = "$site_views/fal_site_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into chains 16 to 21 after the first global placement"

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "site*_vec_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "site*_status*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fab_rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "site*_rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
modes = ["shift"]
reason = "in shift the fabric reset stays released while the chains shift, and its recovery and removal are timed against scan_clk"


# The partitions are hardened blocks, so each of these crossings ends at a partition pin, and
# the synchroniser behind the pin is inside the partition, where its own sign-off checks it.
[[crossing]]
scheme = "other"
from = ["site*_rst_n"]
to = ["u_site*.site_rst_n"]
modes = ["shift"]
reason = "in shift the partition takes its site reset from the pin past its synchroniser; the pin's release is timed against scan_clk with the scan port budget, here at the partition's view and in flat timing at every flop that it clears"

[[crossing]]
scheme = "other"
from = ["site*_rst_n"]
to = ["u_site*.site_rst_n"]
reason = "asynchronous site reset, released inside the partition by its reset synchroniser on the ungated site clock"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_site*.fab_rst_n"]
reason = "fabric reset into the partition, which reaches the site side there only through reset synchronisers on the ungated site clock"

[[crossing]]
scheme = "other"
from = ["u_control_regs.ctrl"]
to = ["u_site*.clk_stop_req"]
reason = "stop request, a level from the CTRL register, synchronised by two flops on the ungated site clock inside the partition"
