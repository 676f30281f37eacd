# Slack of the paths through the start cells beside the spares: the worst
# path at each scene, and each pin's worst setup and hold slack
proc write_neighbour_slacks {names file_name} {
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "spare paths: [llength $cells] of [llength $names] neighbour cells found"
  }
  set pins [get_pins -of_objects $cells]
  set channel [open $file_name w]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes [$scene name] -through $pins -group_path_count 1]
      if {[llength $paths] == 0} {
        close $channel
        error "spare paths: no $side path through the neighbours at [$scene name]"
      }
      set path [lindex $paths 0]
      puts $channel [format "worst %s %s %.2f %s" [$scene name] $side [get_property $path slack] \
                       [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold]} {
      puts $channel [format "pin %s %.2f %.2f" [get_full_name $pin] $setup $hold]
    }
  }
  close $channel
}
