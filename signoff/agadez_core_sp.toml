# Agadez-TM SP, the derivative: the core with single-port node and bucket memories. The
# specification's limits are the base level's; its goals are its own.
include = "signoff/agadez_core_common.toml"
design = "designs/agadez_core_sp.json"

[files]
synth = "build/core_sp/change/synth.v"
def = "build/core_sp/final.def"
gds = "build/core_sp/final.gds"

# the change stage on the routed core, as in the base
[frozen]
start = "build/core_sp/7_eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
except = ["spare_clock_gate", "spare_clock_enable", "spare_clock_enable_lo", "spare_clock_enable_hi", "clkbuf_*_spare_clock", "hold10523"]
reason = "the change stage works on the routed core as an all-layer ECO: the spare flops' single gate, its enable register with its ties and hold buffer, and its branch are removed; new cells take the places of fill"

# the core's power on the workload at the typical corner, Agadez-TM SP 1.1's goal, kept: within 2%
# of Agadez-TM SP 1.0's 11.25 mW (r21)
[[goal]]
figure = "power_mw"
max = 11.47

# the block fixed at the RTL freeze: a 1,814.40 um square core, 53% of the frozen netlist with the
# derivative's own growth, and 30.24 um of margin a side (1,874.88 um square)
[[goal]]
figure = "die_area_um2"
max = 3515176
