name = "fde_link-eco"
include = ["signoff/fde_link.limits.toml", "signoff/fde_link.common.toml", "signoff/fde_link_eco.frozen.toml"]
design = "designs/fde_link_eco.json"

# The routed release database with the patches of eco/, and the patched RTL synthesized again.
[files]
synth = "build/eco/fde_link/synth.v"
def = "build/eco/fde_link/6_final.def"
gds = "build/eco/fde_link/6_final.gds"

# FROZEN LAYOUT
# The [frozen] table is in signoff/fde_link_eco.frozen.toml, written from the ECO's change report
# by flow/eco/frozen_except.py. The cells that the patches remove are its only exceptions: the
# gates that fed nothing but the changed registers, and u_rtd.rx_armed_q, whose scan place and
# clock leaf u_rtd.rx_toggle_late takes. Only the grid layers above Metal5 are kept.

# CHANGE FIGURES
# The bounds are what the two patches took. The round-trip stamp patch: the patched cones of the
# 12 stamp bits, rx_toggle_prev and the clock-gate enable hold 39 gates, and with rx_toggle_late
# 40 added cells; the release's cones of the same registers hold 21 gates that feed nothing else,
# and with rx_armed_q 22 removed cells. The aligner patch changes the comma search, which feeds
# the aligned word's shifter, so the whole fan-in of word, offset, locked and hit is taken again:
# 905 gates added and 909 removed. Every other cell keeps its size and place. Nets: the outputs of
# the added cells, the nets that gain or lose a pin, and the outputs of the removed cells.
[[goal]]
figure = "cells_added"
max = 945

[[goal]]
figure = "cells_removed"
max = 931

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2041
