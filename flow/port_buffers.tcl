set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow's port buffering passes over inputs under case analysis, which the test ports are.
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] -buffer_name ${name}_input
}
global_connect

# MOVE
# Each port's buffer is moved to 2 um inside its pin, on the pin's track. The top's strips are about 10 um
# wide, and global placement leaves many of these buffers far away, where the partitions crowd its bins;
# in the partitions a buffer beside its pin leaves the port's wire to the register side, where repair
# can size its driver.
set die [$block getDieArea]
set inset [expr {round(2.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $inset} { set x [expr {[$die xMin] + $inset}] }
  if {$x >= [$die xMax] - $inset} { set x [expr {[$die xMax] - $inset}] }
  if {$y <= [$die yMin] + $inset} { set y [expr {[$die yMin] + $inset}] }
  if {$y >= [$die yMax] - $inset} { set y [expr {[$die yMax] - $inset}] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    $inst setLocation $x $y
    incr moved
  }
}
puts "port buffers: $moved moved beside their pins"
