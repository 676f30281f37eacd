# Global and detailed routing, antennas and fill
source flow/settings.tcl
read_db $result_dir/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode

# Global route. Without -allow_congestion any overflow left stops the stage,
# after the congestion report is written.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $result_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "after global route"

# Repair on the global routes, which are then updated where it changed nets
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $result_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_corners "after repair on global routes"

# Antennas
check_antennas
repair_antennas

# Detailed route
detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Hold on the extracted wires: the routes change the clock network's delays
# by up to 20 ps, so hold is repaired once more and the changed nets routed again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/route_extracted.spef
read_spef $result_dir/route_extracted.spef
report_corners "after detailed route"
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $result_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Filler cells, joined to the supplies. Decap cells are left out: placed
# after routing they can break spacing to the wires.
set fill_cells {}
foreach vt {L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $result_dir/route.odb
write_def $result_dir/route.def
