include = ["signoff/fde_top.limits.toml", "signoff/fde_top.common.toml"]
design = "designs/fde_top.json"

# The full DRC deck with the partitions drawn in runs its extra rules on one core for hours, past
# three times the default time-out (run record r11: extra0 took 3 h 55 min).
patience = 8

# The partition's views. An early run before its layout can point at others with -D link_views=FOLDER.
[vars]
link_views = "build/fde_link/abstract"
link_gds = "build/fde_link/6_final.gds"

[files]
synth = "build/fde_top/synth.v"
def = "build/fde_top/6_final.def"
gds = "build/fde_top/6_final.gds"
