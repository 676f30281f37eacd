# Slack of the paths that the function ECO touched: into the changed registers,
# out of the new ones, and through every new gate, at each scene
source flow/settings.tcl
set eco_dir [setting ECO_PNR_RESULTS build/eco/pnr]
set report_file [setting ECO_PATHS_REPORT $eco_dir/eco_paths.txt]
read_db $eco_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $eco_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode
source [setting ECO_CONES build/eco/cones.tcl]

# Changed registers by their layout names, and the new gates
set registers {}
set register_names [lmap register $eco_registers {regsub {\$_[A-Z0-9_]+_$} [lindex $register 1] {}}]
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {}] in $register_names && [regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend registers [$inst getName]
  }
}
if {[llength $registers] != [llength $eco_registers]} {
  error "eco_paths: [llength $registers] of [llength $eco_registers] changed registers found"
}
set d_pins [get_pins [lmap name $registers {string cat $name /D}]]
set new_registers [lmap register $eco_registers {
  set name [lindex $register 0]
  expr {[llength [get_cells -quiet $name]] ? $name : [continue]}
}]
set new_gates [get_cells eco_*]
if {[llength $new_gates] == 0} {
  error "eco_paths: no new gate found"
}

proc worst {side scene args} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] \
            [get_full_name [get_property $path endpoint]]]
}

set channel [open $report_file w]
puts $channel "# Written by checks/eco_paths.tcl on $eco_dir/final.odb with its extracted parasitics"
puts $channel [format "%-11s %-32s %10s  %s" Scene Paths "Slack ps" "Worst endpoint"]
foreach scene {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach {label selection} [list "$check into changed registers" [list -to $d_pins] \
                                 "$check through new gates" [list -through [get_pins -of_objects $new_gates]] \
                                 "$check from new registers" [list -from [get_cells $new_registers]]] {
      lassign [worst $side $scene {*}$selection] slack endpoint
      if {$slack eq ""} {
        error "eco_paths: no $label path at $scene"
      }
      puts $channel [format "%-11s %-32s %10s  %s" $scene $label $slack $endpoint]
    }
  }
}
close $channel
puts [read [open $report_file]]
