# Release 1.2: the patched RTL's changed registers on the routed release 1.1 block.
# Their fan-in cones come from the patched synthesis (flow/eco_cones.py), every
# start cell stays where it is and keeps its size, and only touched nets are
# routed again.
source flow/settings.tcl
source flow/scan_flops.tcl
set eco_dir [setting ECO_PNR_RESULTS build/eco/pnr]
set start_db [setting ECO_START $result_dir/final.odb]
set cones_file [setting ECO_CONES build/eco/cones.tcl]
set eco_rounds [setting ECO_ROUNDS 3]
file mkdir $eco_dir

read_db $start_db
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode
source $cones_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![is_register $inst] && ![$master isBlock]}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# The start: every cell's master, place and orientation
set start_state {}
set registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set start_state $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[is_register $inst]} {
    dict set registers [regsub {\$_[A-Z0-9_]+_$} $name {}] $inst
  }
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [plain [$net getName]] $net
}
set start_dir [file dirname $start_db]
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $start_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode
report_corners "release 1.1"

# Fill goes, so that the new cells find room; it is placed again at the end
remove_fillers
global_route -start_incremental

# Nets of the patch: those the layout has, else new ones
set net_map {}
foreach pair $eco_present {
  lassign $pair net layout_net
  if {![dict exists $start_nets $layout_net]} {
    error "ECO: the layout has no net $layout_net"
  }
  dict set net_map $net [dict get $start_nets $layout_net]
}
set touched {}
proc patch_net {name} {
  global net_map block
  if {![dict exists $net_map $name]} {
    dict set net_map $name [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  }
  return [dict get $net_map $name]
}
proc join_pin {inst pin net_name} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set net [patch_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Cone cells
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  lappend new_insts $inst
  foreach {pin net} $pins {
    join_pin $inst $pin $net
  }
}

# Changed registers take their new D; new ones are scan flops like the rest
set old_d_nets {}
set new_flops {}
foreach register $eco_registers {
  lassign $register name base master_name pins
  if {[dict exists $registers $base]} {
    set inst [dict get $registers $base]
    set d_pin [$inst findITerm D]
    set old_net [$d_pin getNet]
    lappend old_d_nets $old_net
    dict set touched [$old_net getName] 1
    $d_pin disconnect
    join_pin $inst D [dict get $pins D]
  } else {
    set master [$db findMaster [scan_master_name $master_name]]
    if {$master eq "NULL"} {
      error "ECO: no scan master for $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    lappend new_flops $inst
    join_pin $inst D [dict get $pins D]
    join_pin $inst QN [dict get $pins QN]
  }
}
puts "ECO: [llength $eco_cells] cone cells and [llength $new_flops] registers added,\
  [expr {[llength $eco_registers] - [llength $new_flops]}] registers take a new D"

# Dead gates: the old cones' cells that now drive nothing
set removed {}
set pending [lmap net $old_d_nets {$net getName}]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![is_logic $driver]} {
    continue
  }
  # A gate with a second output stays
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr outputs
    }
  }
  if {$outputs > 1} {
    continue
  }
  foreach input_net [signal_nets $driver] {
    if {$input_net ne $net} {
      lappend pending [$input_net getName]
      dict set touched [$input_net getName] 1
    }
  }
  lappend removed [plain [$driver getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] dead cells removed"

# Scan chains, traced from scan_in through buffers
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inst]
    } elseif {[single_input_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach next [scan_successors [$output getNet]] {
            lappend found [list $iterm [lindex $next 1]]
          }
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port_name} {
  if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $port_name] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [single_input_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_name]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc trace_chains {} {
  global block scan_chains chains chain_of
  set chains {}
  set chain_of {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "ECO: chain $chain branches at [$net getName]"
      }
      set flop [lindex $next 0 1]
      lappend flops $flop
      dict set chain_of [$flop getName] $chain
      set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      error "ECO: chain $chain does not reach scan_out"
    }
    lappend chains $flops
  }
}
proc chain_lengths {} {
  global chains
  return [lmap flops $chains {llength $flops}]
}
trace_chains
set shortest [tcl::mathfunc::min {*}[chain_lengths]]
puts "ECO: chains of [lsort -unique -integer [chain_lengths]] flops"
set first_stages [dict keys [synchronizer_pairs $block [concat {*}$chains]]]

# A flop's scan link on to the next flop of its chain
proc onward_link {flop} {
  global chains chain_of
  set flops [lindex $chains [dict get $chain_of [$flop getName]]]
  set successor [lindex $flops [expr {[lsearch -exact $flops $flop] + 1}]]
  foreach next [scan_successors [[$flop findITerm QN] getNet]] {
    if {[lindex $next 1] eq $successor} {
      return [lindex $next 0]
    }
  }
  error "ECO: no scan link from [$flop getName] to [$successor getName]"
}

# Put a flop whose SI is free into the chain after another, on that flop's leaf
proc link_after {flop peer} {
  global touched
  set link [onward_link $peer]
  set peer_out [[$peer findITerm QN] getNet]
  $link disconnect
  $link connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $peer_out
  dict set touched [$peer_out getName] 1
  dict set touched [[[$flop findITerm QN] getNet] getName] 1
}

# Take a flop out of its chain, joining its neighbours
proc unlink {flop} {
  global touched
  set link [onward_link $flop]
  set input [[$flop findITerm SI] getNet]
  $link disconnect
  $link connect $input
  [$flop findITerm SI] disconnect
  dict set touched [$input getName] 1
  dict set touched [[[$flop findITerm QN] getNet] getName] 1
}

# A flop may go after a chain flop that does not end the chain and is no
# synchronizer's first stage
proc may_follow {peer} {
  global chains chain_of first_stages
  set flops [lindex $chains [dict get $chain_of [$peer getName]]]
  return [expr {[lindex $flops end] ne $peer && $peer ni $first_stages}]
}

# First places: the new cells at the mean of the pins they join, a few
# rounds so that cells joined to new cells follow
set position {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set position [$inst getName] [inst_center $inst]
  }
}
proc spread_rounds {insts rounds} {
  global position
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach net [signal_nets $inst] {
        set iterms [$net getITerms]
        # Wide nets pull only through their driver
        if {[llength $iterms] > 24} {
          set iterms [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        }
        foreach iterm $iterms {
          set other [$iterm getInst]
          if {$other ne $inst && [dict exists $position [$other getName]]} {
            lassign [dict get $position [$other getName]] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                             [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
}
spread_rounds $new_insts 20

# Each new flop goes after the nearest flop of its own clock on a shortest
# chain, never at a chain's end, and takes that flop's leaf and scan enable
proc nearest_peer {peers x y taken} {
  global chains chain_of shortest
  set best ""
  foreach peer $peers {
    set chain [dict get $chain_of [$peer getName]]
    if {[llength [lindex $chains $chain]] != $shortest || [dict exists $taken $chain] || ![may_follow $peer]} {
      continue
    }
    lassign [inst_center $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $peer $chain]
    }
  }
  return $best
}
set taken {}
# Flops whose clock has no flop on a shortest chain go first, while the
# shortest chains are all free
set waiting {}
foreach flop $new_flops {
  set on_shortest 0
  foreach peer [dict get $eco_clock_peers [$flop getName]] {
    set peer [dict get $registers [regsub {\$_[A-Z0-9_]+_$} $peer {}]]
    if {[dict exists $chain_of [$peer getName]] && [llength [lindex $chains [dict get $chain_of [$peer getName]]]] == $shortest} {
      set on_shortest 1
      break
    }
  }
  if {$on_shortest} {
    lappend waiting $flop
  } else {
    set waiting [linsert $waiting 0 $flop]
  }
}
foreach flop $waiting {
  set name [$flop getName]
  lassign [dict get $position $name] x y
  set peers [lmap peer [dict get $eco_clock_peers $name] {
    set peer [dict get $registers [regsub {\$_[A-Z0-9_]+_$} $peer {}]]
    expr {[dict exists $chain_of [$peer getName]] ? $peer : [continue]}
  }]
  set best [nearest_peer $peers $x $y $taken]

  # All flops of this clock may sit on longer chains (the lite_clk flops share
  # one). A clk flop of such a chain then moves to a shortest chain, beside a
  # flop of its own leaf, and the chain takes the new flop in its place.
  if {$best eq ""} {
    set longer [lsort -unique [lmap peer $peers {dict get $chain_of [$peer getName]}]]
    set move ""
    foreach chain $longer {
      set flops [lindex $chains $chain]
      foreach candidate [lrange $flops 1 end-1] {
        if {$candidate in $first_stages || [lsearch -exact $first_stages [lindex $flops [expr {[lsearch -exact $flops $candidate] - 1}]]] >= 0} {
          continue
        }
        if {[clock_domain [clock_sources $candidate]] ne "clk"} {
          continue
        }
        lassign [inst_center $candidate] candidate_x candidate_y
        foreach iterm [[[$candidate findITerm CLK] getNet] getITerms] {
          set other [$iterm getInst]
          if {$other eq $candidate || [[$iterm getMTerm] getName] ne "CLK" || ![dict exists $chain_of [$other getName]]} {
            continue
          }
          set other_chain [dict get $chain_of [$other getName]]
          if {[llength [lindex $chains $other_chain]] != $shortest || [dict exists $taken $other_chain] || ![may_follow $other]} {
            continue
          }
          lassign [inst_center $other] other_x other_y
          set distance [expr {abs($other_x - $candidate_x) + abs($other_y - $candidate_y)}]
          if {$move eq "" || $distance < [lindex $move 0]} {
            set move [list $distance $candidate $other $chain $other_chain]
          }
        }
      }
    }
    if {$move eq ""} {
      error "ECO: no chain can make room for $name"
    }
    lassign $move distance candidate other from_chain to_chain
    unlink $candidate
    link_after $candidate $other
    dict set taken $to_chain 1
    trace_chains
    puts [format "ECO: %s moves from chain %d to chain %d after %s on its leaf, %.1f um apart" \
            [$candidate getName] $from_chain $to_chain [$other getName] [expr {$distance / $dbu}]]
    set best [nearest_peer $peers $x $y $taken]
    if {$best eq ""} {
      error "ECO: no flop of the clock of $name on a chain of $shortest flops"
    }
  }

  lassign $best distance peer chain
  dict set taken $chain 1
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [[$peer findITerm $pin] getNet]
    dict set touched [[[$peer findITerm $pin] getNet] getName] 1
  }
  link_after $flop $peer
  trace_chains
  dict set position $name [inst_center $peer]
  puts [format "ECO: %s after %s on chain %d (%d flops), %.1f um from its first place" $name \
          [$peer getName] $chain [llength [lindex $chains $chain]] [expr {$distance / $dbu}]]
}

# Chains as the scan rule wants them: lengths within one flop of each other,
# each starting and ending on a clk flop, none ending on a first stage
set lengths [chain_lengths]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "ECO: chains of [lsort -unique -integer $lengths] flops"
}
foreach flops $chains {
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {[clock_domain [clock_sources $end]] ne "clk"} {
      error "ECO: a chain ends on [$end getName], which is not on clk"
    }
  }
  if {[lindex $flops end] in $first_stages} {
    error "ECO: a chain ends on the first stage [[lindex $flops end] getName]"
  }
}
puts "ECO: chains of [lsort -unique -integer $lengths] flops"
spread_rounds [lmap inst $new_insts {expr {$inst in $new_flops ? [continue] : $inst}}] 20
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
global_connect

# Only the new cells move: every start cell is locked while they are legalized
proc place_new_cells {} {
  global block start_state
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_state [plain [$inst getName]]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# Wires of the touched nets go, and the router joins their pins again
proc clear_wires {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    incr count
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $count
}
set rerouted_nets [dict keys $touched]
clear_wires $rerouted_nets
global_route -end_incremental

proc route_and_check {label} {
  global eco_dir min_routing_layer max_routing_layer
  detailed_route -output_drc $eco_dir/${label}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  set channel [open $eco_dir/${label}_drc.rpt]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "ECO: $eco_dir/${label}_drc.rpt is not empty, yet no violation could be read from it"
  }
  return $count
}
set route_violations [route_and_check patch]

# Extraction as sign-off runs it, and timing on it
proc extract_and_time {label} {
  global eco_dir sdc_file
  write_def $eco_dir/$label.def
  set ::env(EXTRACT_DEF) $eco_dir/$label.def
  set ::env(EXTRACT_SPEF) [list $eco_dir/${label}_slow.spef $eco_dir/${label}_fast.spef]
  exec {*}$::env(PNR_EXTRACTOR) flow/extract.tcl > $eco_dir/${label}_extract.log 2>@1
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $eco_dir/${label}_[regsub {^shift_} $scene {}].spef
  }
  source $sdc_file
  add_shift_mode
  report_corners $label
}
extract_and_time patch

# Endpoints under a margin in any scene
proc missing_count {side margin} {
  set pins {}
  foreach scene [sta::scenes] {
    foreach path_end [find_timing_paths -path_delay $side -scenes [$scene name] -slack_max $margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path_end slack] < $margin} {
        dict set pins [get_full_name [get_property $path_end endpoint]] 1
      }
    }
  }
  return [dict size $pins]
}

# Repair on the new cells and the touched nets alone: every start cell keeps
# its size, and the untouched start nets take no buffer
set eco_hold_margin $hold_margin
set round 0
set round_rows {}
set hold_buffers 0
while {$round < $eco_rounds} {
  set setup_misses [missing_count max 0]
  set hold_misses [missing_count min $eco_hold_margin]
  if {$setup_misses + $hold_misses == 0} {
    break
  }
  incr round
  foreach inst [$block getInsts] {
    if {[dict exists $start_state [plain [$inst getName]]]} {
      $inst setDoNotTouch 1
    }
  }
  set open_nets $touched
  foreach inst [$block getInsts] {
    if {![dict exists $start_state [plain [$inst getName]]]} {
      foreach net [signal_nets $inst] {
        dict set open_nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$setup_misses > 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[setting ECO_HOLD_OPTIONS {}]
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  place_new_cells
  set round_touched {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq $state} {
      continue
    } else {
      incr changed
    }
    foreach net [signal_nets $inst] {
      dict set round_touched [$net getName] 1
      dict set touched [$net getName] 1
    }
  }
  incr hold_buffers $added
  clear_wires [dict keys $round_touched]
  global_route -end_incremental
  set route_violations [route_and_check round_$round]
  extract_and_time "round_$round"
  lappend round_rows [format "%5d %8d %8d %7d %8d %8d %10d" $round $setup_misses $hold_misses $added $changed \
                        [dict size $round_touched] $route_violations]
}
set setup_left [missing_count max 0]
set hold_left [missing_count min $eco_hold_margin]

# Antennas of the rerouted nets
set antenna_nets [check_antennas]

# Fill, supplies and the written layout
set fill_cells {}
foreach vt {L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $eco_dir/final.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/$design.v
set ::env(EXTRACT_DEF) $eco_dir/$design.def
set ::env(EXTRACT_SPEF) [list $eco_dir/${design}_slow.spef $eco_dir/${design}_fast.spef]
exec {*}$::env(PNR_EXTRACTOR) flow/extract.tcl > $eco_dir/final_extract.log 2>@1
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $eco_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode
report_corners "release 1.2"

# Start cells moved, resized or removed, against the start
set moved 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $start_state $name] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_state $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set fill_count 0
dict for {name state} $start_state {
  if {[string match FILLER* [lindex $state 0]]} {
    incr fill_count
  }
}

set report [open $eco_dir/eco.rpt w]
puts $report "Function ECO of release 1.2 on $start_db"
puts $report ""
puts $report [format "%-44s %8d" "Changed registers" [llength $eco_registers]]
puts $report [format "%-44s %8d" "of them new" [llength $new_flops]]
puts $report [format "%-44s %8d" "Cone cells copied from the patched synthesis" [llength $eco_cells]]
puts $report [format "%-44s %8d" "Dead cells removed" [llength $removed]]
puts $report [format "%-44s %8d" "Cells added by repair" $hold_buffers]
puts $report [format "%-44s %8d" "Start cells moved" $moved]
puts $report [format "%-44s %8d" "Start cells resized" $resized]
puts $report [format "%-44s %8d" "Fill cells of the start, all placed again" $fill_count]
puts $report [format "%-44s %8d" "Nets routed again" [dict size $touched]]
puts $report [format "%-44s %8d" "Endpoints under the setup margin (0 ps)" $setup_left]
puts $report [format "%-44s %8d" "Endpoints under the hold margin ($eco_hold_margin ps)" $hold_left]
puts $report [format "%-44s %8d" "Router violations" $route_violations]
puts $report [format "%-44s %8d" "Nets with an antenna violation" $antenna_nets]
puts $report ""
puts $report [format "%5s %8s %8s %7s %8s %8s %10s" Round Setup Hold Added Changed Rerouted Violations]
foreach row $round_rows {
  puts $report $row
}
puts $report ""
puts $report "Added registers"
foreach flop $new_flops {
  puts $report "  [plain [$flop getName]]"
}
puts $report ""
puts $report "Removed cells"
foreach name [lsort $removed] {
  puts $report "  $name"
}
close $report

set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

if {$moved > 0 || $resized > 0 || $setup_left > 0 || $hold_left > 0 || $route_violations > 0 || $antenna_nets > 0} {
  error "ECO: $moved start cells moved, $resized resized, $setup_left setup and $hold_left hold endpoints\
    under their margins, $route_violations router violations, $antenna_nets antenna nets"
}
puts "ECO: release 1.2 written to $eco_dir"
