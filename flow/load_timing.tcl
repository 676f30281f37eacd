# Timing set-up for the placement stages: slow corner, func mode

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# On-chip variation on cells and wires
set_timing_derate -early [expr {1 - $ocv_derate}]
set_timing_derate -late [expr {1 + $ocv_derate}]

# The SRAMs have a single typical view, so they get a wider margin
foreach master $macro_masters {
  set_timing_derate -early [expr {1 - $macro_derate}] -cell_delay [get_lib_cells */$master]
  set_timing_derate -late [expr {1 + $macro_derate}] -cell_delay [get_lib_cells */$master]
  set_timing_derate -early [expr {1 - $macro_derate}] -cell_check [get_lib_cells */$master]
  set_timing_derate -late [expr {1 + $macro_derate}] -cell_check [get_lib_cells */$master]
}
