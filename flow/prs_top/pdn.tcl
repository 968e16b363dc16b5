# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 rails and M5/M6 straps feed the top's own cells in the channels; M7 to M9 run over the whole die.
# M7 straps stand in the gaps between the reserved M7 bands, at their pitch, and the first one in the west
# strip. Offsets count from the core's edge. The cut pitches keep the vias between stacked straps at the
# deck's spacing. The M9 straps are the supply pins, which the chip's bumps feed.
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m7_pair [expr {2 * 0.544 + 0.8}]
set m7_margin [expr {($::env(M7_BAND_PITCH) - $::env(M7_BAND_WIDTH) - $m7_pair) / 2}]
set m7_offset [expr {$::env(M7_BAND_X0) + $::env(M7_BAND_WIDTH) + $m7_margin - $::env(M7_BAND_PITCH) - $core_x}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch $::env(M7_BAND_PITCH) -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their supply pins are the M6 straps, which the top's M7 straps cross.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells {prs_lane prs_merge} -halo {1 1 1 1}
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.078 0.078}
