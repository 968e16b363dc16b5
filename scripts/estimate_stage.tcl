foreach lib $::env(STAGE_LIBS) { read_liberty $lib }
read_db $::env(STAGE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# WIRE ESTIMATES
# One SPEF from the placement serves both corners.
estimate_parasitics -placement -spef_file $::env(STAGE_OUT)/parasitics/SS.spef
file copy -force $::env(STAGE_OUT)/parasitics/SS.spef $::env(STAGE_OUT)/parasitics/FF.spef

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_OUT)/layout/final.v
