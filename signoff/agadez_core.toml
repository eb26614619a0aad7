include = "signoff/agadez_core_common.toml"
design = "designs/agadez_core.json"

[files]
synth = "build/core/change/synth.v"
def = "build/core/final.def"
gds = "build/core/final.gds"


# Release 1.3: the change stage on release 1.2's routed core (build/core/7_eco.def, rebuilt from the
# RTL with the released part package). New cells are legalized into the places of fill, and fill is
# put back around them; the spare flops' single gate and its branch make way for the regional gates.
[frozen]
start = "build/core/7_eco.def"
keep = ["placement", "ports", "pins", "pin_order", "outline"]
except = ["spare_clock_gate", "spare_clock_enable", "spare_clock_enable_lo", "spare_clock_enable_hi", "clkbuf_*_spare_clock", "hold10813"]
reason = "release 1.3 is an all-layer ECO of release 1.2: the spare flops' old gate, its enable register with its ties and hold buffer, and its branch are removed; new cells take the places of fill"

# the core's power on the workload at the typical corner, within 2% of release 1.2's 12.28 mW (r21)
[[goal]]
figure = "power_mw"
max = 12.52
