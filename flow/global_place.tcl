# Global placement
source flow/settings.tcl
read_db $result_dir/scan_swap.odb
source flow/load_timing.tcl

global_placement -timing_driven -density $place_density

write_db $result_dir/global_place.odb
write_def $result_dir/global_place.def
