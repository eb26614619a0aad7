include = "signoff/agadez_chip_common.toml"
design = "build/eco/src/design.json"

# release 1.1: release 1.0's die, its routing untouched, around the core patched in metal
[files]
synth = "build/chip/synth.v"
def = "build/chip/final.def"
odb = "build/chip/final.odb"
gds = "build/eco/chip/final.gds"

[[macro]]
name = "agadez_core"
lef = "build/eco/chip/core/agadez_core.lef"
gds = "build/eco/core/final.gds"
lib = { slow = "build/eco/core/views/agadez_core_slow.lib", typical = "build/eco/core/views/agadez_core_typ.lib", fast = "build/eco/core/views/agadez_core_fast.lib" }
report = "build/signoff/agadez_core_eco/report.json"

# The die's database is release 1.0's own, so this compares it with itself; the masks under the
# core are compared by make eco-masks, a layer-by-layer XOR of the two filled dies.
[frozen]
start = "build/chip/final.odb"
keep = ["base_layers", "placement", "netlist", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1 changes metal inside the core only: the die's cells, netlist, routing, ports, pins and outline are release 1.0's"
