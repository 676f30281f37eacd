# Release 1.3: spare cell clusters on free sites of the routed release 1.2
# block. Start cells stay where they are, fill makes room only under a spare,
# and the tie nets are left for flow/spares_route.tcl.
source flow/settings.tcl
set spare_dir [setting SPARE_PNR_RESULTS build/spares/pnr]
set start_db [setting SPARE_START build/eco/pnr/final.odb]
file mkdir $spare_dir

read_db $start_db
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents: kind, master, tie polarity of every input
set spare_cells {
  flop    SDFHx1_ASAP7_75t_L  lo
  ao22    AO22x1_ASAP7_75t_L  lo
  xor2    XOR2x1_ASAP7_75t_L  lo
  aoi21   AOI21x1_ASAP7_75t_L lo
  oai21   OAI21x1_ASAP7_75t_L hi
  nand2_a NAND2x1_ASAP7_75t_L hi
  nand2_b NAND2x1_ASAP7_75t_L hi
  nor2_a  NOR2x1_ASAP7_75t_L  lo
  nor2_b  NOR2x1_ASAP7_75t_L  lo
  buf     BUFx2_ASAP7_75t_L   lo
  inv_a   INVx1_ASAP7_75t_L   lo
  inv_b   INVx1_ASAP7_75t_L   lo
}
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
# A spare keeps this far from the cells beside it when their paths are read
set neighbour_reach 1.0
set move_step 4.0

proc plain {name} {
  return [string map {\\ {}} $name]
}
proc is_fill {master} {
  return [string match FILLER* [$master getName]]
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
set core [$block getCoreArea]
puts "Spares: start has [llength $logic] logic cells and $fill_count fill cells"

# Targets: the logic's centre in each bin of the coarse grid that holds
# enough logic, then the flops of the register block and control units in the
# fine grid, where no coarse target is near
proc bin_key {x y pitch} {
  global core dbu
  return [list [expr {int(($x - [$core xMin]) / ($pitch * $dbu))}] [expr {int(($y - [$core yMin]) / ($pitch * $dbu))}]]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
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

# Sparse logic far from every target, such as port buffers and cells between
# the macros, gets a target at the centre of the far cells around the
# farthest one, until every logic cell is within the reach
set reach_limit [setting SPARE_REACH 20.0]
set points [lmap inst $logic {inst_center $inst}]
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
  lappend targets [list $x $y sparse]
  set nearest [lmap point $points distance $nearest {
    expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}
  }]
}
puts "Spares: [llength $targets] clusters"

# Clusters that cost a neighbour's path slack in an earlier round move a few
# um, in turn east, west, north and south of their target
set moves_file [setting SPARE_MOVES ""]
if {$moves_file ne "" && [file exists $moves_file]} {
  set channel [open $moves_file]
  while {[gets $channel line] >= 0} {
    lassign $line cluster_index count
    lassign [lindex {{1 0} {-1 0} {0 1} {0 -1}} [expr {($count - 1) % 4}]] step_x step_y
    set distance [expr {$move_step * $dbu * (1 + ($count - 1) / 4)}]
    lassign [lindex $targets $cluster_index] x y kind
    lset targets $cluster_index [list [expr {$x + $step_x * $distance}] [expr {$y + $step_y * $distance}] $kind]
    puts "Spares: cluster $cluster_index moves, move $count"
  }
  close $channel
}

# Free sites: row extents less every cell but fill and the macros with their
# halos. The pin channels' soft blockages only kept the global placer out, and
# logic sits in them, so spares may too.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set row_ys [lsort -integer [dict keys $rows]]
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

# Start wiring over the rows on M1 and M2. A spare under an M1 shape would
# short to it, and one under more than one M2 shape can leave the router no
# way onto its pins, since every start net keeps its wiring.
set row_height [lindex [dict get $rows [lindex $row_ys 0]] 0 4]
set row_bottom [lindex $row_ys 0]
set low_wires {}
proc mark_wire {layer x1 y1 x2 y2} {
  global low_wires row_height row_bottom
  set first [expr {max(0, ($y1 - $row_bottom) / $row_height)}]
  set last [expr {($y2 - 1 - $row_bottom) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend low_wires [list $layer [expr {$row_bottom + $index * $row_height}]] [list $x1 $x2]
  }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in {M1 M2}} {
        mark_wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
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

# Clusters: cells placed largest first around the target, each fill cell under
# a spare removed
set removed_fill {}
set spares {}
set clusters {}
set index 0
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
    lappend spares $inst
  }
  lappend clusters [list $index $kind $insts]
  incr index
}

# Fill under the spares goes
foreach inst $spares {
  set box [$inst getBBox]
  if {![dict exists $fill_by_row [$box yMin]]} {
    continue
  }
  set kept {}
  foreach fill [dict get $fill_by_row [$box yMin]] {
    set fill_box [$fill getBBox]
    if {[$fill_box xMin] < [$box xMax] && [$fill_box xMax] > [$box xMin]} {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row [$box yMin] $kept
}
global_connect
puts "Spares: [llength $spares] cells in [llength $clusters] clusters, [llength $removed_fill] fill cells removed"

# No spare may overlap a start cell
set overlaps [catch {check_placement -verbose} message]

# Reach: the distance from each logic cell to its nearest cluster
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
set reaches {}
foreach inst $logic {
  lassign [inst_center $inst] x y
  set nearest ""
  foreach center $centers {
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend reaches [expr {$nearest / $dbu}]
}
set reaches [lsort -real $reaches]

# Start cells beside a spare, whose paths are timed before and after
set neighbours {}
set reach_dbu [expr {round($neighbour_reach * $dbu)}]
set logic_by_row {}
foreach inst $logic {
  dict lappend logic_by_row [[$inst getBBox] yMin] $inst
}
foreach inst $spares {
  set box [$inst getBBox]
  regexp {^spare_(\d+)_} [$inst getName] -> cluster_index
  foreach row_y [dict keys $logic_by_row] {
    if {$row_y < [$box yMin] - 270 - $reach_dbu || $row_y > [$box yMax] + $reach_dbu} {
      continue
    }
    foreach other [dict get $logic_by_row $row_y] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach_dbu && [$other_box xMin] <= [$box xMax] + $reach_dbu} {
        if {![dict exists $neighbours [$other getName]]} {
          dict set neighbours [$other getName] $cluster_index
        }
      }
    }
  }
}

# Slack through the neighbours' pins and at every scene, on the start's parasitics
set start_dir [file dirname $start_db]
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $start_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode
report_corners "release 1.2"
set channel [open $spare_dir/before_timing.txt w]
foreach scene [sta::scenes] {
  puts $channel [format "%s %.2f %.2f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                   [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $channel
report_power -scene slow > $spare_dir/before_power_slow.rpt
source flow/spare_paths.tcl
write_neighbour_slacks [dict keys $neighbours] $spare_dir/before_neighbours.txt
set channel [open $spare_dir/neighbours.txt w]
dict for {name cluster_index} $neighbours {
  puts $channel [list $name $cluster_index]
}
close $channel

# Spares and ties keep their place and their size in every later stage
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach cluster $clusters {
  foreach polarity {hi lo} {
    [$block findNet spare_[lindex $cluster 0]_$polarity] setDoNotTouch 1
  }
}

write_db $spare_dir/placed.odb
write_def $spare_dir/placed.def

# Cluster table and the figures of the plan
set channel [open $spare_dir/clusters.txt w]
puts $channel "# cluster kind x_um y_um"
foreach cluster $clusters center $centers {
  puts $channel [format "%d %s %.2f %.2f" [lindex $cluster 0] [lindex $cluster 1] \
                   [expr {[lindex $center 0] / $dbu}] [expr {[lindex $center 1] / $dbu}]]
}
close $channel
set channel [open $spare_dir/placed.txt w]
set spare_area 0.0
foreach inst $spares {
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set count [llength $reaches]
puts $channel [format "clusters %d" [llength $clusters]]
puts $channel [format "control_clusters %d" [llength [lsearch -all -index 1 $clusters control]]]
puts $channel [format "spare_cells %d" [llength $spares]]
puts $channel [format "spare_area_um2 %.3f" $spare_area]
puts $channel [format "fill_removed %d" [llength $removed_fill]]
puts $channel [format "reach_max_um %.2f" [lindex $reaches end]]
puts $channel [format "reach_p99_um %.2f" [lindex $reaches [expr {int(0.99 * ($count - 1))}]]]
puts $channel [format "reach_median_um %.2f" [lindex $reaches [expr {$count / 2}]]]
puts $channel [format "neighbours %d" [dict size $neighbours]]
close $channel
set channel [open $spare_dir/removed_fill.txt w]
puts $channel [join [lsort $removed_fill] \n]
close $channel
if {$overlaps} {
  error "Spares: placement check failed: $message"
}
puts "Spares: placed, reach [format %.1f [lindex $reaches end]] um at most"
