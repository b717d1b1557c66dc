name = "fde_link-eco"
include = ["signoff/fde_link.limits.toml", "signoff/fde_link.common.toml"]
design = "designs/fde_link_eco.json"

# The routed release database with the patches of eco/, and the patched RTL synthesized again.
[files]
synth = "build/eco/fde_link/synth.v"
def = "build/eco/fde_link/6_final.def"
gds = "build/eco/fde_link/6_final.gds"

# FROZEN LAYOUT
# The cells that the patch removes are the only exceptions: the gates that fed nothing but the
# changed registers, and u_rtd.rx_armed_q, whose scan place and clock leaf u_rtd.rx_toggle_late
# takes. The router kept the changed nets on Metal2 to Metal4, so Metal5 and the grid above it
# are unchanged.
[frozen]
start = "build/fde_link/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["u_rtd.rx_armed_q*", "_20660_", "_20661_", "_25659_", "_25661_", "_25662_", "_25663_", "_25665_",
    "_25666_", "_25667_", "_25668_", "_25669_", "_25670_", "_25671_", "_25672_", "_25673_", "_25674_",
    "_25675_", "_25676_", "_25679_", "_25680_", "_25682_", "u_rtd.rx_toggle_late*"]
reason = "u_rtd.rx_armed_q goes with the patch, and u_rtd.rx_toggle_late takes its place on the clock leaf. The 21 gates formed the release's cones of u_rtd.stamp_q, u_rtd.rx_toggle_prev and the enable of u_rtd.u_stamp_gate, and fed nothing else"

# CHANGE FIGURES
# The bounds are what the patch needs, taken from the two syntheses. The patched cones of the 12
# stamp bits, rx_toggle_prev and the clock-gate enable hold 39 gates, and with rx_toggle_late
# that makes 40 added cells. The release's cones of the same registers hold 21 gates that feed
# nothing else, and with rx_armed_q that makes 22 removed cells. Every other cell keeps its size
# and place. Nets: the 40 outputs of the added cells, 34 nets that gain or lose a pin (the
# cones' inputs, the changed data pins, and the removed flop's clock, reset, scan enable and scan
# neighbours), and the 22 outputs of the removed cells, 96 in all.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96
