# Scan stitch by location: chains of near-equal length from scan_in[i] to scan_out[i]
source flow/settings.tcl
source flow/scan_flops.tcl
read_db $result_dir/global_place.odb

set block [ord::get_db_block]
lassign $scan_master_map plain_prefix scan_prefix

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A synchronizer's first stage goes into its chain right before the stage it
# feeds, so that no chain ends on it
set next_stage [synchronizer_pairs $block $flops]
set first_stages [dict keys $next_stage]
set paired [dict values $next_stage]

# Units of one flop, or a first stage and the stage it feeds
set units {}
foreach flop $flops {
  if {$flop in $paired} {
    continue
  }
  if {[dict exists $next_stage $flop]} {
    set second [dict get $next_stage $flop]
    lassign [center $second] x y
    lappend units [list $x $y [list $flop $second]]
  } else {
    lassign [center $flop] x y
    lappend units [list $x $y [list $flop]]
  }
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count flops, [llength $first_stages] synchronizer first stages"

# Chains in ascending x of their ports, strips of the die in ascending x
set chain_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x 0
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  }
  lappend chain_order [list $x $chain]
}
set chain_order [lsort -integer -index 0 $chain_order]
set units [lsort -integer -index 0 $units]

set index 0
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set chain [lindex $chain_order $strip 1]
  set target [expr {round(($strip + 1) * double($flop_count) / $scan_chains) - round($strip * double($flop_count) / $scan_chains)}]
  set members {}
  set count 0
  while {$count < $target && $index < [llength $units]} {
    set unit [lindex $units $index]
    lappend members $unit
    incr count [llength [lindex $unit 2]]
    incr index
  }

  # Up the west half of the strip and down the east half, so the chain
  # starts and ends at the south edge where its ports are
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $members 0 $half-1]] \
                    [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set length 0
  foreach unit $order {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
      incr length
    }
  }

  # scan_out is tied low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    remove_unloaded $old_net
  }
  if {[llength [$previous getBTerms]] > 0} {
    error "chain $chain would end on a net that already drives a port"
  }
  $port connect $previous
  puts "scan stitch: chain $chain, $length flops"
}

write_db $result_dir/scan_stitch.odb
write_def $result_dir/scan_stitch.def
