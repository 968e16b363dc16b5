set block [ord::get_db_block]

# CROSSBAR CELLS
# The logic between the stage registers and the vector link registers, found as the fan-out of the stage
# data and select words up to the next register. Synthesis flattens it, so it has no module name.
set queue {}
foreach inst [$block getInsts] {
  if {![string match {stage_vector_q*} [$inst getName]] && ![string match {select_word_q*} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
}
if {![llength $queue]} { error "crossbar padding: no stage register found" }

set crossbar [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[dict exists $crossbar [$inst getName]] || [[$inst getMaster] findMTerm CLK] ne "NULL"} continue
    dict set crossbar [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# PADDING
# Free sites each side of every crossbar cell, which global placement counts as cell width, to spread the
# crossbar's broadcast wires over more gcells. Detailed placement does not keep the padding and may abut
# the cells again.
set padding $::env(MERGE_CROSSBAR_PADDING)
set_placement_padding -instances [get_cells [dict keys $crossbar]] -left $padding -right $padding
puts "crossbar padding: [dict size $crossbar] cells, $padding sites each side"
