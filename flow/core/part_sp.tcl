# Agadez-TM SP: the core is sized by its own netlist at the same utilization, with no ceiling
set core_side_limit 1.0e6

# The link port registers sat 0.578 ns from the link clock's mean in release 1.2 (limit 0.600) and
# 0.625 ns in the derivative's first layout: delay chains bring them to the mean.
set link_port_balance 1
