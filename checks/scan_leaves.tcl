# Scan links of a layout by where their two flops sit on the clock tree

# A report: it fails only where it can't trace a chain. The leaf of a flop is
# the cell that drives its clock pin, and its parent that leaf's own driver.
source flow/settings.tcl
set layout [setting SCAN_LEAVES_DB $result_dir/final.odb]
set report_file [setting SCAN_LEAVES_REPORT [file rootname $layout]_scan_leaves.txt]
read_db $layout
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Chains, traced back from each scan_out through buffers to the flop whose QN
# drives it, and on to scan_in
set chains {}
set flop_count 0
foreach inst [$block getInsts] {
  incr flop_count [is_scan_flop $inst]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  while {1} {
    if {[llength [$net getBTerms]] && [string match "scan_in*" [[lindex [$net getBTerms] 0] getName]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "chain $chain breaks at net [$net getName] after [llength $flops] flops"
    }
    if {[is_scan_flop $driver]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set net [input_net $driver]
    } else {
      error "chain $chain runs into [[$driver getMaster] getName] [$driver getName]"
    }
    if {$net eq "NULL" || [llength $flops] > $flop_count} {
      error "chain $chain can't be traced past [llength $flops] flops"
    }
  }
  lappend chains [lreverse $flops]
}

# Each link by the relation of its two leaves
proc leaf_of {flop} {
  return [driver_of [[$flop findITerm CLK] getNet]]
}
proc parent_of {leaf} {
  if {$leaf eq ""} {
    return ""
  }
  return [driver_of [input_net $leaf]]
}
set counts [dict create same 0 sibling 0 other 0]
set chained 0
set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set launch_leaf [leaf_of $launch]
    set capture_leaf [leaf_of $capture]
    if {$launch_leaf eq $capture_leaf} {
      dict incr counts same
    } elseif {[parent_of $launch_leaf] eq [parent_of $capture_leaf] && [parent_of $launch_leaf] ne ""} {
      dict incr counts sibling
    } else {
      dict incr counts other
    }
  }
}
if {$chained != $flop_count} {
  error "$chained of $flop_count scan flops are in the $scan_chains chains"
}
set links [expr {[dict get $counts same] + [dict get $counts sibling] + [dict get $counts other]}]

set out [open $report_file w]
puts $out "Scan links of $layout by clock-tree leaf, from checks/scan_leaves.tcl"
puts $out "chains [llength $chains], lengths [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], $chained flops, $links links"
puts $out "same leaf driver           [dict get $counts same]"
puts $out "leaves of one parent       [dict get $counts sibling]"
puts $out "other leaves               [dict get $counts other]"
close $out
puts "scan leaves: $links links, [dict get $counts same] on one leaf, [dict get $counts sibling] on sibling leaves, [dict get $counts other] on other leaves"
