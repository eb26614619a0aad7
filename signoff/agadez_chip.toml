include = "signoff/agadez_chip_common.toml"
design = "design.json"

[files]
synth = "build/chip/synth.v"
def = "build/chip/final.def"
odb = "build/chip/final.odb"
gds = "build/chip/final.gds"

# the hardened core
[[macro]]
name = "agadez_core"
lef = "build/chip/core/agadez_core.lef"
gds = "build/core/final.gds"
lib = { slow = "build/core/views/agadez_core_slow.lib", typical = "build/core/views/agadez_core_typ.lib", fast = "build/core/views/agadez_core_fast.lib" }
report = "build/signoff/agadez_core/report.json"
