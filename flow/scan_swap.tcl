set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no net scan_en" }

# SWAP
# Each flop becomes its scan twin of the same size and threshold. The twin has other pins than the flop,
# so the instance is made anew under its old name and place. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $flop -> edge size vt]} continue
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan swap: no twin for $flop" }

  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Anything left with a clock pin and no SI pin would be missed by the chains.
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
  set name [$master getName]
  if {[string match SDF* $name] || [string match ICG* $name]} continue
  lappend plain "[$inst getName] ($name)"
}
if {[llength $plain]} { error "scan swap: flops without a scan twin: [lrange $plain 0 9]" }
global_connect
puts "scan swap: $swapped flops replaced by scan flops"
