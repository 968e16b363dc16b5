source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

# TREE BANKS
# For each tree bank at the slow corner: the worst setup slack into its address and enable pins, and out of
# its read data into the next level's select or the leaf compare. A bank without a path fails the report.
set banks [lsort -dictionary [lmap inst [get_cells -hier gen_tree*.u_level.u_macro] { get_full_name $inst }]]
if {![llength $banks]} {
  puts "tree paths: FAIL, no tree bank in the design"
  exit 1
}
set status 0
puts [format "tree paths: %-8s %-28s %10s %10s %8s" level bank "into ps" "out of ps" "x um"]
foreach bank $banks {
  regexp {gen_tree\[(\d+)\]} $bank -> index
  set inputs [get_pins -of_objects [get_cells $bank] -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects [get_cells $bank] -filter "direction == output"]
  set into [get_property [lindex [find_timing_paths -to $inputs -path_delay max -corner WC] 0] slack]
  set out [get_property [lindex [find_timing_paths -through $outputs -path_delay max -corner WC] 0] slack]
  set box [[[ord::get_db_block] findInst $bank] getBBox]
  set x [expr {[$box xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$into eq "" || $out eq ""} {
    puts "tree paths: FAIL, $bank has no timed path"
    set status 1
    continue
  }
  puts [format "tree paths: %-8s %-28s %10.1f %10.1f %8.1f" [expr {$index + 1}] $bank \
    $into $out $x]
}
exit $status
