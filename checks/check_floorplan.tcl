# Floorplan and scan targets on the placed layout and the flow's settings

if {[info exists env(PNR_SETTINGS)]} {
  source $env(PNR_SETTINGS)
} else {
  source flow/settings.tcl
}
source flow/scan_flops.tcl

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Settings: M1 to M7 only
set tech_layers {}
set level_of [dict create]
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
} message]} {
  result "inputs" 0 $message
  finish
}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend tech_layers [$layer getName]
    dict set level_of [$layer getName] [$layer getRoutingLevel]
  }
}
set allowed {M1 M2 M3 M4 M5 M6 M7}
set layer_ok [expr {$tech_layers eq $allowed}]
foreach layer [list $min_routing_layer $max_routing_layer $min_clock_layer $horizontal_pin_layer $vertical_pin_layer] {
  if {$layer ni $allowed} {
    set layer_ok 0
  }
}
result "routing layers" $layer_ok "technology [join $tech_layers], signals $min_routing_layer-$max_routing_layer,\
  clocks $min_clock_layer-$max_routing_layer, pins $horizontal_pin_layer $vertical_pin_layer"

# Utilization at the floorplan, scan flops counted: the floorplan's cells are
# read from its DEF, its core is the placed layout's
set floorplan_def $result_dir/floorplan.def
set placed_def [setting CHECK_FLOORPLAN_DEF $result_dir/placed.def]
foreach def [list $floorplan_def $placed_def] {
  if {![file exists $def]} {
    result "inputs" 0 "missing $def"
    finish
  }
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set channel [open $floorplan_def r]
set in_components 0
set area 0.0
set scan_count 0
set component_count 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      result "inputs" 0 "no LEF for $master_name"
      finish
    }
    incr component_count
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
    set name [string map {\\ {}} $name]
    if {[is_scan_candidate $name $master_name]} {
      set scan_master [$db findMaster [scan_master_name $master_name]]
      set area [expr {$area + [master_area $scan_master] - [master_area $master]}]
      incr scan_count
    }
  }
}
close $channel
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
result "utilization" [expr {$component_count > 0 && abs($utilization - $target_utilization) <= 0.005}] \
  [format "%.2f%% at the floorplan (%d flops counted as scan flops), target %.2f%%" \
    [expr {100 * $utilization}] $scan_count [expr {100 * $target_utilization}]]

# The rest on the placed layout
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set outline_ok [expr {abs($ratio - $die_aspect) <= 0.005 * $die_aspect}]
if {[info exists die_size]} {
  set outline_ok [expr {$outline_ok && abs([um [$die dx]] - [lindex $die_size 0]) < 1e-3
                        && abs([um [$die dy]] - [lindex $die_size 1]) < 1e-3}]
}
result "outline" $outline_ok \
  [format "die %.3f x %.3f um, width over height %.4f%s" [um [$die dx]] [um [$die dy]] $ratio \
    [expr {[info exists die_size] ? " (settings: [join $die_size { x }] um)" : ""}]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set inside 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
      && [$box yMax] <= [$core yMax] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    incr inside
  }
}
result "macros in the core" [expr {[llength $macros] == 14 && $inside == 14}] \
  "$inside of [llength $macros] macros fixed inside the core (14 expected)"

# Keep-outs: a halo on every macro, no rows or cells in it, and soft
# blockages over the channels between facing macros
set halo_ok 0
set intruders 0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo ne "NULL" && [um [$halo xMin]] >= $macro_halo - 1e-3 && [um [$halo yMin]] >= $macro_halo - 1e-3
      && [um [$halo xMax]] >= $macro_halo - 1e-3 && [um [$halo yMax]] >= $macro_halo - 1e-3} {
    incr halo_ok
  }
}
set keep_out [expr {round(($macro_halo - 0.01) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out
        && [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out} {
      incr intruders
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out
        && [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out} {
      incr intruders
    }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_edge {inst} {
  set x [lindex [pin_center [$inst findITerm clk]] 0]
  set box [$inst getBBox]
  return [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

set channels 0
set covered 0
foreach west $macros {
  foreach east $macros {
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    set gap [expr {[$ebox xMin] - [$wbox xMax]}]
    set overlap [expr {min([$wbox yMax], [$ebox yMax]) - max([$wbox yMin], [$ebox yMin])}]
    if {$gap <= round(2 * $macro_halo * $dbu) || $gap > round(30 * $dbu) || $overlap <= 0} {
      continue
    }
    if {[pin_edge $west] ne "east" && [pin_edge $east] ne "west"} {
      continue
    }
    set between 0
    foreach other $macros {
      set obox [$other getBBox]
      if {[$obox xMin] >= [$wbox xMax] && [$obox xMax] <= [$ebox xMin]
          && [$obox yMax] > max([$wbox yMin], [$ebox yMin]) && [$obox yMin] < min([$wbox yMax], [$ebox yMax])} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    incr channels
    set reach [expr {round(($macro_halo + 0.01) * $dbu)}]
    set x1 [expr {[$wbox xMax] + $reach}]
    set x2 [expr {[$ebox xMin] - $reach}]
    set y1 [expr {max([$wbox yMin], [$ebox yMin])}]
    set y2 [expr {min([$wbox yMax], [$ebox yMax])}]
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$blockage isSoft] && [$bbox xMin] <= $x1 && [$bbox xMax] >= $x2
          && [$bbox yMin] <= $y1 && [$bbox yMax] >= $y2} {
        incr covered
        break
      }
    }
  }
}
result "keep-outs" [expr {$halo_ok == [llength $macros] && $intruders == 0 && $channels == $pin_channels && $covered == $channels}] \
  "$halo_ok macros with a ${macro_halo} um halo, $intruders cells or rows inside one,\
  $covered of $channels pin channels under soft blockages ($pin_channels expected)"

# Macro orientation: north row MX or R180, south row R0 or MY, clock pins
# toward the middle of the die
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set clock_y [lindex [pin_center [$inst findITerm clk]] 1]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$center_y > $middle} {
    set ok [expr {[$inst getOrient] in {MX R180} && $clock_y < $center_y}]
  } else {
    set ok [expr {[$inst getOrient] in {R0 MY} && $clock_y > $center_y}]
  }
  if {!$ok} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
result "macro orientation" [expr {[llength $wrong] == 0 && [llength $macros] > 0}] \
  [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "north row MX or R180, south row R0 or MY"}]

# Pin edges by interface
set legs_west ""
foreach inst $macros {
  if {[regexp {u_twiddle[./]u_leg_} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    if {$legs_west eq "" || $x < $legs_west} {
      set legs_west $x
    }
  }
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near [expr {round(1.0 * $dbu)}]
  if {$x <= [$die xMin] + $near} {
    set edge west
  } elseif {$x >= [$die xMax] - $near} {
    set edge east
  } elseif {$y <= [$die yMin] + $near} {
    set edge south
  } elseif {$y >= [$die yMax] - $near} {
    set edge north
  } else {
    set edge none
  }
  switch -regexp -- $name {
    {^(s_axis_|est_)} { set wanted west }
    {^m_axis_} { set wanted east }
    {^(s_axil_|irq$|clk$|lite_phase$|rst_n$|fe_rst_n$|fe_clk$|test_mode$|scan_)} { set wanted south }
    default { set wanted unknown }
  }
  incr counted
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge, wanted $wanted"
  } elseif {$name eq "clk" && ($legs_west eq "" || $x >= $legs_west)} {
    lappend misplaced "clk not west of the twiddle legs"
  } elseif {$name eq "fe_clk" && $x > [$die xMin] + [$die dx] / 4} {
    lappend misplaced "fe_clk not in the south-west"
  }
}
result "pin edges" [expr {[llength $misplaced] == 0 && $counted > 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lindex $misplaced 0]" : "$counted ports on their edges"}]

# Scan chains traced through the netlist, buffers and inverters included
proc next_in_chain {net port_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port_name} {
        lappend found port
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[single_input_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Unused spare flop, told by its state: clock from a tie cell, outputs open
proc tied_off {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc unused_spare {flop} {
  set clock [$flop findITerm CLK]
  if {$clock eq "NULL" || ![tied_off $clock]} {
    return 0
  }
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

lassign $scan_master_map plain_prefix scan_prefix
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan_prefix}*" [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set first_stages [dict keys [synchronizer_pairs $block $scan_flops]]

set lengths {}
set chain_faults {}
set room_flops [dict create]
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out "scan_out\[$chain\]"
  if {$port_in eq "NULL" || [$block findBTerm $port_out] eq "NULL" || [$port_in getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    lappend lengths 0
    continue
  }
  set net [$port_in getNet]
  set length 0
  set first ""
  set last ""
  while 1 {
    set found [next_in_chain $net $port_out]
    if {$found eq "port" && $length > 0} {
      break
    }
    if {[llength $found] != 1 || $found eq "port"} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    set last $found
    if {$first eq ""} {
      set first $found
    }
    if {[dict exists $visited $last]} {
      lappend chain_faults "chain $chain meets [$last getName] twice"
      break
    }
    dict set visited $last $chain
    incr length
    if {$scan_room_clock ne "" && [clock_domain [clock_sources $last]] eq $scan_room_clock} {
      dict incr room_flops $chain
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$last getName]"
      break
    }
  }
  if {$last ne "" && $last in $first_stages} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  # Each chain starts and ends on clk, so that shift leaves and enters the
  # chain on the clock of its ports
  foreach end [list $first $last] {
    if {$end ne "" && [clock_domain [clock_sources $end]] ne "clk"} {
      lappend chain_faults "chain $chain starts or ends on [$end getName], which is not on clk"
    }
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread_ok [expr {$longest - $shortest <= 1}]

# A derivative leaves the chain with the room clock's flops one flop short
set room_detail ""
if {$scan_room_clock ne ""} {
  set room_chain ""
  dict for {chain count} $room_flops {
    if {$room_chain eq "" || $count > [dict get $room_flops $room_chain]} {
      set room_chain $chain
    }
  }
  if {$room_chain eq "" || [lindex $lengths $room_chain] != $shortest || $shortest == $longest} {
    lappend chain_faults "the chain with the most $scan_room_clock flops has no room for one more"
  } else {
    set room_detail ", chain $room_chain ([lindex $lengths $room_chain] flops) holds\
      [dict get $room_flops $room_chain] $scan_room_clock flops and has room for one more"
  }
}

# Every flop off the chains must be an unused spare, whatever its name
set spare_count 0
set unchained {}
foreach flop $scan_flops {
  if {[dict exists $visited $flop]} {
    continue
  }
  if {[unused_spare $flop]} {
    incr spare_count
  } else {
    lappend unchained [$flop getName]
  }
}
if {[llength $unchained]} {
  lappend chain_faults "[llength $unchained] scan flops in no chain and not unused spares:\
    [join [lrange $unchained 0 7] {, }]"
}
result "scan chains" [expr {[llength $chain_faults] == 0 && $spread_ok && $shortest > 0}] \
  [expr {[llength $chain_faults] ? [lindex $chain_faults 0] : \
    "$scan_chains chains of $shortest to $longest flops, 0 scan flops outside them,\
    $spare_count unused spare flops (clock tied off, outputs open)$room_detail"}]

finish
