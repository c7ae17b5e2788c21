# ============================================================================
# timing_model.tcl : Liberty model of the placed partition, one corner
# ============================================================================

source flow/common/procs.tcl

set corner $::env(CORNER)

# Only this corner's Liberty is loaded, because with several loaded every
# model gets the slow clock-to-output.
read_db $build/8_place.odb
read_corner $corner

# Models are written without input drivers, which write_timing_model would
# count into every arc, and without derates, which the top applies itself.
set ::timing_model 1
read_sdc flow/$level/func.sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
foreach master $macro_masters {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.0 -cell_delay [get_lib_cells */$master]
}

source $kit/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
puts "views: $build/views/${level}_$corner.lib"
