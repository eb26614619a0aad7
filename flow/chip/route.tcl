read_db $::env(CHIP_RESULTS)/2_pdn.odb

# The block's own metal fill stops 8 um inside its outline (scripts/fill.py),
# so the die's wires are kept out of the rest while they are routed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core_box [[$block findInst u_core] getBBox]
set margin [ord::microns_to_dbu 8.0]
set keepouts {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {[$core_box xMin] + $margin}] [expr {[$core_box yMin] + $margin}] \
    [expr {[$core_box xMax] - $margin}] [expr {[$core_box yMax] - $margin}]]
}

# pad to block wiring only, under the TopMetal rings and straps
set_routing_layers -signal Metal2-Metal5
global_route -guide_file $::env(CHIP_RESULTS)/route.guide
detailed_route -output_drc $::env(CHIP_REPORTS)/route_drc.rpt -verbose 0

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

check_antennas -report_file $::env(CHIP_REPORTS)/antenna.rpt

write_db $::env(CHIP_RESULTS)/3_route.odb
write_def $::env(CHIP_RESULTS)/3_route.def
