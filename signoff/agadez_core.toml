include = "signoff/agadez_core_common.toml"
design = "designs/agadez_core.json"

[files]
synth = "build/core/synth.v"
def = "build/core/final.def"
gds = "build/core/final.gds"

