# Every pin's worst setup and hold slack over the scenes, and each scene's
# worst slack, of one layout with its extracted parasitics. Run on release 1.3
# and on release 1.4 for the comparison in flow/metal_timing.py.
source flow/settings.tcl
set layout_def [setting METAL_SLACKS_DEF build/spares/pnr/labasa_pnc.def]
set spef_dir [setting METAL_SLACKS_SPEF_DIR build/spares/pnr]
set out [setting METAL_SLACKS_OUT build/metal/pnr/slacks_before.txt]
set paths_pins [setting METAL_SLACKS_PATHS ""]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $spef_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode

set channel [open $out w]
foreach scene [sta::scenes] {
  puts $channel [format "scene %s %.3f %.3f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
foreach pin [get_pins *] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {abs($setup) < 1e20 || abs($hold) < 1e20} {
    puts $channel [format "pin %s %.3f %.3f" [get_full_name $pin] $setup $hold]
  }
}
close $channel

# The paths through the changed pins, by name, at every scene
if {$paths_pins ne ""} {
  set listing [open $paths_pins]
  set names {}
  while {[gets $listing line] >= 0} {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend names [string trim $line]
    }
  }
  close $listing
  set report [file rootname $out]_paths.rpt
  set channel [open $report w]
  foreach name $names {
    set pin [get_pins $name]
    foreach scene [sta::scenes] {
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes [$scene name] -through $pin -group_path_count 1]
        if {[llength $paths] == 0} {
          puts $channel [format "%-60s %-11s %s none" $name [$scene name] $side]
          continue
        }
        set path [lindex $paths 0]
        puts $channel [format "%-60s %-11s %s %9.2f %s -> %s" $name [$scene name] $side \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $channel
}
