# Scan chains stitched again once the clock tree is built, by clock-tree leaf
#
# Sourced by flow/cts.tcl after the tree. A scan link is QN straight into SI, so
# the only thing that meets its hold is one clock-to-output against the skew
# between the two flops' leaves. Consecutive flops therefore share a leaf driver
# wherever they can, and a leaf's neighbour in the chain hangs off the same
# parent. The rules of the first stitch stay: each clock's flops together, every
# chain starting and ending on clk flops, synchronizer first stages right ahead
# of the stage they feed, and chain lengths within one flop.

source flow/scan_flops.tcl
set block [ord::get_db_block]
lassign $scan_master_map plain_prefix scan_prefix

proc order_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc order_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Links of the chains as they stand, counted by leaf
proc leaf_of {flop} {
  set leaf [order_driver [[$flop findITerm CLK] getNet]]
  return [expr {$leaf eq "" ? "root" : [$leaf getName]}]
}

# A chain's flops, traced back from scan_out through buffers to scan_in
proc chain_flops {block chain} {
  lassign $::scan_master_map plain_prefix scan_prefix
  set flops {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_in\[$chain\]"] < 0} {
    set driver [order_driver $net]
    if {$driver eq ""} {
      error "chain $chain breaks at net [$net getName]"
    }
    if {[string match "${scan_prefix}*" [[$driver getMaster] getName]]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[single_input_cell $driver]} {
      set net [order_input_net $driver]
    } else {
      error "chain $chain runs into [$driver getName]"
    }
    if {$net eq "NULL" || [llength $flops] > 100000} {
      error "chain $chain can't be traced"
    }
  }
  return [lreverse $flops]
}

proc count_leaf_links {block label} {
  set links 0
  set shared 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops [chain_flops $block $chain]
    foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
      incr links
      incr shared [expr {[leaf_of $launch] eq [leaf_of $capture]}]
    }
  }
  puts "scan order: $label, $links links, [expr {$links - $shared}] between leaves"
}
count_leaf_links $block "as stitched at placement"

# Units: one flop, or a first stage and the stage it feeds, with their clock,
# leaf and the leaf's parent
set flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set next_stage [synchronizer_pairs $block $flops]
set paired [dict values $next_stage]
set units {}
foreach flop $flops {
  if {$flop in $paired} {
    continue
  }
  set members [list $flop]
  if {[dict exists $next_stage $flop]} {
    lappend members [dict get $next_stage $flop]
  }
  set anchor [lindex $members end]
  set leaf [order_driver [[$anchor findITerm CLK] getNet]]
  set parent [expr {$leaf eq "" ? "" : [order_driver [order_input_net $leaf]]}]
  lassign [order_center $anchor] x y
  lappend units [dict create x $x y $y members $members domain [clock_domain [clock_sources $flop]] \
    leaf [expr {$leaf eq "" ? "root" : [$leaf getName]}] parent [expr {$parent eq "" ? "root" : [$parent getName]}]]
}

# Centre of each leaf and each parent over its units
proc group_centers {units key} {
  set sums [dict create]
  foreach unit $units {
    set name [dict get $unit $key]
    if {![dict exists $sums $name]} {
      dict set sums $name {0 0 0}
    }
    lassign [dict get $sums $name] x y count
    dict set sums $name [list [expr {$x + [dict get $unit x]}] [expr {$y + [dict get $unit y]}] [incr count]]
  }
  set centers [dict create]
  dict for {name sum} $sums {
    lassign $sum x y count
    dict set centers $name [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  return $centers
}
set leaf_center [group_centers $units leaf]
set parent_center [group_centers $units parent]
set leaf_count [dict size $leaf_center]
puts "scan order: [llength $flops] flops in [llength $units] units on $leaf_count leaves of [dict size $parent_center] parents"

proc units_on {units domain} {
  return [lmap unit $units {expr {[dict get $unit domain] eq $domain ? $unit : [continue]}}]
}

# Sort keys: along x (axis 0) or y (axis 1), parent first, then leaf, then the
# unit itself, so that a parent's leaves and a leaf's flops stay together
proc unit_key {unit axis} {
  set parent [dict get $unit parent]
  set leaf [dict get $unit leaf]
  return [list [lindex [dict get $::parent_center $parent] $axis] $parent \
    [lindex [dict get $::leaf_center $leaf] $axis] $leaf [dict get $unit [lindex {x y} $axis]]]
}

proc sort_units {units axis {direction -increasing}} {
  set keyed [lmap unit $units {list [unit_key $unit $axis] $unit}]
  set sorted {}
  foreach item [lsort $direction -command compare_keys -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc compare_keys {a b} {
  foreach left $a right $b {
    if {[string is double -strict $left] && [string is double -strict $right]} {
      if {$left < $right} {
        return -1
      } elseif {$left > $right} {
        return 1
      }
    } elseif {[set order [string compare $left $right]]} {
      return $order
    }
  }
  return 0
}

# Chains in ascending x of their ports, as at the first stitch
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

# The clk units in x order. The other clocks' units go in as pieces of at most
# 300 at their clock's mean x, a chain length apart, as at the first stitch,
# and a piece goes in only between two leaves.
set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
set piece_limit 300
set ordered [sort_units [units_on $units clk] 0]
set other_domains {}
foreach unit $units {
  if {[dict get $unit domain] ne "clk"} {
    dict lappend other_domains [dict get $unit domain] $unit
  }
}
set inserted {}
dict for {domain members} $other_domains {
  set members [sort_units $members 0]
  set xs [lmap unit $members {dict get $unit x}]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pieces [expr {int(ceil(double([llength $members]) / $piece_limit))}]
  set size [expr {int(ceil(double([llength $members]) / $pieces))}]
  puts "scan order: [llength $members] units on $domain in $pieces pieces"
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set position 0
    while {$position < [llength $ordered] && [dict get [lindex $ordered $position] x] < $mean_x} {
      incr position
    }
    while {1} {
      while {$position > 0 && $position < [llength $ordered]
             && [dict get [lindex $ordered $position] leaf] eq [dict get [lindex $ordered $position-1] leaf]} {
        incr position
      }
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
if {[llength $ordered] != [llength $units]} {
  error "[llength $ordered] of [llength $units] units ordered"
}

# Within a chain the clk leaves go up the west half and down the east half,
# each half split at a leaf, so the chain starts and ends at the south edge
# where its ports are. The other clocks' units run in the middle, each
# clock's share up and then down.
proc chain_sequence {members} {
  set clk_share [sort_units [units_on $members clk] 0]
  if {[llength $clk_share] < 2} {
    error "a chain holds fewer than two clk units"
  }
  set half [expr {[llength $clk_share] / 2}]
  set below $half
  while {$below > 1 && [dict get [lindex $clk_share $below] leaf] eq [dict get [lindex $clk_share $below-1] leaf]} {
    incr below -1
  }
  set above $half
  while {$above < [llength $clk_share] - 1
         && [dict get [lindex $clk_share $above] leaf] eq [dict get [lindex $clk_share $above-1] leaf]} {
    incr above
  }
  set half [expr {$half - $below <= $above - $half ? $below : $above}]
  set order [sort_units [lrange $clk_share 0 $half-1] 1]
  set member_domains {}
  foreach unit $members {
    if {[dict get $unit domain] ni [concat clk $member_domains]} {
      lappend member_domains [dict get $unit domain]
    }
  }
  foreach domain $member_domains {
    set share [sort_units [units_on $members $domain] 0]
    set middle [expr {[llength $share] / 2}]
    lappend order {*}[sort_units [lrange $share 0 $middle-1] 1] \
                     {*}[sort_units [lrange $share $middle end] 1 -decreasing]
  }
  lappend order {*}[sort_units [lrange $clk_share $half end] 1 -decreasing]
  return $order
}

# The net that the chain's first SI takes, and the pin or port that its last
# QN drives, both kept from the first stitch with their port buffers
proc chain_head_net {block chain} {
  set first [lindex [chain_flops $block $chain] 0]
  return [[$first findITerm SI] getNet]
}
proc chain_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [order_driver [$port getNet]]
  if {$driver ne "" && [single_input_cell $driver]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return $port
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [chain_head_net $block $chain]
  lappend tails [chain_tail $block $chain]
}

# Flops a strip, with room on the chain of the room clock's piece
set room_positions {}
set position 0
foreach unit $ordered {
  foreach flop [dict get $unit members] {
    if {[dict get $unit domain] eq $scan_room_clock} {
      lappend room_positions $position
    }
    incr position
  }
}
set targets [strip_targets $flop_count $scan_chains $room_positions]

# Stitch again: each strip of the order is one chain
set index 0
set dropped {}
for {set strip 0} {$strip < $scan_chains} {incr strip} {
  set chain [lindex $chain_order $strip 1]
  set target [lindex $targets $strip]
  set members {}
  set count 0
  while {$count < $target && $index < [llength $ordered]} {
    set unit [lindex $ordered $index]
    lappend members $unit
    incr count [llength [dict get $unit members]]
    incr index
  }
  set sequence [chain_sequence $members]

  set previous [lindex $heads $chain]
  set length 0
  foreach unit $sequence {
    foreach flop [dict get $unit members] {
      lappend dropped [[[$flop findITerm SI] getNet] getName]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      incr length
    }
  }
  set tail [lindex $tails $chain]
  set old [$tail getNet]
  if {$old ne $previous} {
    lappend dropped [$old getName]
    $tail disconnect
    $tail connect $previous
  }
  if {[dict get [lindex $sequence 0] domain] ne "clk" || [dict get [lindex $sequence end] domain] ne "clk"} {
    error "chain $chain does not start and end on clk flops"
  }
  if {[lindex [dict get [lindex $sequence end] members] end] in [dict keys $next_stage]} {
    error "chain $chain ends on a synchronizer first stage"
  }
  puts "scan order: chain $chain, $length flops"
}

# Buffers that drove only the old links go
foreach name [lsort -unique $dropped] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
count_leaf_links $block "ordered by leaf"
