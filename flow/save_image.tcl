set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

# The viewer leaves out every instance less than one pixel high, so a resolution coarser than the row
# height draws macros and wires but no standard cell. Such a picture is refused.
set resolution $::env(IMAGE_RESOLUTION)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {$resolution > $row_height} {
  error "save_image: $resolution um a pixel is coarser than the $row_height um rows, so no standard cell would be drawn"
}

# The picture shows cells, macros and signal wires: the grid's wires are taken out of this session's copy.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
save_image -resolution $resolution $::env(STAGE_IMAGE)
