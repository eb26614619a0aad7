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

# the block fixed at the RTL freeze: a 1,814.40 um square core, 53% of the frozen netlist with the
# derivative's own growth, and 30.24 um of margin a side (1,874.88 um square)
[[goal]]
figure = "die_area_um2"
max = 3515176
