# Repair at the slow corner and legal placement
source flow/settings.tcl
read_db $result_dir/scan_stitch.odb
source flow/load_timing.tcl

# A buffer at every port that switches. test_mode is held by case analysis, which
# buffer_ports skips, so it gets its own.
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name test_mode_buffer -net_name test_mode_buffered
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $result_dir/placed_timing.rpt w]
puts $report "func mode, slow corner (SS 0.63 V 100 C), ideal clocks, placement parasitics"
puts $report "derates: [expr {100 * $ocv_derate}]% on cells and wires, [expr {100 * $macro_derate}]% on the SRAMs"
puts $report [format "wns %.1f ps" [sta::worst_slack -max]]
puts $report [format "tns %.1f ps" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $result_dir/placed_timing.rpt
report_design_area

write_db $result_dir/placed.odb
write_def $result_dir/placed.def
