include = "signoff/agadez_core_common.toml"
design = "designs/agadez_core.json"

[files]
synth = "build/core/synth.v"
def = "build/core/final.def"
gds = "build/core/final.gds"


# release 1.2: the core's power on the workload at the typical corner, 30% below release 1.1's 38.29 mW
[[goal]]
figure = "power_mw"
max = 26.8
