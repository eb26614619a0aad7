include = "signoff/agadez_core_common.toml"
design = "build/eco/src/designs/agadez_core.json"

# release 1.1: the patched copy's RTL, its synthesis, and release 1.0's routed core patched in metal
[files]
synth = "build/eco/core/synth.v"
def = "build/eco/core/final.def"
gds = "build/eco/core/final.gds"

# Every cell, fill and decap stands where release 1.0 has it, and the spares keep their clocks, so
# only wires, vias and metal fill change.
[frozen]
start = "build/core/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is a metal-only change of release 1.0: spare cells take the new logic and are rewired in metal"
