# PORT BUFFERS AS DELAY CELLS
# Every port keeps exactly one buffer of its own (flow/port_buffers.tcl). Where a port's path misses the
# hold margin, hold repair would put a second cell beside that buffer. Before each hold repair the port's
# buffer becomes instead the smallest delay cell of HOLD_DELAY_CELLS that meets PORT_HOLD_MARGIN, or
# the next larger one if it is one already, as long as the port's setup slack stays at or above its
# margin. Hold repair adds a cell only where even the largest falls short of HOLD_SLACK_MARGIN.
proc ::port_delay_cells {} {
  set ladder {}
  foreach pattern $::env(HOLD_DELAY_CELLS) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} { lappend ladder [get_name [lindex $cells 0]] }
  }
  set hold_margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
  set setup_margin [expr {max($::env(SETUP_SLACK_MARGIN), 0)}]
  set changed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set name [$inst getName]
    set original [[$inst getMaster] getName]
    set step [lsearch -exact $ladder $original]
    set own [expr {$direction eq "INPUT" ? [regexp {^input\d+$|_input\d*$} $name] : [regexp {^output\d+$} $name]}]
    if {!$own || ($step < 0 && ![string match BUF* $original])} continue
    set hold [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $hold] || $hold >= $hold_margin} continue

    $inst setDoNotTouch 0
    set kept $original
    foreach cell [lrange $ladder [expr {$step + 1}] end] {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      if {[get_property [get_pins $name/A] slack_max] < $setup_margin} break
      set kept $cell
      if {[get_property [get_pins $name/Y] slack_min] >= $hold_margin} break
    }
    if {[[$inst getMaster] getName] ne $kept} { replace_cell [get_cells $name] [lindex [get_lib_cells */$kept] 0] }
    if {$kept ne $original} { incr changed }
    $inst setDoNotTouch 1
  }
  puts "port buffers: $changed changed to a larger delay cell for hold"
  return $changed
}
