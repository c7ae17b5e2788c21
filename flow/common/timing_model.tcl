# ============================================================================
# timing_model.tcl : Liberty model of the routed partition, one corner
# ============================================================================

source flow/common/procs.tcl

set corner $::env(CORNER)

# Only this corner's Liberty is loaded, because with several loaded every
# model gets the slow clock-to-output.
read_db $build/final.odb
read_corner $corner

# Models are written without input drivers, which write_timing_model would
# count into every arc, and without derates, which the top applies itself.
# The clock is propagated, so every arc carries the routed tree's latency.
set ::timing_model 1
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
foreach master $macro_masters {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */$master]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
puts "views: $build/views/${level}_$corner.lib"
