# Agadez-TM SP, the derivative: the core with single-port node and bucket memories. The
# specification's limits are the base level's; its goals are its own.
include = "signoff/agadez_core_common.toml"
design = "designs/agadez_core_sp.json"

[files]
synth = "build/core_sp/synth.v"
def = "build/core_sp/final.def"
gds = "build/core_sp/final.gds"

# the core's power on the workload at the typical corner, at most release 1.2's (run r19, 12.28 mW)
[[goal]]
figure = "power_mw"
max = 12.28
