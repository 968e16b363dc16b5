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
# The top's M5 straps stand at the lanes' pitch, but leave out three straps where the table buses reach
# the first table pins (x 147 to 169): there the straps' via stacks down to the rails took M3 and M4
# tracks across the channels beside the middle row, and global routing overflowed at them. At four
# times the pitch over the whole top, the top's own clock buffers met a drop of 1.3%.
#
# Nearly all of the top's current is drawn by the four lanes, whose M6 supply straps the top's M7 straps
# cross, and the drop analysis feeds each lane's current in on the lane's centre line (x 161.46). The M7
# straps stand in the 3 um gaps between the reserved M7 bands, at the band pitch. Six pairs stand at the
# layer's narrow spacing just west of the centre line, the last one straddling it, and the band pitch
# takes up again beyond the table pins. The table buses of lanes 0 and 3 climb over lanes 1 and 2 on M7
# on either side of the dense pairs.
# M8 and M9 are used for power only: M8 at the layer's widest strap and half the stock pitch's spacing,
# M9 at twice the bump column density, so that each bump column has its own strap, with one pair
# straddling the lanes' centre line.
#
# For the drop at line rate a level's configuration adds (runs/drop_line_rate.rst):
#   TOP_M7_EAST_SETS  narrow-spaced M7 pairs just east of the centre line, after the six west of it
#   TOP_M7_GAP_SETS   M7 pairs at the band pitch in the table buses' gap east of the line, where no strap
#                     stood for 41 um
#   TOP_M9_WIDTH      the M9 straps' width, about the same centres (1.6 um)
#   TOP_M9_EXTRA      1 for a second M9 set half a pitch from the first
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set lane_centre [expr {$::env(TOP_STRIP) + $::env(LANE_WIDTH) / 2.0}]
set m7_width 0.544
set m7_step [expr {$m7_width + 0.8}]
set m7_gap_centre [expr {$::env(M7_BAND_X0) + $::env(M7_BAND_WIDTH) + ($::env(M7_BAND_PITCH) - $::env(M7_BAND_WIDTH)) / 2.0}]
set m7_band_offset [expr {$m7_gap_centre - $m7_step / 2.0 - $::env(M7_BAND_PITCH) - $core_x}]
set m7_band_sets [expr {$::env(M7_BAND_COUNT) + 1}]
set m7_dense_spacing 0.072
set m7_dense_pitch [expr {2 * ($m7_width + $m7_dense_spacing)}]
set m7_dense_sets 6
set m7_dense_offset [expr {$lane_centre - $m7_dense_pitch / 4.0 - $core_x - ($m7_dense_sets - 1) * $m7_dense_pitch}]
set m7_resume_offset [expr {$m7_band_offset + ($m7_band_sets + 3) * $::env(M7_BAND_PITCH)}]
set m9_pitch 12.5
set m9_offset [expr {fmod($lane_centre - 1.6 - $core_x, $m9_pitch)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -number_of_straps 27
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 21.6 -offset 146.1 -number_of_straps 2
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 173.1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.8 -pitch $::env(M7_BAND_PITCH) -offset $m7_band_offset \
  -number_of_straps $m7_band_sets
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_dense_spacing -pitch $m7_dense_pitch -offset $m7_dense_offset \
  -number_of_straps $m7_dense_sets
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.8 -pitch $::env(M7_BAND_PITCH) -offset $m7_resume_offset
if {[info exists ::env(TOP_M7_EAST_SETS)] && $::env(TOP_M7_EAST_SETS) > 0} {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_dense_spacing -pitch $m7_dense_pitch \
    -offset [expr {$m7_dense_offset + $m7_dense_sets * $m7_dense_pitch}] -number_of_straps $::env(TOP_M7_EAST_SETS)
}
set m7_gap_sets [expr {[info exists ::env(TOP_M7_GAP_SETS)] ? $::env(TOP_M7_GAP_SETS) : 0}]
if {$m7_gap_sets > 0} {
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.8 -pitch $::env(M7_BAND_PITCH) \
    -offset [expr {$lane_centre + $::env(M7_BAND_PITCH) - $m7_step / 2.0 - $core_x}] -number_of_straps $m7_gap_sets
}
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
set m9_width [expr {[info exists ::env(TOP_M9_WIDTH)] ? $::env(TOP_M9_WIDTH) : 1.6}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {3.2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset
if {[info exists ::env(TOP_M9_EXTRA)] && $::env(TOP_M9_EXTRA)} {
  add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {3.2 - $m9_width}] -pitch $m9_pitch \
    -offset [expr {$m9_offset + $m9_pitch / 2.0}]
}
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

# CHANNEL MOUTHS
# The global placer keeps logic out of both channels beside the middle row under the M7 gap between the
# last reserved band and the dense pairs (x 149.5 to 155). The nets that cross the merge and lanes 1 and
# 2 in that gap drop into the channels there, at the west end of the retiming registers, whose pins had
# taken most of the M2 tracks, and global routing overflowed in that column. The blockages are soft, so
# that the tree's and the repairs' buffers can still stand there: hard ones left the tree with 127 ps of
# register skew. They leave out the tap cells' column.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set mouth_x0 [expr {round(($::env(M7_BAND_X0) + $::env(M7_BAND_COUNT) * $::env(M7_BAND_PITCH) - 0.5) * $dbu)}]
set mouth_x1 [expr {$mouth_x0 + round(5.5 * $dbu)}]
foreach {y0 y1} [list [expr {$::env(MIDDLE_Y) + $::env(MERGE_HEIGHT)}] $::env(LANE1_Y) \
  [expr {$::env(LANE2_Y) + $::env(LANE_HEIGHT)}] $::env(MIDDLE_Y)] {
  set y0 [expr {round($y0 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $mouth_x0 || [$box xMin] >= $mouth_x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend taps [list [$box xMin] [$box xMax]]
  }
  set x $mouth_x0
  foreach tap [lsort -integer -index 0 -unique $taps] {
    lassign $tap tap_x0 tap_x1
    if {$tap_x0 > $x} { [odb::dbBlockage_create [ord::get_db_block] $x $y0 $tap_x0 $y1] setSoft }
    set x [expr {max($x, $tap_x1)}]
  }
  if {$x < $mouth_x1} { [odb::dbBlockage_create [ord::get_db_block] $x $y0 $mouth_x1 $y1] setSoft }
}
