source $::env(FLOW_DIR)/cts_setup.tcl

# BLOCK CLOCK PINS OFF THE TREE
# The tree builder answered lags a picosecond apart with trees whose partition pins moved by over 10 ps
# (its macro subtree changed its levels and sizes), so the partitions' clock pins are taken off the clock
# net before the tree is built, and flow/clock_trunk.tcl drives each of them by a branch of its own after
# it. The builder then sees only the top's own registers, whatever the lags are.
if {[info exists ::env(BLOCK_CLOCK_LAGS)]} { error "clock trunk: BLOCK_CLOCK_LAGS would build the blocks' pins into the tree" }
set ::trunk_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne $::env(CLOCK_TRUNK_NET)} continue
    lappend ::trunk_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {![llength $::trunk_pins]} { error "clock trunk: no block pin on net $::env(CLOCK_TRUNK_NET)" }
puts "clock trunk: [llength $::trunk_pins] block clock pins taken off $::env(CLOCK_TRUNK_NET) before the tree"
