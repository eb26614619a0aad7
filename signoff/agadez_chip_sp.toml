# Agadez-TM SP, the derivative: the die around the derivative's core. The specification's limits
# are the base level's; its goals are its own.
include = "signoff/agadez_chip_common.toml"
design = "designs/agadez_chip_sp.json"

[files]
synth = "build/chip_sp/synth.v"
def = "build/chip_sp/final.def"
odb = "build/chip_sp/final.odb"
gds = "build/chip_sp/final.gds"

# the hardened core of the derivative
[[macro]]
name = "agadez_core"
lef = "build/chip_sp/core/agadez_core.lef"
gds = "build/core_sp/final.gds"
lib = { slow = "build/core_sp/views/agadez_core_slow.lib", typical = "build/core_sp/views/agadez_core_typ.lib", fast = "build/core_sp/views/agadez_core_fast.lib" }
report = "build/signoff/agadez_core_sp/report.json"

# the die at least 10% below release 1.2's 2,808.96 um square (7,890,256 um2)
[[goal]]
figure = "die_area_um2"
max = 7101000
