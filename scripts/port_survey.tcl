source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set level $::env(DESIGN_NAME)
set corner $::env(SURVEY_CORNER)
set spef $::env(SURVEY_RUN)/parasitics/$corner.spef
set check_name "port survey: $level $corner"
foreach file [list $::env(SURVEY_ODB) $spef] {
  if {![file readable $file]} {
    puts "$check_name: FAIL, missing $file"
    exit 1
  }
}

# DESIGN
# The routed database on the parasitics of the level's sign-off run, constrained as sign-off's mode func
# constrains it, with the tree built.
read_db $::env(SURVEY_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {[$wire getLength] / double($::dbu)}
}

proc signal_iterms {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc value {object property} {
  set number [get_property $object $property]
  if {![string is double -strict $number] || [string match -nocase *inf* $number] || abs($number) > 1e6} { return "" }
  return $number
}

proc net_cap_ff {net} {
  sta::with_output_to_variable report { report_net -digits 4 [get_nets [$net getName]] }
  if {[regexp {Total capacitance:\s+[\d.]+-([\d.]+)} $report -> cap]} { return $cap }
  if {[regexp {Total capacitance:\s+([\d.]+)} $report -> cap]} { return $cap }
  return ""
}

proc cap_text {cap} {
  if {$cap eq ""} { return "-" }
  format %.2f $cap
}

proc group_of {port} {
  regsub {\[\d+\]$} $port {} stem
  if {[regexp {^[a-z]+\d?} $stem group]} { return $group }
  return $stem
}

proc fmt {number} {
  if {$number eq ""} { return "-" }
  format %.1f $number
}

# EACH PORT
# An input is followed forward through buffers that are the only load of their net, up to the first cells
# that are not such a buffer; an output backward through buffers that drive only it, up to the cell that
# drives the chain. The chain is what the layout added at the port. Figures: the wire from the pin to the
# farthest first cell (Manhattan), the routed wire of the port's net and of the chain, the port net's
# capacitance as the view shows it to the parent and, for an input, that of the net behind the port's
# first cell, which the parent would drive without that cell, the worst slew at the first cells (input) or at the port
# (output), the hold and setup slack there, and the delay of the chain.
set table [open $::env(SURVEY_OUT)/${level}_$corner.tsv w]
puts $table [join {group port direction chain first_cells first_kind distance_um port_wire_um chain_wire_um cap_ff \
  bare_cap_ff slew_ps hold_ps setup_ps chain_ps} \t]
set counted 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports $port] >= 0} continue
  set sta_port [get_ports $port]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chain {}
  set chain_wire 0.0
  set direction [string tolower [$bterm getIoType]]
  if {$direction eq "input"} {
    set bare_cap [net_cap_ff $net]
    set current $net
    while 1 {
      set loads [signal_iterms $current input]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
      if {[llength $chain] > 1} { set chain_wire [expr {$chain_wire + [wire_um $current]}] }
      set current "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set current [$iterm getNet] }
      }
      if {$current eq "NULL"} break
      if {[llength $chain] == 1} { set bare_cap [net_cap_ff $current] }
    }
    set first [expr {$current eq "NULL" ? {} : [signal_iterms $current input]}]
    if {[llength $chain]} { set chain_wire [expr {$chain_wire + [wire_um $current]}] }
    set slew ""
    set hold ""
    set chain_delay ""
    set port_arrival [value $sta_port arrival_min]
    foreach iterm $first {
      set pin [get_pins [pin_name $iterm]]
      set pin_slew [value $pin slew_max]
      set pin_hold [value $pin slack_min]
      set pin_arrival [value $pin arrival_min]
      if {$pin_slew ne "" && ($slew eq "" || $pin_slew > $slew)} { set slew $pin_slew }
      if {$pin_hold ne "" && ($hold eq "" || $pin_hold < $hold)} { set hold $pin_hold }
      if {$pin_arrival ne "" && $port_arrival ne "" && [llength $chain]} {
        set delay [expr {$pin_arrival - $port_arrival}]
        if {$chain_delay eq "" || $delay < $chain_delay} { set chain_delay $delay }
      }
    }
    set setup [value $sta_port slack_max]
  } else {
    set current $net
    while 1 {
      set drivers [signal_iterms $current output]
      if {[llength $drivers] != 1 || ![is_buffer [[lindex $drivers 0] getInst]]} break
      if {$current ne $net && [llength [signal_iterms $current input]] != 1} break
      set inst [[lindex $drivers 0] getInst]
      lappend chain $inst
      if {[llength $chain] > 1} { set chain_wire [expr {$chain_wire + [wire_um $current]}] }
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} { set next [$iterm getNet] }
      }
      if {$next eq "NULL" || [llength [signal_iterms $next input]] != 1} {
        set current $next
        break
      }
      set current $next
    }
    set first [expr {$current eq "NULL" ? {} : [signal_iterms $current output]}]
    if {[llength $chain] && $current ne "NULL"} { set chain_wire [expr {$chain_wire + [wire_um $current]}] }
    set slew [value $sta_port slew_max]
    set bare_cap ""
    set hold [value $sta_port slack_min]
    set setup [value $sta_port slack_max]
    set chain_delay ""
    if {[llength $chain] && [llength $first]} {
      set source [value [get_pins [pin_name [lindex $first 0]]] arrival_min]
      set arrival [value $sta_port arrival_min]
      if {$source ne "" && $arrival ne ""} { set chain_delay [expr {$arrival - $source}] }
    }
  }

  set distance 0.0
  set kinds {}
  foreach iterm $first {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$reach > $distance} { set distance $reach }
    set master [[[$iterm getInst] getMaster] getName]
    lappend kinds [expr {[regexp {^(SDF|DFF|ICG|fake)} $master] ? "register" : "logic"}]
  }
  set kinds [lsort -unique $kinds]
  # Each chain cell as its kind, from its name's stem, and its master: input:BUFx2+hold:HB2xp67
  set masters [lmap inst $chain {
    regsub {\d+$} [regsub {^.*_(input|output)\d*$} [$inst getName] {\1}] {} stem
    string cat $stem : [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
  }]
  puts $table [join [list [group_of $port] $port $direction [expr {[llength $masters] ? [join $masters +] : "none"}] \
    [llength $first] [expr {[llength $kinds] ? [join $kinds +] : "none"}] [fmt $distance] [fmt [wire_um $net]] \
    [fmt $chain_wire] [cap_text [net_cap_ff $net]] [cap_text $bare_cap] [fmt $slew] [fmt $hold] \
    [fmt $setup] [fmt $chain_delay]] \t]
  incr counted
}
close $table
if {!$counted} {
  puts "$check_name: FAIL, no port was surveyed"
  exit 1
}
puts "$check_name: $counted ports in $::env(SURVEY_OUT)/${level}_$corner.tsv"
