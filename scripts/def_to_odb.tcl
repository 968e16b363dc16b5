# A DEF of the layout tool, with the platform's and the given LEFs, as a database that the open timer and
# the drop analysis read (the layout tool's own databases are of a newer schema). Used for grid trials on
# a floorplan: scripts/top_drop.py reads RUN/layout/final.odb.
#
# DEF_IN      the DEF
# DEF_LEFS    further LEFs, such as the partitions' views
# ODB_OUT     the database to write
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x128 fakeram_256x64} { read_lef $platform/$macro.lef }
foreach lef $::env(DEF_LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
