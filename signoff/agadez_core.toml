include = "signoff/agadez_core_common.toml"
design = "designs/agadez_core.json"

[files]
synth = "build/core/change/synth.v"
def = "build/core/final.def"
gds = "build/core/final.gds"


# The change stage on the routed core (build/core/7_eco.def). New cells are legalized into the places
# of fill, and fill is put back around them; the spare flops' single gate and its branch make way for
# the regional gates.
[frozen]
start = "build/core/7_eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
except = ["spare_clock_gate", "spare_clock_enable", "spare_clock_enable_lo", "spare_clock_enable_hi", "clkbuf_*_spare_clock", "hold10869"]
reason = "the change stage works on the routed core as an all-layer ECO: the spare flops' single gate, its enable register with its ties and hold buffer, and its branch are removed; new cells take the places of fill"

# the core's power on the workload at the typical corner, release 1.3's goal, kept: within 2% of
# release 1.2's 12.28 mW (r21)
[[goal]]
figure = "power_mw"
max = 12.52
