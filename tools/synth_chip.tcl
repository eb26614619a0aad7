set out_dir $env(CHIP_BUILD)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# the cells and the pads; the core stays a black box of its RTL ports
read_liberty $env(STD_LIB_SLOW)
read_liberty $env(IO_LIB_SLOW)
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)
set_dont_use -quiet $env(DONT_USE_SYNTH)
set_flatten_separator /

read_rtl -blackbox agadez_core rtl/agadez_pkg.sv rtl/agadez_core.sv
read_rtl -blackbox agadez_core -top agadez_chip rtl/agadez_chip.sv
link_design agadez_chip

synthesize
write_netlist -flat $out_dir/synth.v
