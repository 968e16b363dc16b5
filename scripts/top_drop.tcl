# Static drop of one supply net of the top at its sign-off power, with each partition's current spread
# over the partition's own supply straps (scripts/top_drop.py writes the data file and reads the result).
#
# DROP_DATA   Tcl file that sets: odb, net, volts, mode (spread or point), step_um, rc (layer -> kohm a
#             um of minimum-width wire, or kohm a cut), watts (instance -> W), partitions (master -> W of one
#             copy), sources (list of {layer x y} in um), prepared (a database to write), voltage_file
# DROP_STAGE  prepare: the sinks, wires and feed points into the prepared database; analyze: the analysis
#             on it. The timer knows a master only from the database it read, so the stages run apart.
#
# In spread mode each partition instance is taken out of the analysis and its supply pin shapes stand
# in the top's net as wires, which the top's vias onto the partition already land on. Sinks of the
# partition's current stand on those shapes every step_um along each strap, each drawing an equal share,
# so the current enters the top's grid where the partition's own grid meets it. In point mode the
# partition instance keeps its whole current, as the sign-off drop check feeds it in.
source $::env(DROP_DATA)

proc fail {message} {
  puts "top drop: FAIL, $message"
  exit 1
}

# The database's handles and the analysed net, as globals of both stages.
proc open_supply {} {
  global db tech block dbu supply signal_type
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set supply [$block findNet $::net]
  if {$supply eq "NULL" || $supply eq ""} { fail "no net $::net in the database" }
  set signal_type [$supply getSigType]
}

if {[catch {
  if {$::env(DROP_STAGE) eq "prepare"} {
    read_db $::odb
    open_supply
    # PARTITIONS
    set sink_count 0
    set sink_watts {}
    if {$::mode eq "spread"} {
      set lib [odb::dbLib_create $db drop_sinks $tech]
      set sink [odb::dbMaster_create $lib drop_sink]
      $sink setWidth [expr {round(0.054 * $dbu)}]
      $sink setHeight [expr {round(0.054 * $dbu)}]
      $sink setType BLOCK
      set term [odb::dbMTerm_create $sink $::net INOUT $signal_type]
      set sink_layer ""
      set sink_pin [odb::dbMPin_create $term]
      set shapes {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $::partitions [$master getName]]} continue
        set mterm [$master findMTerm $::net]
        if {$mterm eq "NULL" || $mterm eq ""} { fail "partition [$master getName] has no $::net pin" }
        set transform [$inst getTransform]
        set boxes {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || $layer eq ""} continue
            set corner0 [odb::new_Point [$box xMin] [$box yMin]]
            set corner1 [odb::new_Point [$box xMax] [$box yMax]]
            $transform apply $corner0
            $transform apply $corner1
            lappend boxes [list $layer [expr {min([$corner0 getX], [$corner1 getX])}] [expr {min([$corner0 getY], [$corner1 getY])}] \
              [expr {max([$corner0 getX], [$corner1 getX])}] [expr {max([$corner0 getY], [$corner1 getY])}]]
          }
        }
        if {![llength $boxes]} { fail "partition [$inst getName] has no $::net shape" }
        lappend shapes [list $inst $boxes]
      }
      if {![llength $shapes]} { fail "no partition instance of [dict keys $::partitions] in $::odb" }
      # The sink's pin is on the partitions' top supply layer, the layer of their first shape.
      set sink_layer [lindex $shapes 0 1 0 0]
      set half [expr {round(0.027 * $dbu)}]
      odb::dbBox_create $sink_pin $sink_layer 0 0 [expr {2 * $half}] [expr {2 * $half}]
      $sink setFrozen
      set wire [odb::dbSWire_create $supply ROUTED]
      set step [expr {round($::step_um * $dbu)}]
      foreach entry $shapes {
        lassign $entry inst boxes
        set name [$inst getName]
        set placed {}
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
          if {$layer ne $sink_layer} continue
          # A sink every step along the strap's length, centred across it.
          if {$x1 - $x0 >= $y1 - $y0} {
            for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} { lappend placed [list $x [expr {($y0 + $y1) / 2}]] }
          } else {
            for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} { lappend placed [list [expr {($x0 + $x1) / 2}] $y] }
          }
        }
        if {![llength $placed]} { fail "partition $name has no $::net strap on $sink_layer" }
        set share [expr {[dict get $::partitions [[$inst getMaster] getName]] / double([llength $placed])}]
        foreach point $placed {
          lassign $point x y
          set sink_inst [odb::dbInst_create $block $sink "drop_sink_$sink_count"]
          $sink_inst setLocation [expr {$x - $half}] [expr {$y - $half}]
          $sink_inst setPlacementStatus FIRM
          [$sink_inst findITerm $::net] connect $supply
          dict set sink_watts [$sink_inst getName] $share
          incr sink_count
        }
        dict set sink_watts $name 0.0
      }
      puts "top drop: $sink_count sinks on [$sink_layer getName] for [llength $shapes] partitions"
    }
    set handle [open $::prepared.sinks.tcl w]
    puts $handle [list set sink_watts $sink_watts]
    close $handle

    # SOURCES
    # The net's pins become plain wires, and the feed points become its only pins.
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach port [$supply getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$supply getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $supply drop_source] }
    set pin [odb::dbBPin_create $port]
    # A feed point takes a square of its strap's width, centred on the point along the strap.
    foreach source $::sources {
      lassign $source name x y
      set layer [$tech findLayer $name]
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set strap ""
      foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { set strap $box; break }
        }
        if {$strap ne ""} break
      }
      if {$strap eq ""} { fail "no $::net strap on $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])" }
      set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
      if {[$strap getDX] < [$strap getDY]} {
        odb::dbBox_create $pin $layer [$strap xMin] [expr {$y - $half}] [$strap xMax] [expr {$y + $half}]
      } else {
        odb::dbBox_create $pin $layer [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]
      }
    }
    $pin setPlacementStatus FIRM
    write_db $::prepared
  } else {
    read_db $::prepared
    source $::prepared.sinks.tcl
    open_supply
    # RESISTANCES
    # The database's layers take ohms a square, a metal's figure times its minimum width, and a cut's as it is.
    dict for {name kohms} $::rc {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || $layer eq ""} { fail "no layer $name" }
      if {[$layer getType] eq "ROUTING"} {
        $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
      } else {
        $layer setResistance [expr {$kohms * 1e3}]
      }
    }
    # M8 and M9 take M7's sheet, which the platform gives for the top metals.
    foreach name {M8 M9} { [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance] }
    foreach layer [$tech getLayers] {
      if {[$layer getType] in {ROUTING CUT}} { puts "top drop: [$layer getName] [format %.4f [$layer getResistance]] ohms" }
    }
    foreach other [$block getNets] {
      if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::volts }
      if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }

    # POWER
    # Every instance has its power set: the top's cells from the sign-off run, the partitions by the mode.
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      set master [[$inst getMaster] getName]
      if {[dict exists $sink_watts $name]} {
        set inst_watts [dict get $sink_watts $name]
      } elseif {[dict exists $::partitions $master]} {
        set inst_watts [dict get $::partitions $master]
      } elseif {[dict exists $::watts $name]} {
        set inst_watts [dict get $::watts $name]
      } else {
        set inst_watts 0.0
      }
      psm::set_inst_power $inst [sta::cmd_scene] $inst_watts
    }

    analyze_power_grid -net $::net -voltage_file $::voltage_file
  }
} error]} {
  fail $error
}
puts "top drop: $::env(DROP_STAGE) of $::net done"
