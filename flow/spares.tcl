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

# A spare keeps this far from the cells beside it when their paths are read
set neighbour_reach 1.0
set move_step 4.0

source flow/spare_clusters.tcl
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

# Start wiring over the rows on M1 and M2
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

# Clusters around the targets
set clusters [place_clusters $targets $spare_cells 0]
set spares [concat {*}[lmap cluster $clusters {lindex $cluster 2}]]

# Fill under the spares goes
set removed_fill {}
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

# Reach of the placed clusters
set centers [cluster_centers $clusters]
set reaches [logic_reaches $centers]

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

keep_clusters $clusters
write_db $spare_dir/placed.odb
write_def $spare_dir/placed.def

# Cluster table and the figures of the plan
write_cluster_table $spare_dir/clusters.txt $clusters $centers
set channel [open $spare_dir/placed.txt w]
puts_cluster_figures $channel $clusters
puts $channel [format "fill_removed %d" [llength $removed_fill]]
puts_reach_figures $channel $reaches
puts $channel [format "neighbours %d" [dict size $neighbours]]
close $channel
set channel [open $spare_dir/removed_fill.txt w]
puts $channel [join [lsort $removed_fill] \n]
close $channel
if {$overlaps} {
  error "Spares: placement check failed: $message"
}
puts "Spares: placed, reach [format %.1f [lindex $reaches end]] um at most"
