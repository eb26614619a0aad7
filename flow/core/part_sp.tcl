# Agadez-TM SP: the core is sized by its own netlist at 53%, with no ceiling. The derivative's first
# routed layout grew its synthesized cell area 1.404 times (765,586 of 545,247 um2), and the side
# derived with that growth from the netlist of its RTL freeze is fixed here.
set growth_after_synthesis 1.404
set core_side_limit 1.0e6
set core_side_frozen 1814.40

# The link port registers sat 0.578 ns from the link clock's mean in release 1.2 (limit 0.600) and
# 0.625 ns in the derivative's first layout: delay chains bring them to the mean.
set link_port_balance 1
