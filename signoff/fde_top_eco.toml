include = ["signoff/fde_top.limits.toml", "signoff/fde_top.common.toml"]
name = "fde_top-eco"
design = "designs/fde_top_eco.json"

# The full DRC deck with the partitions drawn in runs its extra rules on one core for hours, past
# three times the default time-out.
patience = 8

# The partition's views written again from its ECO database. The top's netlist and DEF are the
# release's own files, so the top has no [frozen] table: sign-off refuses a start that is the final
# layout itself, and nothing of the top's layout is written again.
[vars]
link_views = "build/eco/fde_link/abstract"
link_gds = "build/eco/fde_link/6_final.gds"

[files]
synth = "build/fde_top/synth.v"
def = "build/fde_top/6_final.def"
gds = "build/eco/fde_top/6_final.gds"
