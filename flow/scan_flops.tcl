# Flops that become scan flops, and the scan master of each

proc scan_master_name {master_name} {
  lassign $::scan_master_map plain scan
  if {![string match "${plain}*" $master_name]} {
    return ""
  }
  return [string map [list $plain $scan] $master_name]
}

# Reset synchronizers and the clock divider stay out of the chains
proc is_scan_candidate {name master_name} {
  if {[scan_master_name $master_name] eq "" || [regexp -- $::clock_register_pattern $name]} {
    return 0
  }
  return [expr {!([regexp -nocase -- $::reset_sync_pattern $name] && [regexp -nocase -- $::sync_pattern $name])}]
}

proc scan_candidates {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_candidate [$inst getName] [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc master_area {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc parent_name {name} {
  return [join [lrange [split $name "./"] 0 end-1] .]
}

proc single_input_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

# Cell that drives a net, looking through buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![single_input_cell $inst]} {
      return $inst
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Synchronizer first stages, each with the stage it feeds: a flop of a
# synchronizer whose data comes from outside it
proc synchronizer_pairs {block flops} {
  set pairs [dict create]
  foreach flop $flops {
    set parent [parent_name [$flop getName]]
    if {![regexp -nocase -- $::sync_pattern $parent] || [regexp -nocase -- $::reset_sync_pattern $parent]} {
      continue
    }
    set source [net_source [[$flop findITerm D] getNet]]
    if {$source ne "" && [parent_name [$source getName]] eq $parent} {
      continue
    }
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets] && ![dict exists $pairs $flop]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {![$load isInputSignal]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "D" && $sink in $flops && [parent_name [$sink getName]] eq $parent} {
          dict set pairs $flop $sink
          break
        }
        if {[single_input_cell $sink]} {
          foreach iterm [$sink getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
    }
  }
  return $pairs
}

# A net left without loads goes, with the cells that only drove it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [[$driver getMaster] isSequential]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    lappend inputs [$iterm getNet]
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Clock of a flop: the clock ports and registers found by walking back from
# its clock pin through clock gates, buffers and the clock muxes' inputs
proc clock_sources {flop} {
  set sources {}
  set seen {}
  set nets [list [[$flop findITerm CLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach port [$net getBTerms] {
      lappend sources [list port [$port getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend sources [list register $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A A1 B1 CLK}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $sources
}

# A mux that passes clk or another clock counts as the other clock
proc clock_domain {sources} {
  if {[list port fe_clk] in $sources} {
    return fe_clk
  }
  foreach source $sources {
    if {[lindex $source 0] eq "register"} {
      return lite_clk
    }
  }
  return clk
}

# Flops on each strip of the chain order, within one of each other. Where the
# positions of a room clock's flops in the order are given, the strip that
# holds the middle of them is one of the short ones, so that a later register
# of that clock can join its chain, and the other short strips go last.
proc strip_targets {flop_count chains room_positions} {
  set targets {}
  for {set strip 0} {$strip < $chains} {incr strip} {
    lappend targets [expr {round(($strip + 1) * double($flop_count) / $chains) - round($strip * double($flop_count) / $chains)}]
  }
  if {![llength $room_positions] || $flop_count % $chains == 0} {
    return $targets
  }
  set middle [lindex $room_positions [expr {[llength $room_positions] / 2}]]
  set long [expr {$flop_count / $chains + 1}]
  set short_count [expr {$chains - $flop_count % $chains}]
  for {set room 0} {$room < $chains} {incr room} {
    set shorts [list $room]
    for {set strip [expr {$chains - 1}]} {[llength $shorts] < $short_count} {incr strip -1} {
      if {$strip != $room} {
        lappend shorts $strip
      }
    }
    set trial {}
    set start 0
    for {set strip 0} {$strip < $chains} {incr strip} {
      lappend trial [expr {$strip in $shorts ? $long - 1 : $long}]
      if {$strip < $room} {
        incr start [lindex $trial end]
      }
    }
    if {$middle >= $start && $middle < $start + [lindex $trial $room]} {
      puts "scan chains: strip $room holds the middle of the room clock's flops and has room for one more"
      return $trial
    }
  }
  error "no short strip holds the middle of the room clock's flops"
}
