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

# Units of one flop, or a first stage and the stage it feeds, with their clock
set units {}
foreach flop $flops {
  if {$flop in $paired} {
    continue
  }
  set domain [clock_domain [clock_sources $flop]]
  if {[dict exists $next_stage $flop]} {
    set second [dict get $next_stage $flop]
    lassign [center $second] x y
    lappend units [list $x $y [list $flop $second] $domain]
  } else {
    lassign [center $flop] x y
    lappend units [list $x $y [list $flop] $domain]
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

# Each clock's flops stay together, so that a link joins two flops of one
# tree branch wherever it can. The flops of clk, by far the most, run in
# ascending x. Those of each other clock are cut into pieces of at most
# 300, in ascending x, and each piece goes into that order at its clock's
# mean x, at least one chain length after the previous piece. Every chain
# then holds some clk flops, which start and end it, since the scan ports
# are timed on clk in function too.
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
set piece_limit 300
set ordered [lsort -integer -index 0 [lsearch -all -inline -exact -index 3 $units clk]]
puts "scan stitch: [llength $ordered] units on clk"
set other_domains {}
foreach unit $units {
  if {[lindex $unit 3] ne "clk"} {
    dict lappend other_domains [lindex $unit 3] $unit
  }
}
set inserted {}
dict for {domain members} $other_domains {
  set members [lsort -integer -index 0 $members]
  set xs [lsearch -all -inline -index 0 -subindices $members *]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pieces [expr {int(ceil(double([llength $members]) / $piece_limit))}]
  set size [expr {int(ceil(double([llength $members]) / $pieces))}]
  puts "scan stitch: [llength $members] units on $domain, $pieces pieces, mean x [expr {$mean_x / 1000.0}] um"
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set position 0
    while {$position < [llength $ordered] && [lindex $ordered $position 0] < $mean_x} {
      incr position
    }
    # keep a chain length of clk flops between any two pieces
    while {1} {
      set clear 1
      foreach other $inserted {
        if {abs($position - $other) < $chain_length + $piece_limit} {
          set clear 0
          set position [expr {$other + $chain_length + $piece_limit}]
        }
      }
      if {$clear} {
        break
      }
    }
    if {$position > [llength $ordered]} {
      error "no room for a piece of $domain scan flops between clk flops"
    }
    set ordered [linsert $ordered $position {*}[lrange $members [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]]
    set inserted [lmap other $inserted {expr {$other >= $position ? $other + $size : $other}}]
    lappend inserted $position
  }
}
set units $ordered

# Flops a strip, with room on the chain of the room clock's piece
set room_positions {}
set position 0
foreach unit $units {
  foreach flop [lindex $unit 2] {
    if {[lindex $unit 3] eq $scan_room_clock} {
      lappend room_positions $position
    }
    incr position
  }
}
set targets [strip_targets $flop_count $scan_chains $room_positions]

set index 0
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set chain [lindex $chain_order $strip 1]
  set target [lindex $targets $strip]
  set members {}
  set count 0
  while {$count < $target && $index < [llength $units]} {
    set unit [lindex $units $index]
    lappend members $unit
    incr count [llength [lindex $unit 2]]
    incr index
  }

  # The clk flops of the strip go up its west half and down its east half,
  # so the chain starts and ends at the south edge where its ports are. The
  # other clocks' flops come in the middle, each clock's share going up and
  # down in the same way.
  set clk_share [lsort -integer -index 0 [lsearch -all -inline -exact -index 3 $members clk]]
  if {[llength $clk_share] < 2} {
    error "chain $chain holds fewer than two clk flops"
  }
  set half [expr {[llength $clk_share] / 2}]
  set order [lsort -integer -index 1 [lrange $clk_share 0 $half-1]]
  set member_domains {}
  foreach unit $members {
    if {[lindex $unit 3] ni [concat clk $member_domains]} {
      lappend member_domains [lindex $unit 3]
    }
  }
  foreach domain $member_domains {
    set share [lsort -integer -index 0 [lsearch -all -inline -exact -index 3 $members $domain]]
    set middle [expr {[llength $share] / 2}]
    lappend order {*}[lsort -integer -index 1 [lrange $share 0 $middle-1]] \
                     {*}[lsort -integer -decreasing -index 1 [lrange $share $middle end]]
  }
  lappend order {*}[lsort -integer -decreasing -index 1 [lrange $clk_share $half end]]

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
