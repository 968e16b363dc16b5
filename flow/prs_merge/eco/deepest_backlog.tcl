source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# REGISTERS BY RTL NAME
# Synthesis appends the flop's type to each register name, as in u_arbiter.grant[0]$_DFF_P_, and the
# database keeps the brackets escaped.
proc register {name} {
  set stem [string map {[ \\[ ] \\]} $name]\$
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $stem [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "register $name: [llength $found] matches" }
  return [lindex $found 0]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# The walk stops at any cell with a clock pin.
proc fanin_cone {iterms} {
  set cone [dict create]
  set queue $iterms
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net == "NULL"} { continue }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      if {[dict exists $cone [$inst getName]] || [[$inst getMaster] findMTerm CLK] != "NULL"} { continue }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend queue $input }
      }
    }
  }
  return $cone
}

proc fanout_cone {nets} {
  set cone [dict create]
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set inst [$load getInst]
      if {[dict exists $cone [$inst getName]] || [[$inst getMaster] findMTerm CLK] != "NULL"} { continue }
      dict set cone [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $cone
}

set lanes {0 1 2 3}
foreach lane $lanes {
  foreach bit {0 1 2} {
    set backlog_register($lane,$bit) [register "g_lane\[$lane\].u_buffer.backlog\[$bit\]"]
    set backlog_net($lane,$bit) [output_net $backlog_register($lane,$bit)]
  }
  foreach bit {0 1} {
    set available($lane,$bit) [register "g_lane\[$lane\].u_buffer.available_q\[$bit\]"]
  }
  lappend grant_inputs [[register "u_arbiter.grant\[$lane\]"] findITerm D]
}

# REQUEST LOADS
# The pick logic is the fan-in of the grant register. Each load of an entry-count flop is either in it,
# a scan input, or in that lane's own count update; anything else stops the ECO.
set pick_cone [fanin_cone $grant_inputs]
puts "pick logic: [dict size $pick_cone] cells"

foreach lane $lanes {
  set count_cone [fanin_cone [lmap bit {0 1} { $available($lane,$bit) findITerm D }]]
  foreach bit {0 1} {
    set net [output_net $available($lane,$bit)]
    set available_net($lane,$bit) $net
    set pick_loads($lane,$bit) {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set name [[$load getInst] getName]
      if {[dict exists $pick_cone $name]} {
        lappend pick_loads($lane,$bit) $load
      } elseif {[[$load getMTerm] getName] != "SI" && ![dict exists $count_cone $name]} {
        error "[$net getName]: load $name/[[$load getMTerm] getName] is neither pick logic nor count update"
      }
    }
    if {![llength $pick_loads($lane,$bit)]} { error "[$net getName]: no load in the pick logic" }
    puts "[$net getName]: [llength $pick_loads($lane,$bit)] pick loads"
  }
}

# NEW CELLS
# Each cell is created with its output net, named after the cell, and placed later. A net may not take
# the cell's own name, because a netlist reader rejects a cell and a wire of one name. The new logic
# lies in front of a pick path that had about 150 ps to spare, so it is built from SLVT cells.
set vt SL
set new_cells {}

proc add_cell {type name pins} {
  set master [$::db findMaster ${type}_ASAP7_75t_$::vt]
  if {$master == "NULL"} { error "no master ${type}_ASAP7_75t_$::vt" }
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach {pin input} $pins {
    [$inst findITerm $pin] connect $input
  }
  lappend ::new_cells $inst
  return $net
}

foreach lane $lanes {
  foreach bit {0 1 2} {
    set backlog_true($lane,$bit) [add_cell INVx2 eco_backlog_${lane}_$bit [list A $backlog_net($lane,$bit)]]
  }
  set request($lane) [add_cell NAND2x1 eco_request_$lane [list A $available_net($lane,0) B $available_net($lane,1)]]
}

# Lane m is deeper than lane l when m requests and backlog m + ~backlog l carries out of bit 2.
foreach deep $lanes {
  foreach lane $lanes {
    if {$deep == $lane} { continue }
    set stem eco_deeper_${deep}_over_$lane
    set propagate1 [add_cell OR2x2 ${stem}_propagate1 [list A $backlog_true($deep,1) B $backlog_net($lane,1)]]
    set carry2 [add_cell AO32x1 ${stem}_carry2 [list A1 $propagate1 A2 $backlog_true($deep,0) A3 $backlog_net($lane,0) \
      B1 $backlog_true($deep,1) B2 $backlog_net($lane,1)]]
    set propagate2 [add_cell OR2x2 ${stem}_propagate2 [list A $backlog_true($deep,2) B $backlog_net($lane,2)]]
    set generate2 [add_cell AND2x2 ${stem}_generate2 [list A $backlog_true($deep,2) B $backlog_net($lane,2)]]
    lappend deeper($lane) [add_cell AO32x2 $stem [list A1 $request($deep) A2 $propagate2 A3 $carry2 \
      B1 $request($deep) B2 $generate2]]
  }
}

# MASKED REQUESTS
# The pick logic reads an entry count that shows empty while a deeper lane requests.
foreach lane $lanes {
  foreach bit {0 1} {
    lassign $deeper($lane) first second third
    lappend masked_nets [add_cell OR4x2 eco_masked_${lane}_$bit [list A $available_net($lane,$bit) B $first C $second D $third]]
    foreach load $pick_loads($lane,$bit) {
      $load disconnect
      $load connect [lindex $masked_nets end]
    }
  }
}
puts "added [llength $new_cells] cells"

# PLACEMENT
# A new cell goes to the centre of the cells that it connects. Old cells count from the first round and
# new ones once they have a place, and a few rounds let the chains of new cells settle.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }

foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer == $inst} { continue }
        if {[dict exists $is_new [$peer getName]] && ![info exists placed([$peer getName])]} { continue }
        lassign [centre $peer] peer_x peer_y
        incr x $peer_x
        incr y $peer_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      set placed([$inst getName]) 1
    }
  }
}

# The fillers come out for legalization and go back after routing, where the rows are free again under
# the same names and places. Every old cell is locked, so only the new ones move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

foreach inst $new_cells {
  lassign [centre $inst] x y
  puts "placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# ROUTING
# Only the nets whose pins changed lose their wires; the incremental global route then gives them
# guides, and the detailed router routes what has none.
set touched {}
foreach lane $lanes {
  foreach bit {0 1 2} { lappend touched $backlog_net($lane,$bit) }
  foreach bit {0 1} { lappend touched $available_net($lane,$bit) }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# THRESHOLD SWAPS
# On extracted wires, only the cells on the changed paths may take a faster threshold: the new cells,
# the pick logic behind the masked counts, and the flops that start those paths. A swap keeps the
# footprint and the pins, so no cell moves and no wire changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

set swappable [fanout_cone $masked_nets]
foreach inst $new_cells { dict set swappable [$inst getName] $inst }
foreach lane $lanes {
  foreach bit {0 1 2} { dict set swappable [$backlog_register($lane,$bit) getName] $backlog_register($lane,$bit) }
  foreach bit {0 1} { dict set swappable [$available($lane,$bit) getName] $available($lane,$bit) }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $swappable [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "threshold swaps allowed on [dict size $swappable] cells"
repair_timing -setup -setup_margin 25 -sequence vt_swap -match_cell_footprint -verbose
foreach inst $held { $inst setDoNotTouch 0 }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
