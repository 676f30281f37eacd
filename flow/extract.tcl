# Parasitics of a routed layout with the extractor that sign-off uses, for the
# hold repair and the final views
source flow/settings.tcl
set def_file [setting EXTRACT_DEF $result_dir/route.def]
set spef_files [setting EXTRACT_SPEF $result_dir/route.spef]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# The technology LEF gives the cut layers no resistance. The platform's RC file
# has one for each, in kilohms, which the database takes in ohms.
set tech [ord::get_db_tech]
set cuts 0
set channel [open $platform_dir/setRC.tcl r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "setRC.tcl names the cut layer $name, which the technology lacks"
    }
    $layer setResistance [expr {1000.0 * $kilohms}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}

# The kit has one set of extraction rules, so every corner gets this extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_file $spef_files {
  write_spef $spef_file
}
