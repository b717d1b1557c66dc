[[mode]]
name = "func"
sdc = ["constraints/fde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_top.shift.sdc"]

# SHIFT-MODE PORT BUDGETS
# The specification's budgets hold in functional mode. In shift mode the tester takes 10 ns of
# the 40 ns scan_clk cycle on each side, as the shift-mode constraints set them.

[[timing.port]]
name = "serdes_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "dfe_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "frame_pulse"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "fde_link"
lef = "$link_views/fde_link.lef"
gds = "$link_gds"
lib = { slow = "$link_views/fde_link_slow.lib", typical = "$link_views/fde_link_typ.lib", fast = "$link_views/fde_link_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_timing.event_toggle", "u_tx_timing.off_toggle", "u_tx_timing.answer_toggle"]
reason = "toggles that carry one frame event or its answer each, 10 ms apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_timing.aligned"]
reason = "status level that changes only when transmit timing aligns"

[[crossing]]
scheme = "qualified"
from = ["u_frame_timing.event_bfn", "u_frame_timing.event_align"]
reason = "held with the frame event and read in tx_clk only after its toggle has passed a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_timing.answer_align", "u_tx_timing.answer_word"]
reason = "held with the answer to a frame event and read in core_clk only after its toggle has passed a synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst*_n", "tx_rst_n"]
to = ["u_link*.core_rst_n", "u_link*.rx_rst_n", "u_link*.tx_rst_n"]
reason = "the partitions synchronize their own raw resets, which their own sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_link*.scan_in*"]
modes = ["func"]
reason = "scan data has no function while scan_en is low, and the partitions take it only into their scan flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw reset pins, which reach only reset synchronizers and two-stage clears in the top"

[[allow]]
what = "unread_input"
names = ["dfe_ul_iq0[15]", "dfe_ul_iq0[31]", "dfe_ul_iq1[15]", "dfe_ul_iq1[31]"]
reason = "the DFE sends 15-bit I and Q sign-extended to 16 bits, and the sign copies in bits 15 and 31 carry nothing that the block stores"

[[mutants.keep]]
module = "sync_bit"
reason = "its simulated route, a delay that Yosys drops, gives the skew runs of the bench the one-edge lead between a toggle and a reset"
