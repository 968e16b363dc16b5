# Port names in the order of the patterns, each pattern's ports in bit order.
proc ::edge_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {![llength $found]} { error "edge pins: no port $pattern" }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins that face each other across a channel of the top are placed in the same order at the same
# places, so that their wires run straight. Places pin i at START + (i / n) * PITCH + offset along EDGE (left, right, bottom or top), where LAYERS
# holds n pairs of layer and offset that take turns. MIRROR counts the place from the far end of the edge.
proc ::place_edge_pins {names edge start pitch layers {mirror 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set length 0.24
  set count [llength $layers]
  set index 0
  foreach name $names {
    lassign [lindex $layers [expr {$index % $count}]] layer offset
    set along [expr {$start + ($index / $count) * $pitch + $offset}]
    set thickness [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      left   { set x [expr {$length / 2}]; set y $along; set size [list $length $thickness] }
      right  { set x [expr {$width - $length / 2}]; set y $along; set size [list $length $thickness] }
      bottom { set x $along; set y [expr {$length / 2}]; set size [list $thickness $length] }
      top    { set x $along; set y [expr {$height - $length / 2}]; set size [list $thickness $length] }
    }
    if {$mirror} {
      if {$edge in {left right}} { set y [expr {$height - $y}] } else { set x [expr {$width - $x}] }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

# The distance (um) from a place on the y axis up to the next track of a horizontal layer.
proc ::track_offset {layer y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set target [expr {round($y * $dbu)}]
  foreach track [$grid getGridY] {
    if {$track >= $target} { return [expr {($track - $target) / double($dbu)}] }
  }
  error "edge pins: no $layer track above $y"
}

# PIN ORDERS
set ::stream_order {in_valid in_ready in_data* in_last in_bytes* in_tenant*}
set ::link_order {valid vector* meta* backlog* credit}
set ::vector_order {vec_valid vec_data* vec_meta* vec_credit}
