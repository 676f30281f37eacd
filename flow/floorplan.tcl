# Floorplan: outline, macros, keep-outs, taps and pins
source flow/settings.tcl
source flow/scan_flops.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# Area to fit: cells as they will be after the scan swap, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_area 0.0
set scan_flops [scan_candidates $block]
foreach flop $scan_flops {
  set scan_master [$db findMaster [scan_master_name [[$flop getMaster] getName]]]
  set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area [$flop getMaster]]}]
}
set core_area [expr {($cell_area + $scan_area + $macro_area) / $target_utilization}]

foreach lib [$db getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set m $core_margin

if {[info exists die_size]} {
  # A die given by the settings, whose core must hold whole rows and sites
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $m}]
  set core_height [expr {$die_height - 2 * $m}]
  foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      error "die $die_width x $die_height um: core side $length is not a whole number of $step um steps"
    }
  }
} else {
  # Die of 3:2 whose core, inside a fixed margin, has that area: with die height
  # H, (a H - 2 m) (H - 2 m) = core area. The core is then snapped to whole rows
  # and sites.
  set a $die_aspect
  set die_height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) * ($a + 1) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
  set core_height [expr {round(($die_height - 2 * $m) / $row_height) * $row_height}]
  set core_width [expr {round(($a * $die_height - 2 * $m) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $m}]
  set die_height [expr {$core_height + 2 * $m}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/make_tracks.tcl

set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.1f + scan %.1f (%d flops) + macros %.1f um2, utilization %.2f%%" \
  $cell_area $scan_area [llength $scan_flops] $macro_area [expr {100 * $utilization}]]

# Macros by master and hierarchy
proc find_macros {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [$inst getName] -> key]} {
      dict set found $key $inst
    }
  }
  set ordered {}
  foreach key [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $key]
  }
  return $ordered
}

set store [find_macros $block fakeram7_256x256 {u_store[./]u_ram_(\d+)(?:[./]|$)}]
set bank_a [find_macros $block fakeram_256x64 {u_fft[./]u_bank_(a\d+)(?:[./]|$)}]
set bank_b [find_macros $block fakeram_256x64 {u_fft[./]u_bank_(b\d+)(?:[./]|$)}]
set legs [find_macros $block fakeram_256x64 {u_twiddle[./]u_leg_(\d+)(?:[./]|$)}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {[llength $store] != 3 || [llength $bank_a] != 4 || [llength $bank_b] != 4 || [llength $legs] != 3
    || $macro_count != 14} {
  error "macros found: store [llength $store], set A [llength $bank_a], set B [llength $bank_b],\
    legs [llength $legs], all $macro_count"
}

# Orientation that turns the pin edge and the clock pin of the LEF's R0 view
# to the wanted sides
proc macro_orientation {master pin_edge clock_end} {
  set width [$master getWidth]
  set height [$master getHeight]
  set x_sum 0.0
  set shapes 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr shapes
      }
    }
  }
  set lef_edge [expr {$x_sum / $shapes < $width / 2.0 ? "west" : "east"}]
  set clock_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set lef_clock [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 > $height / 2.0 ? "north" : "south"}]
  set flip_x [expr {$lef_edge ne $pin_edge}]
  set flip_y [expr {$lef_clock ne $clock_end}]
  return [lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]]
}

# Macro pins sit on M4 tracks: the origin takes the nearest y that puts the
# clock pin on one, moving only away from the core edge it is flush with.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
proc pin_track_y {master orientation y edge} {
  global m4_tracks dbu
  set box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set local [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$orientation in {MX R180}} {
    set local [expr {double([$master getHeight]) / $dbu - $local}]
  }
  set pin [expr {round(($y + $local) * $dbu)}]
  set best ""
  foreach track $m4_tracks {
    if {($edge eq "north" && $track <= $pin) || ($edge eq "south" && $track >= $pin)} {
      if {$best eq "" || abs($track - $pin) < abs($best - $pin)} {
        set best $track
      }
    }
  }
  return [expr {double($best) / $dbu - $local}]
}

set core_left $m
set core_right [expr {$m + $core_width}]
set core_bottom $m
set core_top [expr {$m + $core_height}]
proc snap_site {x direction} {
  global core_left site_width
  set steps [expr {($x - $core_left) / $site_width}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$core_left + $steps * $site_width}]
}

proc place_row_macro {inst x edge pin_edge} {
  global core_top core_bottom dbu
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  # North row: clock pins to the south end, at the channel's mouth
  if {$edge eq "north"} {
    set orientation [macro_orientation $master $pin_edge south]
    set y [pin_track_y $master $orientation [expr {$core_top - $height}] north]
  } else {
    set orientation [macro_orientation $master $pin_edge north]
    set y [pin_track_y $master $orientation $core_bottom south]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y [expr {$x + double([$master getWidth]) / $dbu}] [expr {$y + $height}]]
}

set ram_width [expr {double([[[lindex $store 0] getMaster] getWidth]) / $dbu}]
set bank_width [expr {double([[[lindex $bank_a 0] getMaster] getWidth]) / $dbu}]

# North-west: store pair across one channel, the third facing east
set x $core_left
set boxes [dict create]
dict set boxes ram0 [place_row_macro [lindex $store 0] $x north east]
set x [snap_site [expr {$x + $ram_width + $store_channel}] up]
dict set boxes ram1 [place_row_macro [lindex $store 1] $x north west]
set x [snap_site [expr {$x + $ram_width + $back_to_back_gap}] up]
dict set boxes ram2 [place_row_macro [lindex $store 2] $x north east]

# East: sets A (north) and B (south) as facing pairs, flush with the east edge
set bank3_x [snap_site [expr {$core_right - $bank_width}] down]
set bank2_x [snap_site [expr {$bank3_x - $bank_channel - $bank_width}] down]
set bank1_x [snap_site [expr {$bank2_x - $bank_width - $back_to_back_gap}] down]
set bank0_x [snap_site [expr {$bank1_x - $bank_channel - $bank_width}] down]
set bank_x [list $bank0_x $bank1_x $bank2_x $bank3_x]
foreach index {0 1 2 3} pin_edge {east west east west} {
  dict set boxes a$index [place_row_macro [lindex $bank_a $index] [lindex $bank_x $index] north $pin_edge]
  dict set boxes b$index [place_row_macro [lindex $bank_b $index] [lindex $bank_x $index] south $pin_edge]
}

# South: twiddle legs west of set B, a facing pair and one facing east
set leg3_x [snap_site [expr {[lindex $bank_x 0] - $bank_channel - $bank_width}] down]
set leg2_x [snap_site [expr {$leg3_x - $bank_width - $back_to_back_gap}] down]
set leg1_x [snap_site [expr {$leg2_x - $bank_channel - $bank_width}] down]
dict set boxes leg1 [place_row_macro [lindex $legs 0] $leg1_x south east]
dict set boxes leg2 [place_row_macro [lindex $legs 1] $leg2_x south west]
dict set boxes leg3 [place_row_macro [lindex $legs 2] $leg3_x south east]

# Halos, kept free of rows by the tap step
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Channels between facing macros: soft blockages keep logic out and let
# repair put buffers there
proc channel_blockage {block west_box east_box} {
  global dbu macro_halo
  set x1 [expr {[lindex $west_box 2] + $macro_halo}]
  set x2 [expr {[lindex $east_box 0] - $macro_halo}]
  set y1 [expr {max([lindex $west_box 1], [lindex $east_box 1])}]
  set y2 [expr {min([lindex $west_box 3], [lindex $east_box 3])}]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
channel_blockage $block [dict get $boxes ram0] [dict get $boxes ram1]
channel_blockage $block [dict get $boxes a0] [dict get $boxes a1]
channel_blockage $block [dict get $boxes a2] [dict get $boxes a3]
channel_blockage $block [dict get $boxes b0] [dict get $boxes b1]
channel_blockage $block [dict get $boxes b2] [dict get $boxes b3]
channel_blockage $block [dict get $boxes leg1] [dict get $boxes leg2]
channel_blockage $block [dict get $boxes leg3] [dict get $boxes b0]

# The store's east pins face set A across the trajectory's logic. Where that
# gap is too narrow for logic (the compact die leaves 27.5 um) it is a pin
# channel as well, along the store's whole pin edge: with logic below set A
# the router ran out of M6 tracks over the store's lowest pins.
if {[lindex [dict get $boxes a0] 0] - [lindex [dict get $boxes ram2] 2] < $max_channel_gap} {
  set store_pins [dict get $boxes ram2]
  channel_blockage $block $store_pins [lreplace [dict get $boxes a0] 1 1 [lindex $store_pins 1]]
}

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by edge
set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^(s_axis_|est_)} { lappend west_pins $name }
    {^m_axis_} { lappend east_pins $name }
    {^(clk|fe_clk)$} { }
    {^(s_axil_|irq$|lite_phase$|rst_n$|fe_rst_n$|test_mode$|scan_)} { lappend south_pins $name }
    default { error "port $name has no edge" }
  }
}
set store_bottom [lindex [dict get $boxes ram0] 1]
set set_b_top [lindex [dict get $boxes b0] 3]
set set_a_bottom [lindex [dict get $boxes a0] 1]
set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" $core_bottom [expr {$store_bottom - $macro_halo}]]
set_io_pin_constraint -pin_names $east_pins \
  -region [format "right:%.3f-%.3f" [expr {$set_b_top + $macro_halo}] [expr {$set_a_bottom - $macro_halo}]]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$core_left + $clock_pin_gap}] [expr {$leg1_x - 2 * $clock_pin_gap}]]

# Each chain's ports side by side, chains in order along the edge
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $scan_pins -group -order

# clk enters west of the twiddle legs, fe_clk at the south-west corner
place_pin -pin_name clk -layer $vertical_pin_layer -location [list [expr {$leg1_x - $clock_pin_gap}] 0] \
  -force_to_die_boundary
place_pin -pin_name fe_clk -layer $vertical_pin_layer -location [list [expr {$core_left + $clock_pin_gap / 2}] 0] \
  -force_to_die_boundary
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

write_db $result_dir/floorplan.odb
write_def $result_dir/floorplan.def
