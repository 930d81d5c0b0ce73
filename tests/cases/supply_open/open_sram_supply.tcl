# Supply check case: a database with the first SRAM's VDD pin taken off its net.
# The check must fail on that pin.
source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_db $::env(SUPPLY_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
file mkdir $out_dir/cases
write_db $out_dir/cases/supply_open.odb
