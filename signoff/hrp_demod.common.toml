[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan is stitched into the placed design, which functional mode holds out of shift
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are 0 in functional mode"

# a release of over 10,000 cells leaves out the kit's extra rules; at this size they add most of an hour
[decks]
extra_rules = false

# AHB-Lite slave without wait states or errors
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[*]", "htrans[0]"]
reason = "registers are word-aligned and every transfer reads or writes the whole register; htrans[1] alone tells a transfer"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.beat_gray", "u_ring.rel_gray", "u_fetch.ring_ready", "u_reg_cdc.cfg_request", "u_reg_cdc.cfg_ack", "u_reg_cdc.status_request", "u_reg_cdc.status_ack", "u_reg_cdc.core_up", "u_reg_cdc.core_gone", "u_ring.port_open"]
reason = "Gray write and release counts, the ring-ready flag, the two request and acknowledge handshakes, each domain's out-of-reset flag and the AHB side's answer to a core reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.cfg_snapshot"]
to = ["u_reg_cdc.cfg_core"]
reason = "configuration snapshot held in hclk while the request crosses; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.status_snapshot"]
to = ["u_reg_cdc.status_hclk"]
reason = "status snapshot held in core_clk while the request crosses; the AHB side loads it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.u_stage1", "u_core_rst_sync.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_rst_sync.u_stage1", "u_smp_rst_sync.u_stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through the sample reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"
