# Layout settings, sourced by every stage

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The layout tool's own settings, where the tools include names them
if {[info exists ::env(PNR_TOOL_SETTINGS)] && $::env(PNR_TOOL_SETTINGS) ne ""} {
  source $::env(PNR_TOOL_SETTINGS)
}

# Inputs
set design labasa_pnc
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_dir [setting PLATFORM_BUILD build/platform]
set netlist [setting PNR_NETLIST build/synth/labasa_pnc.v]
set sdc_file [setting PNR_SDC constraints/func.sdc]
set result_dir [setting PNR_RESULTS build/pnr]

# Technology: M1 to M7 only
set tech_lef $platform_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L SL} {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/lef/$master.lef
}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Share of each layer's tracks that global routing leaves to detailed routing
set route_adjustments [list $min_routing_layer-$max_routing_layer 0.25]

# Timing views: slow corner (SS, 0.63 V, 100 C), the thresholds that
# synthesis maps to
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $kit_dir/lib/NLDM/$master.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.52
set die_aspect 1.5
# Eight rows and forty sites, so rows and tracks keep in step with the die
set core_margin 2.16
set macro_halo 2.0
set store_channel 20.0
set bank_channel 12.0
# Macros placed back to back touch their edge obstructions, which breaks metal spacing
set back_to_back_gap 0.2
set clock_pin_gap 6.0
# A gap between macros up to this wide, with pins facing it, is a pin channel
set max_channel_gap 30.0
set pin_channels 7
set horizontal_pin_layer M4
set vertical_pin_layer M5

# Taps: the deck's well-tap distance is 30 um from any cell
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 16
# A clock whose piece of the chains is left one flop short, or none
set scan_room_clock ""
set scan_master_map {DFFHQNx SDFHx}
set sync_pattern {sync}
set reset_sync_pattern {reset}
# The divider register makes lite_clk. In test mode the lite registers take clk
# through the mux, so its state reaches no capture, and as a scan flop at the
# root it sat 142 ps ahead of its chain neighbours, or became a port register
# at a chain's end.
set clock_register_pattern {u_clock_div\.divider_q}

# Placement and repair
set place_density 0.60
set max_fanout 32
set ocv_derate 0.05
set macro_derate 0.10

# Power grid: M1 and M2 rails, straps on M5, M6 and M7. The bumps of each
# rail stand on a 50 um grid, the two grids 25 um apart, and land on the M7
# straps under 16 um pads.
set rail_width 0.018
set m5_strap {width 0.12 pitch 5.4}
set m6_strap {width 0.544 pitch 5.0}
# A pitch of 50/7 um puts the other rail's bumps, 25 um over, on straps of
# their own, and three straps of a rail under each pad
set m7_strap [list width 0.544 pitch [expr {50.0 / 7}]]
set v6_cut_pitch {0.34 0.08}
set bump_pitch 50.0
set bump_pad 16.0

# A derivative's settings replace those above
if {[setting PNR_VARIANT ""] ne ""} {
  source [setting PNR_VARIANT ""]
}
