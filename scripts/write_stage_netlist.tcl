read_db $::env(STAGE_ODB)

# The scan ports stay on, unlike in the netlist of the equivalence check.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
