# ECO on the routed block for the endpoints that miss their margin
source flow/settings.tcl
set eco_dir [setting ECO_RESULTS build/pnr_eco]
set eco_setup_margin [setting ECO_SETUP_MARGIN 0]
set eco_hold_margin [setting ECO_HOLD_MARGIN 0]
file mkdir $eco_dir

read_db $result_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode

set scenes {slow fast shift_slow shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $result_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode

# Endpoints with slack under the margin, as scene -> pin -> slack in ps
proc missing_endpoints {side margin} {
  global scenes
  set missing {}
  foreach scene $scenes {
    dict set missing $scene {}
    set path_ends [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
                     -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      set pin [get_full_name [get_property $path_end endpoint]]
      if {$slack < $margin && (![dict exists $missing $scene $pin] || $slack < [dict get $missing $scene $pin])} {
        dict set missing $scene $pin $slack
      }
    }
  }
  return $missing
}

proc miss_count {missing} {
  set pins {}
  dict for {scene ends} $missing {
    lappend pins {*}[dict keys $ends]
  }
  return [llength [lsort -unique $pins]]
}

# Worst slacks and missing endpoints of each scene, as table rows
proc timing_rows {setup_missing hold_missing} {
  set rows {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    lappend rows [format "%-12s %10.1f %8d %10.1f %8d" $name \
                    $setup [dict size [dict get $setup_missing $name]] \
                    $hold [dict size [dict get $hold_missing $name]]]
  }
  return $rows
}

# Master, place and pin nets of each cell, to find what a round changed
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend nets {}
      } else {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Violations in a router's report, which is empty when the layout is clean
proc violation_count {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "ECO: $file is not empty, yet no violation could be read from it"
  }
  return $count
}

report_corners "before the ECO"
set setup_missing [missing_endpoints max $eco_setup_margin]
set hold_missing [missing_endpoints min $eco_hold_margin]
set rows_before [timing_rows $setup_missing $hold_missing]
set setup_before $setup_missing
set hold_before $hold_missing
set misses [expr {[miss_count $setup_missing] + [miss_count $hold_missing]}]
puts "ECO: [miss_count $setup_missing] endpoints under the setup margin of $eco_setup_margin ps,\
  [miss_count $hold_missing] under the hold margin of $eco_hold_margin ps"

# The new wires of a round can leave a few endpoints under the margin that
# met it before, so a second round takes those
set eco_rounds [setting ECO_ROUNDS 2]
set block [ord::get_db_block]
set added {}
set round_rows {}
set route_violations 0
set round 0
while {$misses > 0 && $round < $eco_rounds} {
  incr round
  set setup_misses [miss_count $setup_missing]
  set hold_misses [miss_count $hold_missing]
  remove_fillers
  set state_before [cell_state]

  global_route -start_incremental
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  # Hold repair keeps to the missing endpoints only with an option of the
  # layout tool's own, given by the tools include; without it the repair also
  # pads endpoints that meet the margin narrowly
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[setting ECO_HOLD_OPTIONS {}]
  }

  # Unchanged cells are locked, so only new and resized cells move
  set state_repaired [cell_state]
  set locked {}
  dict for {name fields} $state_repaired {
    if {[dict exists $state_before $name] && [dict get $state_before $name] eq $fields} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Changed cells and the nets on their pins, before and after
  set state_after [cell_state]
  set new_cells 0
  set resized 0
  set moved 0
  set removed 0
  set touched_nets {}
  dict for {name fields} $state_before {
    if {![dict exists $state_after $name]} {
      incr removed
      lappend touched_nets {*}[lindex $fields 3]
      continue
    }
    set new_fields [dict get $state_after $name]
    if {$new_fields eq $fields} {
      continue
    }
    if {[lindex $new_fields 0] ne [lindex $fields 0]} {
      incr resized
    } elseif {[lrange $new_fields 1 2] ne [lrange $fields 1 2]} {
      incr moved
    } else {
      # Same cell in the same place: only the pins that changed net count
      foreach old_net [lindex $fields 3] new_net [lindex $new_fields 3] {
        if {$old_net ne $new_net} {
          lappend touched_nets $old_net $new_net
        }
      }
      continue
    }
    lappend touched_nets {*}[lindex $fields 3] {*}[lindex $new_fields 3]
  }
  dict for {name fields} $state_after {
    if {![dict exists $state_before $name]} {
      incr new_cells
      dict incr added [lindex $fields 0]
      lappend touched_nets {*}[lindex $fields 3]
    }
  }

  # Their old wires go, so that the router joins the pins where they now are
  set rerouted 0
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: $new_cells cells added, $resized resized, $moved moved, $removed removed,\
    wires of $rerouted nets taken off"
  global_route -end_incremental

  set drc_report $eco_dir/eco_drc.rpt
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set route_violations [violation_count $drc_report]

  # Filler cells as in the route stage
  set fill_cells {}
  foreach vt {L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # One extraction serves both corners, run as sign-off runs it, as in the final stage
  write_def $eco_dir/eco_round.def
  set ::env(EXTRACT_DEF) $eco_dir/eco_round.def
  set ::env(EXTRACT_SPEF) [list $eco_dir/eco_slow.spef $eco_dir/eco_fast.spef]
  exec {*}$::env(PNR_EXTRACTOR) flow/extract.tcl > $eco_dir/eco_extract.log 2>@1
  foreach scene $scenes {
    read_spef -corner $scene $eco_dir/eco_[regsub {^shift_} $scene {}].spef
  }
  source $sdc_file
  add_shift_mode
  report_corners "after ECO round $round"

  set setup_missing [missing_endpoints max $eco_setup_margin]
  set hold_missing [missing_endpoints min $eco_hold_margin]
  set left [expr {[miss_count $setup_missing] + [miss_count $hold_missing]}]
  lappend round_rows [format "%5d %7d %7d %7d %7d %7d %8d %10d %7d" $round $misses \
                        $new_cells $resized $moved $removed $rerouted $route_violations $left]
  set misses $left
}

if {$round == 0} {
  foreach corner {slow fast} {
    file copy -force $result_dir/${design}_$corner.spef $eco_dir/eco_$corner.spef
  }
}

# The whole layout against the rules, fillers included
set check_report $eco_dir/eco_check_drc.rpt
drt::check_drc -output_file $check_report
set check_violations [violation_count $check_report]

write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/eco.v

# Report
set rows_after [timing_rows $setup_missing $hold_missing]
set report [open $eco_dir/eco.rpt w]
puts $report "ECO on $result_dir/final.odb with its extracted parasitics"
puts $report "Margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps"
puts $report "Hold repair options: [setting ECO_HOLD_OPTIONS none]"
puts $report ""
puts $report [format "%-12s %10s %8s %10s %8s" Scene "setup ps" misses "hold ps" misses]
foreach title {Before After} rows [list $rows_before $rows_after] {
  puts $report $title
  foreach row $rows {
    puts $report $row
  }
}
puts $report ""
if {$round == 0} {
  puts $report "No endpoint misses a margin, so the database is written unchanged."
} else {
  puts $report [format "%5s %7s %7s %7s %7s %7s %8s %10s %7s" Round Misses Added Resized Moved Removed Rerouted Violations Left]
  foreach row $round_rows {
    puts $report $row
  }
  if {[dict size $added] > 0} {
    puts $report ""
    puts $report [format "%-28s %8s" "Cell added" Count]
    dict for {master count} $added {
      puts $report [format "%-28s %8d" $master $count]
    }
  }
}
puts $report ""
puts $report "Rule check of the written layout: $check_violations violations"
if {$misses > 0} {
  puts $report ""
  puts $report [format "%-5s %-10s %8s %10s  %s" Check Scene "Slack ps" "Before ps" "Endpoint under a margin"]
  foreach side {setup hold} after [list $setup_missing $hold_missing] before [list $setup_before $hold_before] {
    dict for {scene ends} $after {
      dict for {pin slack} $ends {
        set old_slack met
        if {[dict exists $before $scene $pin]} {
          set old_slack [format %.1f [dict get $before $scene $pin]]
        }
        puts $report [format "%-5s %-10s %8.1f %10s  %s" $side $scene $slack $old_slack $pin]
      }
    }
  }
}
close $report

if {$misses > 0 || $route_violations > 0 || $check_violations > 0} {
  error "ECO: $misses endpoints still miss a margin, the router left $route_violations violations\
    and the rule check found $check_violations"
}
puts "ECO: no endpoint misses a margin and the layout is clean"
