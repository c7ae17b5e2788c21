# ============================================================================
# abstract.tcl : LEF abstract of the routed partition
# ============================================================================

source flow/common/procs.tcl

read_db $build/final.odb
file mkdir $build/views

# The abstract blocks M1 to M6 over the whole core and keeps the M6
# supply pins and the signal pins.
write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
puts "views: $build/views/$level.lef"
