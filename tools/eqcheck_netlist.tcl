source [file join [file dirname [file normalize [info script]]] .. flow lib.tcl]

read_views
read_db $::env(EQCHECK_STAGE_DB)
write_verilog $::env(EQCHECK_NETLIST)
