# Macro clock gates: where each one stands and the slack of its enable
#
# On the placed database (MACRO_GATES_STAGE placed) the slow corner is timed
# with ideal clocks and placement parasitics, as the placement stage sees it.
# On the final database the slow and fast corners are timed on the extracted
# parasitics with the tree built. It fails where a macro has no gate ahead of
# its clock pin, where an enable has no timed path, or where a slack is negative.

source flow/settings.tcl
set stage [setting MACRO_GATES_STAGE final]
set report_file [setting MACRO_GATES_REPORT $result_dir/macro_gates_$stage.txt]
set macro_count 14

read_db $result_dir/$stage.odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {$stage eq "placed"} {
  source flow/load_timing.tcl
  estimate_parasitics -placement
  # One corner and no scenes here
  set checks {{{} max}}
} else {
  source flow/corners.tcl
  set ::clock_tree_built 1
  source $sdc_file
  foreach scene {slow fast} {
    read_spef -corner $scene $result_dir/${design}_$scene.spef
  }
  set checks {{slow max} {fast min}}
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The gate that drives each macro's clock pin, through any buffers of the tree
set rows {}
set failed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gate ""
  set net [$clock_pin getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate $driver
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  if {$gate eq ""} {
    puts "FAIL  [$inst getName]: no clock gate ahead of its clock pin"
    incr failed
    continue
  }
  lassign [center [$clock_pin getBBox]] pin_x pin_y
  lassign [center [$gate getBBox]] gate_x gate_y
  set distance [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / $dbu}]
  set enable [get_pins [$gate getName]/ENA]
  set figures {}
  foreach check $checks {
    lassign $check scene side
    set path [find_timing_paths -to $enable -path_delay $side {*}[expr {$scene eq "" ? "" : "-scenes $scene"}]]
    if {![llength $path]} {
      puts "FAIL  [$gate getName]/ENA: no $side path"
      incr failed
      lappend figures "" ""
      continue
    }
    set slack [get_property $path slack]
    if {$slack < 0} {
      puts [format "FAIL  %s/ENA: %s slack %.1f ps" [$gate getName] $side $slack]
      incr failed
    }
    lappend figures [format "%.1f" $slack] [get_full_name [get_property [get_property $path startpoint] instance]]
  }
  lappend rows [list [$inst getName] [$gate getName] [format "%.1f" $distance] {*}$figures]
}

set out [open $report_file w]
puts $out "# Macro clock gates on the $stage database of $result_dir: Manhattan distance from the gate to the"
puts $out "# macro's clock pin, and the enable's setup slack at SS[expr {$stage eq "final" ? " and hold slack at FF" : ""}], in ps"
set header "macro\tgate\tdistance_um\tsetup_ss_ps\tsetup_from"
if {$stage eq "final"} {
  append header "\thold_ff_ps\thold_from"
}
puts $out $header
foreach row [lsort -index 0 $rows] {
  puts $out [join $row "\t"]
}
close $out
puts "wrote $report_file"

if {[llength $rows] != $macro_count} {
  puts "FAIL  [llength $rows] macros with a gate, $macro_count expected"
  incr failed
}
if {$failed} {
  puts "FAIL  macro gates: $failed failures"
  exit 1
}
puts "PASS  macro gates: $macro_count gates, every enable timed with positive slack"
