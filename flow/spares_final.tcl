# Release 1.3's final layout: the spliced DEF filled again, written, extracted
# as sign-off extracts it and timed at every scene against release 1.2
source flow/settings.tcl
set spare_dir [setting SPARE_PNR_RESULTS build/spares/pnr]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $spare_dir/spliced.def
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode
set block [ord::get_db_block]

# Fill in the gaps that the spares left; taps stay as they are
set fill_before 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill_before
  }
}
set fill_cells {}
foreach vt {L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells

# A DEF carries no connection rules, so the new fill gets its supplies here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
set fill_after 0
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill_after
  } elseif {[regexp {^spare_\d+_} $name]} {
    $inst setDoNotTouch 1
    lappend spares $inst
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spares: [llength $spares] spare and tie cells, [expr {$fill_after - $fill_before}] fill cells added"

write_db $spare_dir/final.odb
write_def $spare_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $spare_dir/$design.v

# Every start pin's worst setup and hold slack over the scenes, skipping
# unconstrained ones, keyed by the timer's name
proc start_pin_slacks {} {
  set slacks {}
  foreach pin [get_pins *] {
    set cell [get_full_name [$pin instance]]
    if {[string match spare_* $cell]} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {abs($setup) < 1e20 || abs($hold) < 1e20} {
      dict set slacks [get_full_name $pin] [list $setup $hold $cell]
    }
  }
  return $slacks
}

# Release 1.2's parasitics on the same netlist, for the figures before
set start_spef_dir [setting SPARE_START_SPEF_DIR build/eco/pnr]
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $start_spef_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode
set start_slacks [start_pin_slacks]

# Parasitics as sign-off extracts them
set ::env(EXTRACT_DEF) $spare_dir/$design.def
set ::env(EXTRACT_SPEF) [list $spare_dir/${design}_slow.spef $spare_dir/${design}_fast.spef]
exec {*}$::env(PNR_EXTRACTOR) flow/extract.tcl > $spare_dir/final_extract.log 2>@1
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $spare_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode
report_corners "release 1.3"

# Worst slack at every scene and through the spares' neighbours, before and after
set before {}
set channel [open $spare_dir/before_timing.txt]
while {[gets $channel line] >= 0} {
  lassign $line scene setup hold
  dict set before $scene [list $setup $hold]
}
close $channel
set timing_rows {}
set timing_loss 0.0
foreach scene [sta::scenes] {
  set name [$scene name]
  if {![dict exists $before $name]} {
    error "Spares: no release 1.2 timing for $name"
  }
  lassign [dict get $before $name] setup_before hold_before
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  set timing_loss [expr {max($timing_loss, $setup_before - $setup, $hold_before - $hold)}]
  lappend timing_rows [format "%-11s %9.2f %9.2f %9.2f %9.2f" $name $setup_before $setup $hold_before $hold]
}

source flow/spare_paths.tcl
set neighbours {}
set channel [open $spare_dir/before_neighbours.txt]
set worst_before {}
set pins_before {}
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    worst { dict set worst_before "[lindex $line 1] [lindex $line 2]" [lindex $line 3] }
    pin   { dict set pins_before [lindex $line 1] [lrange $line 2 3] }
  }
}
close $channel
set channel [open $spare_dir/neighbours.txt]
set cell_names {}
while {[gets $channel line] >= 0} {
  lappend cell_names [lindex $line 0]
}
close $channel
write_neighbour_slacks $cell_names $spare_dir/after_neighbours.txt
set channel [open $spare_dir/after_neighbours.txt]
set neighbour_rows {}
set max_pin_loss [setting SPARE_MAX_LOSS 1.0]
set neighbour_loss 0.0
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    worst {
      set key "[lindex $line 1] [lindex $line 2]"
      lappend neighbour_rows [format "%-11s %-5s %9.2f %9.2f" {*}$key [dict get $worst_before $key] [lindex $line 3]]
    }
    pin {
      lassign [lrange $line 1 3] pin setup hold
      if {[dict exists $pins_before $pin]} {
        lassign [dict get $pins_before $pin] setup_before hold_before
        # Unconstrained pins read infinite on both sides
        set loss 0.0
        foreach before [list $setup_before $hold_before] after [list $setup $hold] {
          if {abs($before) < 1e20 && abs($after) < 1e20} {
            set loss [expr {max($loss, $before - $after)}]
          }
        }
        set neighbour_loss [expr {max($neighbour_loss, $loss)}]

      }
    }
  }
}
close $channel

# A start pin that lost more than the allowed slack is charged to the cluster
# nearest its cell, which moves in the next round
set centers {}
set channel [open $spare_dir/clusters.txt]
while {[gets $channel line] >= 0} {
  if {![string match #* $line]} {
    lassign $line cluster_index kind x y
    lappend centers [list $cluster_index [expr {$x * [$block getDbUnitsPerMicron]}] [expr {$y * [$block getDbUnitsPerMicron]}]]
  }
}
close $channel
set final_slacks [start_pin_slacks]
set costly {}
set pin_loss 0.0
set pin_loss_name ""
set losing_pins 0
dict for {pin before_figures} $start_slacks {
  if {![dict exists $final_slacks $pin]} {
    error "Spares: start pin $pin has no timing on release 1.3"
  }
  lassign $before_figures setup_before hold_before cell
  lassign [dict get $final_slacks $pin] setup hold
  set loss 0.0
  foreach before [list $setup_before $hold_before] after [list $setup $hold] {
    if {abs($before) < 1e20 && abs($after) < 1e20} {
      set loss [expr {max($loss, $before - $after)}]
    }
  }
  if {$loss > $pin_loss} {
    set pin_loss $loss
    set pin_loss_name $pin
  }
  if {$loss <= $max_pin_loss} {
    continue
  }
  incr losing_pins
  set box [[sta::sta_to_db_inst [[get_pins $pin] instance]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach center $centers {
    lassign $center cluster_index center_x center_y
    set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $cluster_index]
    }
  }
  dict set costly [lindex $nearest 1] 1
}

# Leakage of the spares and of the whole block at the slow corner
report_power -scene slow > $spare_dir/power_slow.rpt
report_power -scene slow -instances [get_cells spare_*] > $spare_dir/power_spares_slow.rpt

set channel [open $spare_dir/spares.rpt w]
puts $channel "Spare cells of release 1.3 on release 1.2's routed layout"
puts $channel ""
set counts {}
foreach inst $spares {
  dict incr counts [[$inst getMaster] getName]
}
puts $channel [format "%-24s %6s" Master Cells]
foreach master [lsort [dict keys $counts]] {
  puts $channel [format "%-24s %6d" $master [dict get $counts $master]]
}
puts $channel [format "%-24s %6d" All [llength $spares]]
puts $channel ""
set placed [open $spare_dir/placed.txt]
puts $channel [string trim [read $placed]]
close $placed
puts $channel [format "fill_added %d" [expr {$fill_after - $fill_before}]]
puts $channel ""
puts $channel "Worst slack, ps, release 1.2 then 1.3"
puts $channel [format "%-11s %9s %9s %9s %9s" Scene "Setup" "" "Hold" ""]
foreach row $timing_rows {
  puts $channel $row
}
puts $channel [format "largest loss %.2f ps" $timing_loss]
puts $channel ""
puts $channel "Worst path through the cells beside a spare, ps, release 1.2 then 1.3"
foreach row $neighbour_rows {
  puts $channel $row
}
puts $channel [format "largest loss at a neighbour's pin %.2f ps" $neighbour_loss]
puts $channel ""
puts $channel [format "Start pins timed %d, largest loss %.2f ps at %s" [dict size $start_slacks] $pin_loss $pin_loss_name]
puts $channel [format "pins losing more than %.1f ps: %d, charged to %d clusters" $max_pin_loss $losing_pins [dict size $costly]]
close $channel

# Clusters to move in another round
set channel [open $spare_dir/costly.txt w]
foreach cluster_index [lsort -integer [dict keys $costly]] {
  puts $channel $cluster_index
}
close $channel
puts [read [open $spare_dir/spares.rpt]]
