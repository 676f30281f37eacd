# Hold at the input pins of every macro at the FF corner, on the final parasitics

source flow/settings.tcl
set report_file [setting MACRO_HOLD_REPORT $result_dir/macro_hold.txt]
set macro_count [setting MACRO_HOLD_COUNT 14]
set spef_file $result_dir/${design}_fast.spef
set scenes {fast shift_fast}

foreach file [list $result_dir/final.odb $spef_file $sdc_file] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Macros and routed nets of the database
read_db $result_dir/final.odb
set block [ord::get_db_block]
set macros {}
set routed_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend routed_nets [string map {\\ {}} [$net getName]]
  }
}
if {[llength $macros] != $macro_count} {
  fail "final.odb holds [llength $macros] macros, not $macro_count"
}

# A routed net missing from the SPEF would be timed without wire
set handle [open $spef_file]
set names [dict create]
set spef_nets [dict create]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] ne "*"} {
    continue
  }
  if {[string match {\*D_NET *} $line]} {
    set net [lindex [split $line] 1]
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set spef_nets [string map {\\ {}} $net] 1
  } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  }
}
close $handle
set missing {}
foreach net $routed_nets {
  if {![dict exists $spef_nets $net]} {
    lappend missing $net
  }
}
if {[llength $missing]} {
  error "$spef_file lacks [llength $missing] of [llength $routed_nets] routed nets, first [lindex $missing 0]"
}

# FF corner of both modes, the port budgets placed again on the extracted
# tree. Only the FF scenes get parasitics and are reported, so the timer's
# warning that the other nets have none concerns the slow scenes.
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode
foreach scene $scenes {
  read_spef -corner $scene $spef_file
}
source $sdc_file
add_shift_mode

proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Early and late arrival of a clock's rising edge at a pin, in ps; empty where it doesn't reach
proc arrival {pin scene clock} {
  set text [report_text {report_arrival -scene $scene -digits 2 $pin}]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Worst hold path of every data input pin in each scene
set rows {}
set macro_rows {}
set worst_all ""
foreach inst $macros {
  set cell [sta::db_inst_to_sta $inst]
  set macro [get_full_name $cell]
  set master [[$inst getMaster] getName]
  set groups [dict create]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins $macro/[$mterm getName]]
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
      continue
    }
    dict lappend groups [regsub {\[[0-9]+\]$} [$mterm getName] {}] [list $pin [$iterm getNet]]
  }
  if {[llength $clock_pins] != 1} {
    fail "$macro has [llength $clock_pins] clock pins"
    continue
  }
  set clock_pin [lindex $clock_pins 0]
  set clock_fast [arrival $clock_pin fast clk]
  if {$clock_fast eq ""} {
    fail "$macro: clk does not reach [get_full_name $clock_pin] at fast"
    continue
  }
  if {![dict size $groups]} {
    fail "$macro has no data input"
  }

  set launches {}
  foreach group [lsort [dict keys $groups]] {
    set worst ""
    set timed 0
    foreach item [dict get $groups $group] {
      lassign $item pin net
      set pin_name [get_full_name $pin]
      if {$net eq "NULL"} {
        fail "$pin_name is not connected"
        continue
      }
      set untimed {}
      foreach scene $scenes {
        set paths [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
          lappend untimed $scene
          continue
        }
        # One path a path group, so the worst of them
        set path [lindex $paths 0]
        foreach other [lrange $paths 1 end] {
          if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
          }
        }
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        if {$scene eq "fast" && ![get_property $start is_port]} {
          lappend launches [list $start [get_name [get_property $path startpoint_clock]]]
        }
        if {$worst eq "" || $slack < [dict get $worst slack]} {
          set worst [dict create slack $slack scene $scene pin $pin_name start $start \
            launch_clock [get_name [get_property $path startpoint_clock]] \
            capture_clock [get_name [get_property $path endpoint_clock]] arrival [get_property $path arrival]]
        }
      }
      if {[llength $untimed]} {
        fail "$pin_name has no hold check in [join $untimed { and }]"
      } else {
        incr timed
      }
    }
    set row [dict create macro $macro group $group pins [llength [dict get $groups $group]] timed $timed]
    if {$worst eq ""} {
      fail "$macro $group: no pin is timed"
      lappend rows $row
      continue
    }

    # Clock arrivals of the worst path: early at the launch, late at the macro
    set start [dict get $worst start]
    set scene [dict get $worst scene]
    set launch ""
    set launch_name "port [get_full_name $start]"
    if {![get_property $start is_port]} {
      set launch_cell [get_property $start instance]
      set launch_name [get_full_name $launch_cell]
      set launch_pin [lindex [get_pins -of_objects $launch_cell -filter "is_register_clock"] 0]
      if {$launch_pin ne ""} {
        set launch [lindex [arrival $launch_pin $scene [dict get $worst launch_clock]] 0]
      }
    }
    set capture [lindex [arrival $clock_pin $scene [dict get $worst capture_clock]] 1]
    if {$capture eq ""} {
      fail "$macro $group: no arrival of [dict get $worst capture_clock] at [get_full_name $clock_pin]"
    }
    dict set row worst $worst
    dict set row launch $launch
    dict set row launch_name $launch_name
    dict set row capture $capture
    lappend rows $row
    if {[dict get $worst slack] < 0} {
      fail [format "%s %s: hold slack %.1f ps at %s in %s" $macro $group [dict get $worst slack] [dict get $worst pin] \
        [dict get $worst scene]]
    }
    if {$worst_all eq "" || [dict get $worst slack] < [dict get $worst_all slack]} {
      set worst_all [dict merge $worst [dict create group $group]]
    }
  }

  # The registers that launch into the macro, each once, at fast
  set launch_early {}
  set launch_clocks {}
  foreach item [lsort -unique $launches] {
    lassign $item start clock
    set pin [lindex [get_pins -of_objects [get_property $start instance] -filter "is_register_clock"] 0]
    if {$pin eq ""} {
      continue
    }
    set times [arrival $pin fast $clock]
    if {$times ne ""} {
      lappend launch_early [lindex $times 0]
      lappend launch_clocks $clock
    }
  }
  lappend macro_rows [dict create macro $macro master $master clock $clock_fast launch $launch_early \
    clocks [lsort -unique $launch_clocks]]
}

# Report
set out [open $report_file w]
puts $out "Hold at the macro inputs of $result_dir/final.odb, from checks/macro_hold.tcl (make macro-hold)"
puts $out ""
puts $out "Scenes [join $scenes { and }] (FF corner, func and shift modes) on $spef_file."
puts $out "Each pin group shows its worst hold slack over its pins and both scenes, with that pin and scene. Launch"
puts $out "is the early clock arrival at the register that launches the worst path, Clock the late arrival at the"
puts $out "macro's clock pin, and Data the path's arrival less Launch, in ps. The slack holds the timer's credit for"
puts $out "the common clock path, which the two arrivals leave out."
puts $out ""
puts $out [format "%-34s %-8s %7s %7s %-10s %-12s %7s %7s %6s  %s" Macro Group Timed Slack Scene "Worst pin" Launch Clock Data \
  "Launch register"]
foreach row $rows {
  dict with row {
    if {![dict exists $row worst]} {
      puts $out [format "%-34s %-8s %7s %7s" $macro $group $timed/$pins none]
      continue
    }
    set worst_pin [lindex [split [dict get $worst pin] /] end]
    set launch_text [expr {$launch eq "" ? "-" : [format %.1f $launch]}]
    set capture_text [expr {$capture eq "" ? "-" : [format %.1f $capture]}]
    set data_text [expr {$launch eq "" ? "-" : [format %.1f [expr {[dict get $worst arrival] - $launch}]]}]
    puts $out [format "%-34s %-8s %7s %7.1f %-10s %-12s %7s %7s %6s  %s (%s)" $macro $group $timed/$pins \
      [dict get $worst slack] [dict get $worst scene] $worst_pin $launch_text $capture_text $data_text $launch_name \
      [dict get $worst launch_clock]]
  }
}

puts $out ""
puts $out "Clock arrival at fast (func mode): early and late at each macro's clock pin, and the early arrival at the"
puts $out "registers that launch the worst path of each of its input pins (lowest, median, highest), with their"
puts $out "clocks. Skew is the median launch less the macro's late arrival (below 0: the macro's clock comes later)."
puts $out [format "%-34s %-17s %7s %7s %9s %7s %7s %7s %7s  %s" Macro Master "Early" "Late" Registers Lowest Median \
  Highest Skew Clocks]
foreach row $macro_rows {
  dict with row {
    lassign $clock early late
    if {![llength $launch]} {
      puts $out [format "%-34s %-17s %7.1f %7.1f %9d" $macro $master $early $late 0]
      continue
    }
    set sorted [lsort -real $launch]
    puts $out [format "%-34s %-17s %7.1f %7.1f %9d %7.1f %7.1f %7.1f %7.1f  %s" $macro $master $early $late \
      [llength $launch] [lindex $sorted 0] [median $launch] [lindex $sorted end] [expr {[median $launch] - $late}] \
      [join $clocks ,]]
  }
}

if {$worst_all eq ""} {
  fail "no macro input is timed"
}
puts $out ""
foreach message $failures {
  puts $out "FAIL  $message"
  puts "FAIL  $message"
}
if {[llength $failures]} {
  puts $out "failures: [llength $failures]"
} else {
  set summary [format "PASS  %d macros, %d pin groups, worst hold slack %.1f ps at %s in %s" [llength $macro_rows] \
    [llength $rows] [dict get $worst_all slack] [dict get $worst_all pin] [dict get $worst_all scene]]
  puts $out $summary
  puts $summary
}
close $out
puts "macro hold: $report_file"
exit [expr {[llength $failures] > 0}]
