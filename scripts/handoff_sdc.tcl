source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CONSTRAINTS
# One corner a session, on sign-off's SPEF of that corner, with the mode's constraints and input drivers
# as sign-off reads them, so that each budget's reference register is the one sign-off chose there.
set scene [lindex $::env(CORNERS) 0]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
read_spef $::env(HANDOFF_SPEF)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SIGN-OFF'S REFERENCE REGISTERS
# Sign-off takes, at each corner, the register nearest that corner's mean arrival, and registers a
# fraction of a ps apart may rank either way between two timers. The budgets written here and the
# arrivals below name the register of sign-off's own table at this corner.
set references {}
set channel [open $::env(HANDOFF_SIGNOFF_TABLE)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} { dict set references [lindex $fields 1] [lrange $fields 2 3] }
}
close $channel

# CONSTRAINTS OUT
# The driving cells lose their library, which is this corner's, so that a session at another corner
# takes the cell from its own library. The session's own notes of tool and libraries are left out.
set sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $sdc.raw
set channel [open $sdc.raw]
set text [read $channel]
close $channel
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} { error "no reference register of $name in $::env(HANDOFF_SIGNOFF_TABLE)" }
  set ours [lindex [at_mean_arrival $name] end]
  set theirs [lindex [dict get $references $name] 0]
  if {[get_pins -quiet $theirs] eq ""} { error "sign-off's reference register $theirs is not in the design" }
  set text [string map [list "-reference_pin \[get_pins {[get_full_name $ours]}\]" "-reference_pin \[get_pins {$theirs}\]"] $text]
}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {$pin ni [lmap {clock reference} $references { lindex $reference 0 }]} {
    error "$pin is left as a reference register in the constraints"
  }
}
set channel [open $sdc w]
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^# (generated-by|libraries):} $line]} continue
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $channel $line
}
close $channel
file delete $sdc.raw

# REGISTER ARRIVALS
# Every register's early and late arrival of each clock, so that the hand-off can name for each clock one
# register near sign-off's reference register at every corner. Their mean, midway between early and late,
# must be the helper's.
source [file join [file dirname $::env(PNR_PROCS_TCL)] clock_arrival.tcl]
set table [open $::env(HANDOFF_ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lassign [::clock_pin_arrival $pin $scene] found early late
    if {$found ne $name} continue
    set early [expr {$early - $edge_time}]
    set late [expr {$late - $edge_time}]
    puts $table [join [list $name [get_full_name $pin] [format %.3f $early] [format %.3f $late]] \t]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} { error "no register arrival of $name" }
  set mean [mean_clock_arrival $name]
  if {abs($total / $count - $mean) > 0.01} {
    error "the registers' mean arrival of $name, [format %.3f [expr {$total / $count}]], is not the helper's $mean"
  }
}
close $table

# CLOCK ARRIVALS
# For each clock: its reference register, the early and late arrival there, the mean arrival at the
# registers here and in sign-off, and the earliest and latest arrival at every clock pin, the
# partitions' inner pins included.
set table [open $::env(HANDOFF_CLOCKS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [dict get $references $name] pin signoff_mean
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $name at $pin:\n$text"
  }
  set mean [mean_clock_arrival $name]
  with_output_to_variable report { report_clock_latency -include_internal_latency -clock $clock -digits 3 }
  set rise [string range $report [string first "rise -> rise" $report] end]
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $rise -> earliest latest]} {
    error "no clock latency of $name:\n$report"
  }
  puts $table [join [list $::env(DESIGN_NAME) $name $mode $corner $pin $early $late [format %.3f $mean] \
    [format %.3f [expr {$signoff_mean * 1000}]] $earliest $latest] \t]
}
close $table
puts "handoff sdc: $::env(DESIGN_NAME) mode $mode at $corner written to $sdc"
