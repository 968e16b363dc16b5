# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The top joins the partition on the M6 straps, which are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The merge takes its M5 straps at twice the lane's pitch (PDN_M5_PITCH). Each strap drops a via stack
# to every M2 rail, and the M4 landings of those stacks took the horizontal M4 tracks that the crossbar's
# broadcast nets need, while its static drop was a sixth of its share.
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# Their supply pins are M4 bars across the whole macro, which the M5 straps over them cross. The straps
# over an SRAM stand at half the core's pitch. The drop analysis feeds an SRAM's current in at its centre,
# and at line rate, straps at the core's pitch (5.4 um) left 2.4 um of M4 bar between the context RAM's
# centre and the nearest strap: the lane dropped 1.42% there on both rails (at most 1.0%). At 2.7 um
# (PDN_SRAM_M5_PITCH) it dropped 0.71%, and at 1.8 um 0.68%, for half as many M5 tracks again over the
# SRAMs (runs/drop_line_rate.rst).
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
if {[llength $sram_masters]} {
  set sram_m5_pitch [expr {[info exists ::env(PDN_SRAM_M5_PITCH)] ? $::env(PDN_SRAM_M5_PITCH) : 2.7}]
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.3
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
