foreach lef $::env(CHIP_LEFS) {
  read_lef $lef
}
read_def $::env(CHIP_BUILD)/final.def
write_db $::env(CHIP_BUILD)/final.odb
