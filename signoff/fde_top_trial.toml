include = ["signoff/fde_top.limits.toml", "signoff/fde_top.common.toml"]
name = "fde_top-trial"
design = "designs/fde_top.json"

# A floorplan trial's final top database, judged before a release is built on it. It reads the
# released partition, as the trial does; -D trial=NAME names the trial.
[vars]
trial = "r11c"
link_views = "build/fde_link/abstract"
link_gds = "build/fde_link/6_final.gds"

[files]
synth = "build/fde_top/synth.v"
def = "build/trial/$trial/fde_top/6_final.def"
gds = "build/trial/$trial/fde_top/6_final.gds"
