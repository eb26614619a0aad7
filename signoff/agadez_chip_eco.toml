include = "signoff/agadez_chip_common.toml"
design = "build/eco/src/design.json"

# release 1.1: release 1.0's die, its routing untouched, around the core patched in metal
[files]
synth = "build/chip/synth.v"
def = "build/eco/chip/final.def"
odb = "build/eco/chip/final.odb"
gds = "build/eco/chip/final.gds"

[[macro]]
name = "agadez_core"
lef = "build/eco/chip/core/agadez_core.lef"
gds = "build/eco/core/final.gds"
lib = { slow = "build/eco/core/views/agadez_core_slow.lib", typical = "build/eco/core/views/agadez_core_typ.lib", fast = "build/eco/core/views/agadez_core_fast.lib" }
report = "build/signoff/agadez_core_eco/report.json"

# No [frozen] table: the die's database of release 1.1 is release 1.0's routed DEF read again with
# the patched core's abstract, and it equals release 1.0's byte for byte, which the frozen check
# refuses to compare with itself. make eco-masks XORs the two filled dies layer by layer instead.
