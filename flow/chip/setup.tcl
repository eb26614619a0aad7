set kit $::env(CHIP_KIT)

read_lef $::env(CHIP_TECH_LEF)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(CHIP_BONDPAD_LEF)
read_lef $::env(CHIP_CORE_LEF)
