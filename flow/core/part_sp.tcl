# Agadez-TM SP: the core is sized by its own netlist at 53%, with no ceiling. The derivative's first
# routed layout grew its synthesized cell area 1.404 times (765,586 of 545,247 um2), and the side
# derived with that growth from the netlist of its RTL freeze is fixed here.
set growth_after_synthesis 1.404
set core_side_limit 1.0e6
set core_side_frozen 1814.40

# The derivative keeps the builder's leaf buffers: its power goal is met with them (11.40 of 11.47 mW
# in development), and with the smaller leaves its spare flops' clock edges reached 181 ps at the
# typical corner and 29 of them missed their trial connections' hold at the fast corner.
set clock_leaf_buffers {}
