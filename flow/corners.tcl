# Timing at the slow and fast corners, for the stages from the clock tree on

# Fast corner (FF, 0.77 V, 0 C) of the same thresholds
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz
                 OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz
                 SEQ_${vt}_FF_nldm_220123.lib} {
    lappend fast_libs $kit_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}

# Scenes: the slow and fast corners of the functional mode. The SRAMs have
# one typical view, which serves both corners. Derates come from the SDC.
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
  read_liberty $lib
}
set_mode func
read_sdc $sdc_file
define_scene slow -mode func -liberty [concat $slow_libs $macro_libs]
define_scene fast -mode func -liberty [concat $fast_libs $macro_libs]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Scan shift as two more scenes, so that repair also sees hold on the chains
# and resets that cross between clock domains, which are on one clock only in
# scan
set shift_sdc_file [setting PNR_SHIFT_SDC constraints/shift.sdc]
proc add_shift_mode {} {
  global shift_sdc_file slow_libs fast_libs macro_libs
  read_sdc -mode shift $shift_sdc_file
  if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
    define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
  }
  set_mode func
}

# Hold repair keeps this much in hand at every scene: the most that the
# repair's view of an endpoint near the worst slack exceeded sign-off's on the
# closure layout (5.2 ps, shift mode at SS), and 2 ps for another layout. The
# plan's closure section gives the measurement.
set hold_margin 7.2

# Worst and total slack of setup and hold in each scene, in ps
proc report_corners {title} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "%s, %s: setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps" $title [$scene name] {*}$figures]
  }
}

# Worst hold slack of every endpoint in each scene, as a table in ps. Paths
# come by path group, so an endpoint that two clocks capture can appear
# twice. The timer's names are bare, as in sign-off's tables
# (beat_count[0]$_SDFFE_PP0P_/D), where the database escapes the brackets.
proc write_hold_slacks {table_file} {
  set out [open $table_file w]
  puts $out "scene\tendpoint\tslack_ps"
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    if {![dict size $worst]} {
      close $out
      error "no hold endpoint in scene $scene"
    }
    dict for {name slack} $worst {
      puts $out [format "%s\t%s\t%.3f" $scene $name $slack]
    }
    puts [format "hold endpoints, %s: %d, worst %.1f ps" $scene [dict size $worst] \
      [tcl::mathfunc::min {*}[dict values $worst]]]
  }
  close $out
}
