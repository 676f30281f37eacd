# Hand-off views of the routed block, one timing corner a session
source flow/settings.tcl
set corner [setting VIEW_CORNER slow]
set views_dir [setting VIEWS_DIR build/views]

# Cells of this corner only, at the thresholds of the layout. A second corner
# in the session would lend the model its clock-to-output delays.
set process [dict get {slow SS typical TT fast FF} $corner]
set corner_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                 OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                 SEQ_${vt}_${process}_nldm_220123.lib} {
    lappend corner_libs $kit_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $result_dir/final.odb

# The typical corner has no extraction of its own and takes the slow one
set extraction [dict get {slow slow typical slow fast fast} $corner]
read_spef $result_dir/${design}_$extraction.spef

# Without the port drivers, which the model would count into every arc
set ::without_port_drivers 1
set ::clock_tree_built 1
read_sdc $sdc_file
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# Abstract, once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
