# Worst hold slack of every endpoint in the flow's four scenes, for comparison with sign-off

source flow/settings.tcl
set table_file [setting HOLD_CORRELATION_TABLE $result_dir/hold_slacks.tsv]
set spef_dir [setting HOLD_CORRELATION_SPEF_DIR $result_dir]

# Routed signal nets, each of which must have parasitics in every file, or
# the timer would take it for a net without wire
read_db $result_dir/final.odb
set routed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend routed_nets [string map {\\ {}} [$net getName]]
  }
}

proc spef_nets {spef_file} {
  set handle [open $spef_file]
  set names [dict create]
  set nets [dict create]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set net [lindex [split $line] 1]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set nets [string map {\\ {}} $net] 1
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
  }
  close $handle
  return $nets
}

# Both modes at both corners, on the extracted parasitics, as the final stage sets them up
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode
foreach corner {slow fast} {
  set spef_file $spef_dir/${design}_$corner.spef
  if {![file readable $spef_file]} {
    error "no parasitics for the $corner corner: $spef_file"
  }
  set nets [spef_nets $spef_file]
  set missing {}
  foreach net $routed_nets {
    if {![dict exists $nets $net]} {
      lappend missing $net
    }
  }
  if {[llength $missing]} {
    error "$spef_file lacks [llength $missing] of [llength $routed_nets] routed nets, first [lindex $missing 0]"
  }
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $spef_file
  }
}

# Port budgets placed again on the extracted clock tree, as sign-off places them
source $sdc_file
add_shift_mode

write_hold_slacks $table_file
puts "hold slacks: $table_file"
