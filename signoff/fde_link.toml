include = ["signoff/fde_link.limits.toml", "signoff/fde_link.common.toml"]
design = "designs/fde_link.json"

[files]
synth = "build/fde_link/synth.v"
def = "build/fde_link/6_final.def"
gds = "build/fde_link/6_final.gds"
