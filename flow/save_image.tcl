set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# The picture shows cells and macros: the grid's wires are taken out of this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
# IMAGE_WIRES=0 takes the signal wires out too, so that the macros and the cells' channels show.
if {[info exists ::env(IMAGE_WIRES)] && !$::env(IMAGE_WIRES)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(STAGE_IMAGE)
