read_db $::env(CHIP_RESULTS)/2_pdn.odb

# pad to block wiring only, under the TopMetal rings and straps
set_routing_layers -signal Metal2-Metal5
global_route -guide_file $::env(CHIP_RESULTS)/route.guide
detailed_route -output_drc $::env(CHIP_REPORTS)/route_drc.rpt -verbose 0

check_antennas -report_file $::env(CHIP_REPORTS)/antenna.rpt

write_db $::env(CHIP_RESULTS)/3_route.odb
write_def $::env(CHIP_RESULTS)/3_route.def
