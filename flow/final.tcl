# Final views: DEF, netlist, parasitics and timing on them
source flow/settings.tcl
read_db $result_dir/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode

# Layout and netlist, written before extraction, which drops the router's
# patches. The netlist leaves out cells without logic.
write_db $result_dir/final.odb
write_def $result_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $result_dir/$design.v

# Parasitics as sign-off extracts them, one extraction under each corner's name
set ::env(EXTRACT_DEF) $result_dir/$design.def
set ::env(EXTRACT_SPEF) [list $result_dir/${design}_slow.spef $result_dir/${design}_fast.spef]
exec {*}$::env(PNR_EXTRACTOR) flow/extract.tcl > $result_dir/final_extract.log 2>@1

# Timing on the extracted parasitics, each corner from its own file
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $result_dir/${design}_[regsub {^shift_} $scene {}].spef
}

# Port budgets placed again on the extracted clock tree, as sign-off places them
source $sdc_file
add_shift_mode
report_corners "routed, extracted"
report_clock_latency -scenes slow
report_check_types -max_delay -violators -scenes slow -format end
report_check_types -min_delay -violators -format end
report_check_types -removal -violators -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
