# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 rails and M5/M6 straps feed the top's own cells in the channels; M7 to M9 run over the whole die.
# Offsets count from the core's edge to a strap's centre line; each set starts with VSS, VDD follows one
# spacing later. The cut pitches keep the vias between stacked straps at the deck's spacing. The M9 straps
# are the supply pins, which the chip's bumps feed.
#
# Nearly all of the top's current is drawn by the four lanes, whose M6 supply straps the top's M7 straps
# cross. The M7 straps stand in the 3 um gaps between the reserved M7 bands, at the band pitch, from the
# west strip on, and go on at that pitch over the rest of the die. A denser set over the lanes' centre
# line lowered the drop but took the M7 tracks on which the table buses of lanes 0 and 1 climb over
# lane 1 to their pins, and global routing then overflowed there. M8 and M9 are used for power only: M8
# at the layer's widest strap and half the stock pitch's spacing, M9 at twice the bump column density,
# so that each bump column has its own strap.
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m7_width 0.544
set m7_step [expr {$m7_width + 0.8}]
set m7_gap_centre [expr {$::env(M7_BAND_X0) + $::env(M7_BAND_WIDTH) + ($::env(M7_BAND_PITCH) - $::env(M7_BAND_WIDTH)) / 2.0}]
set m7_band_offset [expr {$m7_gap_centre - $m7_step / 2.0 - $::env(M7_BAND_PITCH) - $core_x}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.8 -pitch $::env(M7_BAND_PITCH) -offset $m7_band_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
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
