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

# HARDENED BLOCK CLOCKS
# The tree builder balances a block's clock pin against the latest arrival in the block's view at zero
# slew (max_clock_tree_path, late and derated), which lies well after the mean arrival at the block's
# flops. BLOCK_CLOCK_LAGS names a file of lags (ps), a block a line by its master or its instance, which
# flow/block_lags.py computes so that the mean arrival at the blocks' flops meets the top's own.
if {[info exists ::env(BLOCK_CLOCK_LAGS)]} {
  set channel [open $::env(BLOCK_CLOCK_LAGS)]
  set lags [read $channel]
  close $channel
  if {![llength $lags] || [llength $lags] % 2} { error "cts setup: no block and lag pairs in $::env(BLOCK_CLOCK_LAGS)" }
  foreach {block lag} $lags {
    set block_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $block && [$inst getName] ne $block} continue
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} { lappend block_pins $pin }
      }
    }
    if {![llength $block_pins]} { error "cts setup: no clock pin of a block $block" }
    set_clock_latency $lag $block_pins
    lappend ::lead_pins {*}$block_pins
    puts "cts setup: [llength $block_pins] clock pins of $block built $lag ps late"
  }
}

# REGISTER CLOCKS
# REGISTER_CLOCK_LEADS gives a lead (ps) for the registers whose instance names match a pattern, negative
# for a lag.
if {[info exists ::env(REGISTER_CLOCK_LEADS)]} {
  foreach {pattern lead} $::env(REGISTER_CLOCK_LEADS) {
    set register_pins {}
    foreach cell [get_cells $pattern] {
      if {![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isSequential]} continue
      lappend register_pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
    if {![llength $register_pins]} { error "cts setup: no register matches $pattern" }
    set_clock_latency [expr {-$lead}] $register_pins
    lappend ::lead_pins {*}$register_pins
    puts "cts setup: [llength $register_pins] registers of $pattern built $lead ps early"
  }
}
