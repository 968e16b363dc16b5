read_db $::env(STAGE_ODB)

# The RTL ties the scan outputs low until the chains are stitched, so they leave both designs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
