# Power grid
source flow/settings.tcl
read_db $result_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Bump grid: the origin that gives the poorer rail the most bumps over the
# core, then the smallest strip along an edge without a bump of either rail
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

proc bump_lines {origin low high} {
  global bump_pitch
  set lines {}
  set first [expr {$origin + ceil(($low - $origin) / $bump_pitch) * $bump_pitch}]
  for {set line $first} {$line <= $high} {set line [expr {$line + $bump_pitch}]} {
    lappend lines $line
  }
  return $lines
}

proc edge_gap {lines low high} {
  if {![llength $lines]} {
    return [expr {$high - $low}]
  }
  return [expr {max([lindex $lines 0] - $low, $high - [lindex $lines end])}]
}

set best ""
for {set x 0.0} {$x < $bump_pitch} {set x [expr {$x + 0.5}]} {
  for {set y 0.0} {$y < $bump_pitch} {set y [expr {$y + 0.5}]} {
    set counts {}
    set x_gap 0.0
    set y_gap 0.0
    foreach shift [list 0 [expr {$bump_pitch / 2}]] {
      set columns [bump_lines [expr {$x + $shift}] $left $right]
      set rows [bump_lines [expr {$y + $shift}] $bottom $top]
      lappend counts [expr {[llength $columns] * [llength $rows]}]
      set x_gap [expr {max($x_gap, [edge_gap $columns $left $right])}]
      set y_gap [expr {max($y_gap, [edge_gap $rows $bottom $top])}]
    }
    set fewest [tcl::mathfunc::min {*}$counts]
    set gap [expr {max($x_gap, $y_gap)}]
    set both [expr {$x_gap + $y_gap}]
    if {$best eq "" || $fewest > [lindex $best 0]
        || ($fewest == [lindex $best 0] && $gap < [lindex $best 1] - 1e-6)
        || ($fewest == [lindex $best 0] && abs($gap - [lindex $best 1]) < 1e-6 && $both < [lindex $best 2] - 1e-6)} {
      set best [list $fewest $gap $both $x $y $counts]
    }
  }
}
lassign $best fewest gap both bump_x bump_y counts

set bump_file [open $result_dir/bumps.txt w]
foreach net {VDD VSS} shift [list 0 [expr {$bump_pitch / 2}]] {
  foreach column [bump_lines [expr {$bump_x + $shift}] $left $right] {
    foreach row [bump_lines [expr {$bump_y + $shift}] $bottom $top] {
      puts $bump_file [format "%s %.3f %.3f %.1f" $net $column $row $bump_pad]
    }
  }
}
close $bump_file
puts [format "bumps: VDD grid origin (%.1f, %.1f) um, %d VDD and %d VSS bumps, edge strip %.1f um" \
  $bump_x $bump_y {*}$counts $gap]

# M7 straps: VDD ones on the VDD bump columns, VSS ones half a pitch over,
# which the two grids' offset of half a bump pitch needs
set m7_pitch [dict get $m7_strap pitch]
set m7_width [dict get $m7_strap width]
if {abs(fmod($bump_pitch / 2, $m7_pitch) - $m7_pitch / 2) > 1e-6} {
  error "M7 pitch $m7_pitch does not put both bump grids on straps"
}
set m7_offset [expr {fmod($bump_x - $left, $m7_pitch)}]
if {$m7_offset < $m7_width} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}

define_pdn_grid -name core -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -pitch [dict get $m5_strap pitch] \
  -spacing [expr {[dict get $m5_strap pitch] / 2 - [dict get $m5_strap width]}] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -pitch [dict get $m6_strap pitch] \
  -spacing [expr {[dict get $m6_strap pitch] / 2 - [dict get $m6_strap width]}] -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart; the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Edge strips. Where a rail's outer bump column stands more than a quarter
# pitch from the core edge (VSS has 34 um on both sides of this die), the
# edge macros' current has to cross that strip on M6 to reach a bump. Each
# M6 strap of the rail there gets a second one in the gap above it, joined
# to the rail's M5 and M7 straps with the grid's own vias. With 5 um M6
# pitch alone the east banks' VSS drop was 2.46% against 1.57% on VDD.
proc rail_shapes {net layer} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc rail_via {net bottom top} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
        continue
      }
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
        return $via
      }
    }
  }
  error "no $bottom to $top via on [$net getName]"
}

proc add_edge_straps {block rail other x_low x_high} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set net [$block findNet $rail]
  set core_width [[$block getCoreArea] dx]
  set own {}
  foreach box [rail_shapes $net M6] {
    if {[lindex $box 2] - [lindex $box 0] > 3 * $core_width / 4} {
      lappend own $box
    }
  }
  set others {}
  foreach box [rail_shapes [$block findNet $other] M6] {
    if {[lindex $box 2] - [lindex $box 0] > 3 * $core_width / 4} {
      lappend others [lindex $box 1]
    }
  }
  set others [lsort -integer $others]
  set straps_m7 [rail_shapes $net M7]
  set straps_m5 [rail_shapes $net M5]
  set via_m6 [rail_via $net M6 M7]
  set via_m5 [rail_via $net M5 M6]
  set m6 [[ord::get_db_tech] findLayer M6]
  set x_a [expr {round($x_low * $dbu)}]
  set x_b [expr {round($x_high * $dbu)}]
  set wire [odb::dbSWire_create $net ROUTED]
  set added 0
  foreach strap [lsort -integer -index 1 $own] {
    lassign $strap - y_a - y_b
    set index [lsearch -integer -sorted -bisect $others $y_b]
    if {$index + 1 >= [llength $others]} {
      continue
    }
    set next [lindex $others [expr {$index + 1}]]
    set width [expr {$y_b - $y_a}]
    set low [expr {($y_b + $next - $width) / 2}]
    set low [expr {$low - $low % 2}]
    set high [expr {$low + $width}]
    odb::dbSBox_create $wire $m6 $x_a $low $x_b $high STRIPE
    set middle [expr {($low + $high) / 2}]
    foreach box $straps_m7 {
      lassign $box left - right -
      if {$left >= $x_a && $right <= $x_b} {
        odb::dbSBox_create $wire $via_m6 [expr {($left + $right) / 2}] $middle STRIPE
      }
    }
    foreach box $straps_m5 {
      lassign $box left bottom right top
      if {$left >= $x_a && $right <= $x_b && $bottom <= $low && $top >= $high} {
        odb::dbSBox_create $wire $via_m5 [expr {($left + $right) / 2}] $middle STRIPE
      }
    }
    incr added
  }
  puts [format "pdn: %d extra %s M6 straps from %.1f to %.1f um" $added $rail $x_low $x_high]
}

foreach rail {VDD VSS} other {VSS VDD} shift [list 0 [expr {$bump_pitch / 2}]] {
  set columns [bump_lines [expr {$bump_x + $shift}] $left $right]
  if {[lindex $columns 0] - $left > $bump_pitch / 4} {
    add_edge_straps $block $rail $other $left [expr {[lindex $columns 0] + $bump_pad / 2}]
  }
  if {$right - [lindex $columns end] > $bump_pitch / 4} {
    add_edge_straps $block $rail $other [expr {[lindex $columns end] - $bump_pad / 2}] $right
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $result_dir/pdn.odb
write_def $result_dir/pdn.def
