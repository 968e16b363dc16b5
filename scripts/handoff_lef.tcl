source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The abstract keeps every shape as drawn. Bloating the layers in use would cover the reserved M7 bands,
# which the chip's router must see open.
write_abstract_lef $::env(HANDOFF_LEF)
puts "handoff lef: $::env(DESIGN_NAME) written to $::env(HANDOFF_LEF)"
