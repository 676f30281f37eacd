# Global and detailed routing, antennas and fill
source flow/settings.tcl
read_db [setting ROUTE_START $result_dir/cts.odb]
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode

# Global route. Without -allow_congestion any overflow left stops the stage,
# after the congestion report is written.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $result_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "after global route"

# Slew and load repair on the global routes, which are then updated where it
# changed nets. Setup meets here with some 25 ps in hand. Setup repair is left
# out, since on global routes it also pads hold, against estimates that the
# extracted wires then overturn.
global_route -start_incremental
repair_design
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

# Hold, repaired only here. The routed layout is extracted as sign-off
# extracts it, and the port budgets are placed again on the extracted clock
# tree. The tools include keeps the repair to the endpoints under the margin.
# The new buffers and the cells that they push aside are then routed.
write_db $result_dir/routed.odb
write_def $result_dir/routed.def
set ::env(EXTRACT_DEF) $result_dir/routed.def
set ::env(EXTRACT_SPEF) $result_dir/routed.spef
exec {*}$::env(PNR_EXTRACTOR) flow/extract.tcl > $result_dir/routed_extract.log 2>@1
read_spef $result_dir/routed.spef
source $sdc_file
add_shift_mode
report_corners "after detailed route"
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}[setting HOLD_REPAIR_OPTIONS {}]
detailed_placement
global_route -end_incremental

# Hold as the repair leaves it, for the comparison with sign-off that sets the margin
write_hold_slacks $result_dir/hold_repaired.tsv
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
