# Release 1.4's final layout: the spliced DEF written as the final database,
# DEF and netlist, and extracted as sign-off extracts it. No cell is placed,
# moved or filled here.
source flow/settings.tcl
set metal_dir [setting METAL_PNR_RESULTS build/metal/pnr]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $metal_dir/spliced.def
set block [ord::get_db_block]
check_placement -verbose
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $metal_dir/final.odb
write_def $metal_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $metal_dir/$design.v

set ::env(EXTRACT_DEF) $metal_dir/$design.def
set ::env(EXTRACT_SPEF) [list $metal_dir/${design}_slow.spef $metal_dir/${design}_fast.spef]
exec {*}$::env(PNR_EXTRACTOR) flow/extract.tcl > $metal_dir/final_extract.log 2>@1
