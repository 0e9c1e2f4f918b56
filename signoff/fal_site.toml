include = "signoff/fal_site.limits.toml"
design = "designs/fal_site.json"

[files]
synth = "build/fal_site/synth/fal_site.v"
def = "build/fal_site/fal_site_routed.def"
gds = "build/fal_site/views/fal_site.gds"

[[mode]]
name = "func"
sdc = ["constraints/fal_site_func.sdc"]
vars = { SCAN_EN_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/fal_site_shift.sdc"]

# Port budgets: the top's port registers sit at the partition's pins, in the south band for the
# site side and in the record stage over the partition for the fabric side.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.1, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_busy"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "site_in_reset"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "clk_stop_req"
modes = ["func"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "site_rst_n"
modes = ["shift"]
input_ns = [-0.2, 11.0]

[[timing.port]]
name = "fab_rst_n"
modes = ["shift"]
input_ns = [0.1, 13.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, which needs the fail memory's SRAM.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["cfg_data[10]", "cfg_data[11]", "cfg_data[14]", "cfg_data[15]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]"]
reason = "bits of the mailbox command word that no operation uses (27:23, 15:14 and 11:10); the site ignores them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "other"
from = ["site_rst_n"]
to = ["u_reset.release_run"]
modes = ["func"]
reason = "third release flop after the two-flop synchroniser u_reset.u_release_sync, on the ungated clock: it loads the synchronised release only while the gated clock runs, so the check cannot see it as a plain stage"

[[crossing]]
scheme = "reset"
from = ["site_rst_n"]
to = ["u_reset.u_release_sync.stage1", "u_reset.u_release_sync.stage2"]
modes = ["func"]
reason = "the raw site reset clears only the site's own reset synchroniser, which releases it after two edges of the ungated site clock"

[[crossing]]
scheme = "synchroniser"
from = ["site_rst_n", "fab_rst_n"]
to = ["u_joint_reset.u_site_sync.stage1", "u_joint_reset.u_fab_sync.stage1"]
modes = ["func"]
reason = "the joint reset takes both reset pins as data, each through a two-flop synchroniser on the ungated site clock, and decides there whether they overlapped"

[[crossing]]
scheme = "other"
from = ["site_rst_n"]
modes = ["shift"]
reason = "in shift the site reset is taken from its pin past the synchroniser, and its release is timed against scan_clk from its budget at the pin, with recovery and removal at every flop that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["clk_stop_req"]
modes = ["func"]
reason = "the stop request is a level from a fabric register, synchronised by two flops on the ungated site clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.write_gray", "u_record_fifo.freed_gray"]
reason = "Gray-coded write and read pointers of the record FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.request", "u_mailbox.site_ready"]
reason = "four-phase request and ready handshake of the configuration mailbox"

[[crossing]]
scheme = "synchroniser"
from = ["u_joint_reset.request", "u_joint_reset.u_request_sync.stage2"]
reason = "four-phase handshake of the joint reset: the request from the site clock, and the fabric side's clear sent back as its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.release_run"]
reason = "the site's reset state, seen on the fabric side so that the mailbox reports busy while the site is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["status[0]", "status[1]"]
to = ["u_status.u_state_sync.stage1"]
reason = "accept and stopped, from the status register on the site clock, synchronised by two flops for the fabric's STAT word"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.request", "u_status.ack"]
reason = "toggle handshake that hands the status snapshot to the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_status.copy"]
reason = "the snapshot is held while the handshake is open, and the fabric copies it after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.command"]
to = ["u_mailbox.cmd_data"]
reason = "the command is held while the request is up, and the site takes it after the synchronised request"
