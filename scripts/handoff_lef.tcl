source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# RESERVED M7 BANDS
# The bands are routing blockages for the top's own router, and are taken out before the abstract is
# written, because they are the chip's tracks. The database is not saved.
set block [[ord::get_db] getChip]
set block [$block getBlock]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != $::env(M7_BAND_COUNT)} {
  error "$removed M7 blockages found, not the $::env(M7_BAND_COUNT) reserved bands"
}

# ABSTRACT
# Every shape is kept as drawn. Bloating the layers in use would cover the bands again.
write_abstract_lef $::env(HANDOFF_LEF)
puts "handoff lef: $::env(DESIGN_NAME) written to $::env(HANDOFF_LEF) without its $removed M7 blockages"
