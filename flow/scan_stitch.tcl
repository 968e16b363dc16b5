set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_clock_root {net} {
  global scan_roots
  set key [$net getName]
  if {[info exists scan_roots($key)]} { return $scan_roots($key) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [::scan_clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set scan_roots($key) $root
  return $root
}

proc ::scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc ::scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CHAIN ENDS
# A scan output that a tie cell drives ends a new chain, which starts at its scan input. One that a block's
# scan output drives (the partitions' chains, joined in the RTL) goes on from there: the port gets a net of
# its own and the old net becomes the chain's head.
proc ::scan_chain_ends {block chain} {
  set tail [::scan_port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$tail getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $tail rename "scan_chain_$chain"
    set port [odb::dbNet_create $block "scan_out\[$chain\]"]
    $bterm connect $port
    return [list $tail $port]
  }
  if {$driver ne ""} { odb::dbInst_destroy $driver }
  return [list [::scan_port_net $block "scan_in\[$chain\]"] $tail]
}

# FLOPS BY DOMAIN
# SCAN_CHAINS pairs each clock port with its chain numbers, such as "clk {0 1 2 3} pclk {4}".
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [::scan_clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# STITCH
# Each domain's flops are cut by x into slabs of equal count, one a chain, and each slab is walked in
# rows of 10 um that turn at their ends. SDFH has only QN, so every stage inverts.
set out_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set band 10.0
set report {}
dict for {root chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $root]} { error "scan stitch: no flops on clock $root" }
  set flops [lsort -real -index 1 [dict get $domains $root]]
  set count [llength $chains]
  set total [llength $flops]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    incr index
    set rows {}
    foreach flop [lrange $flops $first $last] {
      dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set ordered {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set along [lsort -real -index 1 [dict get $rows $row]]
      if {$turn} { set along [lreverse $along] }
      set turn [expr {!$turn}]
      foreach flop $along { lappend ordered [lindex $flop 0] }
    }

    # A synchronizer's first stage must not end a chain.
    set end [expr {[llength $ordered] - 1}]
    while {$end > 0 && [::scan_matches [[lindex $ordered $end] getName] $not_last]} { incr end -1 }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]

    lassign [::scan_chain_ends $block $chain] previous tail
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail
    lappend report "chain $chain on $root: [llength $ordered] flops, last [[lindex $ordered end] getName]"
  }
}
foreach line $report { puts "scan stitch: $line" }

# New cells join the supplies like the rest.
global_connect
