include = ["signoff/fde_top.limits.toml", "signoff/fde_top.common.toml"]
design = "designs/fde_top.json"

# The partition's views. An early run before its layout can point at others with -D link_views=FOLDER.
[vars]
link_views = "build/fde_link/abstract"
link_gds = "build/fde_link/6_final.gds"

[files]
synth = "build/fde_top/synth.v"
def = "build/fde_top/6_final.def"
gds = "build/fde_top/6_final.gds"
