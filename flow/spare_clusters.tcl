# Spare cell clusters: targets over the logic, free sites and placement.
# Sourced by the spare stages once their start is read.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tie_cells {
  tie_hi TIEHIx1_ASAP7_75t_L H hi
  tie_lo TIELOx1_ASAP7_75t_L L lo
}

# Cluster spacing over the logic, and the finer spacing over the register
# block and the control units
set spare_pitch [setting SPARE_PITCH 18.0]
set dense_pitch [expr {$spare_pitch / 2}]
set min_logic_area [setting SPARE_MIN_LOGIC_AREA 8.0]
set min_dense_flops 8
set dense_pattern {^(u_regs|u_fft\.u_ctrl|u_clock_reset)\.}
set reach_limit [setting SPARE_REACH 20.0]

proc plain {name} {
  return [string map {\\ {}} $name]
}
proc is_fill {master} {
  return [string match FILLER* [$master getName]]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Logic cells: every standard cell but fill and taps
set logic {}
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[is_fill $master]} {
    incr fill_count
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend logic $inst
  }
}
puts "Spares: start has [llength $logic] logic cells and $fill_count fill cells"

# Sparse logic far from every target, such as port buffers and cells between
# the macros, gets a target at the centre of the far cells around the
# farthest one, until every logic cell is within the reach
proc far_targets {points targets} {
  global reach_limit dbu
  set nearest {}
  foreach point $points {
    lassign $point x y
    set distance Inf
    foreach target $targets {
      set distance [expr {min($distance, abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y))}]
    }
    lappend nearest $distance
  }
  set limit [expr {$reach_limit * $dbu}]
  set added {}
  while {1} {
    set farthest [tcl::mathfunc::max {*}$nearest]
    if {$farthest <= $limit} {
      break
    }
    lassign [lindex $points [lsearch -exact -real $nearest $farthest]] far_x far_y
    set xs {}
    set ys {}
    foreach point $points distance $nearest {
      lassign $point x y
      if {$distance > $limit && abs($x - $far_x) + abs($y - $far_y) <= $limit / 2} {
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend added [list $x $y sparse]
    set nearest [lmap point $points distance $nearest {
      expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}
    }]
  }
  return $added
}

# Targets: the logic's centre in each bin of the coarse grid that holds
# enough logic, then the flops of the register block and control units in the
# fine grid, where no coarse target is near
proc bin_key {x y pitch} {
  global core dbu
  return [list [expr {int(($x - [$core xMin]) / ($pitch * $dbu))}] [expr {int(($y - [$core yMin]) / ($pitch * $dbu))}]]
}
set coarse {}
set dense {}
foreach inst $logic {
  lassign [inst_center $inst] x y
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  dict update coarse [bin_key $x $y $spare_pitch] entry {
    if {![info exists entry]} {
      set entry {0.0 0.0 0.0}
    }
    lassign $entry sum sum_x sum_y
    set entry [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  }
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [regexp $dense_pattern [plain [$inst getName]]]} {
    dict lappend dense [bin_key $x $y $dense_pitch] [list $x $y]
  }
}
set targets {}
foreach key [lsort -dictionary [dict keys $coarse]] {
  lassign [dict get $coarse $key] sum sum_x sum_y
  if {$sum >= $min_logic_area} {
    lappend targets [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}] logic]
  }
}
foreach key [lsort -dictionary [dict keys $dense]] {
  set points [dict get $dense $key]
  if {[llength $points] < $min_dense_flops} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set near 0
  foreach target $targets {
    if {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y) < 0.75 * $dense_pitch * $dbu} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend targets [list $x $y control]
  }
}
set logic_points [lmap inst $logic {inst_center $inst}]
lappend targets {*}[far_targets $logic_points $targets]

# Free sites: row extents less every cell but fill and the macros with their
# halos. The pin channels' soft blockages only kept the global placer out, and
# logic sits in them, so spares may too.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [lindex [dict get $rows [lindex $row_ys 0]] 0 4]
set row_bottom [lindex $row_ys 0]
set busy {}
proc mark_busy {x1 y1 x2 y2} {
  global busy row_ys rows
  foreach y $row_ys {
    set height [lindex [dict get $rows $y] 0 4]
    if {$y < $y2 && $y + $height > $y1} {
      dict lappend busy $y [list $x1 $x2]
    }
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set fill_by_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    mark_busy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[is_fill $master]} {
    dict lappend fill_by_row [$box yMin] $inst
  } else {
    dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Start wiring on M1 and M2 over each row, as spans that a stage starting from
# a routed block records in low_wires. A spare under an M1 shape would short
# to it, and one under more than one M2 shape can leave the router no way onto
# its pins, since every start net keeps its wiring.
set low_wires {}
proc wires_over {layer row_y x1 x2} {
  global low_wires
  set count 0
  if {[dict exists $low_wires [list $layer $row_y]]} {
    foreach span [dict get $low_wires [list $layer $row_y]] {
      if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
        incr count
      }
    }
  }
  return $count
}
proc wires_allow {row_y x width m2_allowed} {
  set x2 [expr {$x + $width}]
  if {$m2_allowed == 0} {
    # Line ends keep 0.1 um from the cell's own M2
    return [expr {[wires_over M1 $row_y $x $x2] == 0 && [wires_over M2 $row_y [expr {$x - 100}] [expr {$x2 + 100}]] == 0}]
  }
  return [expr {[wires_over M1 $row_y $x $x2] == 0 && [wires_over M2 $row_y $x $x2] <= $m2_allowed}]
}

# A cell with M2 shapes of its own, the scan flop, takes no M2 wire over it
proc m2_allowed {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
      return 0
    }
  }
  return 1
}

# Nearest free place of a cell's width to a point, on whole sites of a row,
# where the start wiring leaves its pins reachable
proc free_place {x y master} {
  global rows row_ys busy dbu
  set width [$master getWidth]
  set m2 [m2_allowed $master]
  set best ""
  foreach row_y $row_ys {
    set dy [expr {abs($row_y + [lindex [dict get $rows $row_y] 0 4] / 2.0 - $y)}]
    if {$dy > 20 * $dbu || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $busy $row_y] ? [dict get $busy $row_y] : {}}]]
    foreach extent [dict get $rows $row_y] {
      lassign $extent row_x1 row_x2 orient site
      # Gaps between the taken spans of this row
      set gap_start $row_x1
      foreach span [concat $taken [list [list $row_x2 $row_x2]]] {
        lassign $span span_x1 span_x2
        set gap_end [expr {min($span_x1, $row_x2)}]
        if {$gap_end - $gap_start >= $width} {
          set left [expr {$row_x1 + $site * int(ceil(double($gap_start - $row_x1) / $site))}]
          set right [expr {$row_x1 + $site * int(floor(double($gap_end - $width - $row_x1) / $site))}]
          set want [expr {$row_x1 + $site * round(($x - $width / 2.0 - $row_x1) / $site)}]
          set start [expr {max($left, min($right, $want))}]
          foreach step [list $site -$site] {
            for {set place $start} {$place >= $left && $place <= $right} {incr place $step} {
              set cost [expr {$dy + abs($place + $width / 2.0 - $x)}]
              if {$best ne "" && $cost >= [lindex $best 0]} {
                break
              }
              if {[wires_allow $row_y $place $width $m2]} {
                set best [list $cost $place $row_y $orient]
                break
              }
            }
          }
        }
        set gap_start [expr {max($gap_start, $span_x2)}]
      }
    }
  }
  return $best
}

# Clusters from the given index on, one a target: the two tie nets, then the
# tie cells and the spares in list order, each on the free place nearest the
# target, FIRM and with every input on its tie net
proc place_clusters {targets spare_cells first_index} {
  global db block dbu busy tie_cells
  set clusters {}
  set index $first_index
  foreach target $targets {
    lassign $target x y kind
    set nets [dict create hi [odb::dbNet_create $block spare_${index}_hi] lo [odb::dbNet_create $block spare_${index}_lo]]
    set members {}
    foreach {name master_name pin polarity} $tie_cells {
      lappend members $name $master_name [list $pin $polarity]
    }
    foreach {name master_name polarity} $spare_cells {
      lappend members $name $master_name $polarity
    }
    set insts {}
    foreach {name master_name tie} $members {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "Spares: no master $master_name"
      }
      set place [free_place $x $y $master]
      if {$place eq ""} {
        error "Spares: no free site for spare_${index}_$name near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
      }
      lassign $place cost place_x place_y orient
      set inst [odb::dbInst_create $block $master spare_${index}_$name]
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus FIRM
      dict lappend busy $place_y [list $place_x [expr {$place_x + [$master getWidth]}]]
      if {[llength $tie] == 2} {
        [$inst findITerm [lindex $tie 0]] connect [dict get $nets [lindex $tie 1]]
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect [dict get $nets $tie]
          }
        }
      }
      lappend insts $inst
    }
    lappend clusters [list $index $kind $insts]
    incr index
  }
  return $clusters
}

# Cluster centres, each the mean of its cells' centres
proc cluster_centers {clusters} {
  set centers {}
  foreach cluster $clusters {
    set xs {}
    set ys {}
    foreach inst [lindex $cluster 2] {
      lassign [inst_center $inst] cx cy
      lappend xs $cx
      lappend ys $cy
    }
    lappend centers [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  return $centers
}

# Reach: the distance from each logic cell to its nearest cluster, in um and
# sorted
proc logic_reaches {centers} {
  global logic_points dbu
  set reaches {}
  foreach point $logic_points {
    lassign $point x y
    set nearest ""
    foreach center $centers {
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend reaches [expr {$nearest / $dbu}]
  }
  return [lsort -real $reaches]
}

# Spares and ties keep their place and their size in every later stage
proc keep_clusters {clusters} {
  global block
  foreach cluster $clusters {
    foreach inst [lindex $cluster 2] {
      $inst setDoNotTouch 1
    }
  }
  foreach cluster $clusters {
    foreach polarity {hi lo} {
      [$block findNet spare_[lindex $cluster 0]_$polarity] setDoNotTouch 1
    }
  }
}

# Cluster table, and the figures of the plan in two groups
proc write_cluster_table {file_name clusters centers} {
  global dbu
  set channel [open $file_name w]
  puts $channel "# cluster kind x_um y_um"
  foreach cluster $clusters center $centers {
    puts $channel [format "%d %s %.2f %.2f" [lindex $cluster 0] [lindex $cluster 1] \
                     [expr {[lindex $center 0] / $dbu}] [expr {[lindex $center 1] / $dbu}]]
  }
  close $channel
}
proc puts_cluster_figures {channel clusters} {
  global dbu
  set cells 0
  set area 0.0
  foreach cluster $clusters {
    foreach inst [lindex $cluster 2] {
      set box [$inst getBBox]
      set area [expr {$area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
      incr cells
    }
  }
  puts $channel [format "clusters %d" [llength $clusters]]
  puts $channel [format "control_clusters %d" [llength [lsearch -all -index 1 $clusters control]]]
  puts $channel [format "spare_cells %d" $cells]
  puts $channel [format "spare_area_um2 %.3f" $area]
}
proc puts_reach_figures {channel reaches} {
  set count [llength $reaches]
  puts $channel [format "reach_max_um %.2f" [lindex $reaches end]]
  puts $channel [format "reach_p99_um %.2f" [lindex $reaches [expr {int(0.99 * ($count - 1))}]]]
  puts $channel [format "reach_median_um %.2f" [lindex $reaches [expr {$count / 2}]]]
}
