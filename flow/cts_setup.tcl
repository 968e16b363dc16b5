# Options of the tree builder in use come from the tool include.
if {[info exists ::env(CTS_TOOL_ARGS)]} { set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $::env(CTS_TOOL_ARGS)] }

# CLOCK WIRES
# Trees are routed on M5 and above, whose resistance is a third of the platform's clock wire figure.
set_wire_rc -clock -layer M5

set ::lead_pins {}

# SRAM CLOCKS
# Each SRAM clock pin sits behind its own clock gate. The pins are built SRAM_CLOCK_LEAD (ps) ahead of the
# registers, so that the flops that drive an SRAM's inputs meet its 50 ps hold at the fast corner
# without a chain of hold buffers in front of every pin.
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} { lappend sram_pins $pin }
    }
  }
  set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_pins
  lappend ::lead_pins {*}$sram_pins
  puts "cts setup: [llength $sram_pins] SRAM clock pins built $::env(SRAM_CLOCK_LEAD) ps early"
}
