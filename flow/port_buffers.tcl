set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INPUTS WITHOUT A BUFFER
# The flow's port buffering passes over inputs under case analysis, and timing-driven placement may
# replace a port buffer by an inverter chain. Every data input whose net reaches no buffer gets one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name [string map {[ _ ] _} [$bterm getName]]_input
  incr added
}
global_connect
puts "port buffers: $added inputs buffered after placement"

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

# KEEP
# Sign-off asks for a buffer at every digital port that switches, so each port keeps exactly one, also
# where its wire and load would not need it. Timing repair may fold a port's buffer into the gate behind
# it, which leaves the port on logic, so the port buffers are kept as they are. Their nets can still be
# buffered and their loads resized. An input that needs hold delay gets no second cell: its buffer
# becomes a delay cell before each hold repair (flow/port_delay.tcl).
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept kept from repair"
