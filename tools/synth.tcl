# ARGUMENTS
lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]

# LIBRARIES
# Slow corner, three thresholds. The first file sets the time unit (ps), so the SRAMs, in ns, come last.
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
  read_lef $platform/lef/$macro.lef
}

# CELLS
# Flops without a scan twin (DFFHQx4 has Q, DFFASRHQN an asynchronous reset) are barred, as are scan flops
# and latches, which only scan insertion places. Clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# DESIGN
set_thread_count $threads
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_clock_gating -off
set_keep_registers
set boxes [concat {*}[lmap box $blackboxes { list -blackbox $box }]]
# SYNTH_DEFINES: NAME=VALUE words for the sources, such as the tree depth of a derivative.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top -unit_per_file {*}$defines {*}$boxes {*}$sources
link_design
read_sdc -read_dir /opt/signoff $sdc

# A clock gate that is always open would be swept away, and scan needs every gate.
set gates [get_cells -hier -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/synth.v
