[[mode]]
name = "func"
sdc = ["constraints/fde_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_link.shift.sdc"]

# PORT BUDGETS
# These repeat the partition's constraints, where each budget is derived.
[[timing.port]]
name = "serdes_rx*"
modes = ["func"]
input_ns = [1.0, 8.3]
against = "pin"

[[timing.port]]
name = "serdes_tx*"
modes = ["func"]
output_ns = [-0.8, 7.5]
against = "pin"

[[timing.port]]
name = "ul_rd_data*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tmg_tx_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tmg_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hf_align"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tx_offset*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hop_hold"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dfe_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "hop_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dl_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ul_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "serdes_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "tmg_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "hf_align"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "tx_offset*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "hop_hold"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "dfe_in_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "hop_in_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "ul_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition is tested inside the top's bench, whose delay-memory banks use this macro.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_dl.u_buf.wgray", "u_dl.u_buf.rgray", "u_ul.u_buf.wptr_gray", "u_ul.u_buf.rptr_gray"]
reason = "Gray-coded buffer pointers, of which one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_dl.u_buf.mark_toggle", "u_ul.u_buf.mark_toggle_q", "u_rtd.rx_toggle_q", "u_rtd.stamp_toggle_q", "u_dl.event_toggle", "u_ul.underflow_toggle_q"]
reason = "toggles that carry one event each, far apart compared with two receiving cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_dl.u_align.locked", "u_dl.u_frame.in_sync", "u_ul.u_framer.aligned", "u_ul.u_buf.tx_active"]
reason = "status levels that change at most once per hyperframe"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_rst.held"]
reason = "the transmit reset of the transmit domain, a level that the core side takes in two stages to drop the edges of the transmit toggles that the reset clears"

[[crossing]]
scheme = "qualified"
from = ["u_dl.u_buf.held_ptr", "u_dl.u_buf.held_hfn", "u_dl.u_buf.held_bfn", "u_ul.u_buf.mark_held_q", "u_rtd.stamp_q"]
reason = "held words that the receiving side loads only after their toggle has passed a synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw reset pins, which reach only reset synchronizers and the two-stage clears of the other domains"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the link block's register fields end at bit 24, so the upper bits of a write have no destination"

[[mutants.keep]]
module = "sync_bit"
reason = "its simulated route, a delay that Yosys drops, gives the skew runs of the bench the one-edge lead between a toggle and a reset"
