# Clock tree targets on the routed, extracted layout: insertion, skew and clock slew

source flow/settings.tcl

set mode [setting CLOCK_CHECK_MODE func]
set sdc_file [setting CLOCK_CHECK_SDC constraints/$mode.sdc]
set def_file [setting CLOCK_CHECK_DEF $result_dir/$design.def]
set max_insertion [setting CLOCK_MAX_INSERTION 350]
set max_lite_insertion [setting CLOCK_MAX_LITE_INSERTION 420]
set max_skew [setting CLOCK_MAX_SKEW 80]
set max_slew [setting CLOCK_MAX_SLEW ""]
set macro_count 14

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

# Layout, both corners and their parasitics
if {[catch {
  foreach file [list $def_file $sdc_file $result_dir/${design}_slow.spef $result_dir/${design}_fast.spef] {
    if {![file isfile $file]} {
      error "no file $file"
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def_file
  source flow/corners.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $result_dir/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  source $sdc_file
} message]} {
  result "inputs" 0 $message
  finish
}
puts "mode $mode, $def_file, parasitics extracted"

# Arrival at a sink: midway between early and late, as the port budgets count
# it, and the late one for insertion; empty where the clock does not reach
proc arrival {pin clock scene} {
  set text [report_text {report_arrival -scene $scene -digits 3 $pin}]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [list [expr {($early + $late) / 2}] $late]
}

# A report's text; with_output_to_variable returns nothing here
proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Cells from each generated clock's source back to its register: the divider
set divider_pins {}
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set cell [get_cells -of_objects [get_property $clock sources]]
  while {1} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clock_input [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_input]} {
      lappend dividers [get_full_name $cell]
      lappend divider_pins {*}$clock_input {*}[get_pins -of_objects $cell -filter "direction == output"]
      break
    }
    lappend divider_pins {*}[get_pins -of_objects $cell]
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $inputs 0]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
  }
}

# Sinks of each clock at the slow corner: flops and macro clock pins, the
# divider apart. The targets are those of the functional mode.
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] in $dividers} {
        continue
      }
      set kind [expr {[get_name [get_lib_cells -of_objects $cell]] in $macro_masters ? "macros" : "flops"}]
      # The structural search also finds registers that case analysis takes
      # off this clock; they have no arrival of it
      set times [arrival $pin $name slow]
      if {$times ne ""} {
        lappend sink_arrivals($name,$kind) $times
      }
    }
  }
}

proc column {clocks index {kinds {flops macros}}} {
  set values {}
  foreach clock $clocks {
    foreach kind $kinds {
      if {[info exists ::sink_arrivals($clock,$kind)]} {
        lappend values {*}[lmap item $::sink_arrivals($clock,$kind) {lindex $item $index}]
      }
    }
  }
  return $values
}

proc summary {clock kind} {
  return [format "%d %s, mean %.1f, latest %.1f ps" [llength [column $clock 0 $kind]] $kind \
    [mean [column $clock 0 $kind]] [tcl::mathfunc::max {*}[column $clock 1 $kind]]]
}

proc spread {clocks} {
  set middles [column $clocks 0]
  return [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
}

proc latest {clock} {
  return [tcl::mathfunc::max {*}[column $clock 1]]
}

# Insertion and skew at the slow corner
if {$mode eq "func"} {
  if {![info exists sink_arrivals(clk,flops)]} {
    result "clk sinks" 0 "clk reaches no flop"
    finish
  }
  set macros_reached [llength [column clk 0 macros]]
  result "clk macros" [expr {$macros_reached == $macro_count}] \
    "$macros_reached macro clock pins, $macro_count expected"
  result "clk insertion" [expr {[latest clk] <= $max_insertion}] \
    "[summary clk flops]; [expr {$macros_reached ? [summary clk macros] : {no macros}}]; limit $max_insertion ps"
  if {![info exists sink_arrivals(lite_clk,flops)]} {
    result "lite_clk sinks" 0 "lite_clk reaches no flop"
    finish
  }
  result "lite_clk insertion" [expr {[latest lite_clk] <= $max_lite_insertion}] \
    "[summary lite_clk flops] from the clk pin through the divider; limit $max_lite_insertion ps"
  puts [format "info  lite_clk mean arrival %+.1f ps from that of clk" \
    [expr {[mean [column lite_clk 0]] - [mean [column clk 0]]}]]
  result "skew clk and lite_clk" [expr {[spread {clk lite_clk}] <= $max_skew}] \
    [format "%.1f ps between the earliest and latest sink; limit %s ps" [spread {clk lite_clk}] $max_skew]
  if {[info exists sink_arrivals(fe_clk,flops)]} {
    result "skew fe_clk" [expr {[spread fe_clk] <= $max_skew}] \
      [format "%s; %.1f ps between the earliest and latest sink; limit %s ps" [summary fe_clk flops] \
        [spread fe_clk] $max_skew]
  } else {
    result "fe_clk sinks" 0 "fe_clk reaches no flop"
  }
  puts "info  divider registers clocked ahead of the tree: [join $dividers {, }]"

  # Macro clock pins behind a clock gate, with the gate's own arrival
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
    set cell [get_cells -of_objects $pin]
    if {[get_name [get_lib_cells -of_objects $cell]] ni $macro_masters} {
      continue
    }
    # The tree may buffer the gate's output. A walk that reaches a port, a cell
    # of more than one input or a ninth buffer finds no gate.
    set net [get_nets -of_objects $pin]
    set gate ""
    for {set buffers 0} {$buffers < 9} {incr buffers} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell_above [get_cells -of_objects $driver]
      if {[string match ICG* [get_name [get_lib_cells -of_objects $cell_above]]]} {
        set gate $cell_above
        break
      }
      set inputs [get_pins -of_objects $cell_above -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set net [get_nets -of_objects $inputs]
    }
    if {$gate eq ""} {
      continue
    }
    set gate_times [arrival [get_pins -of_objects $gate -filter "is_clock"] clk slow]
    set macro_times [arrival $pin clk slow]
    if {$gate_times eq "" || $macro_times eq ""} {
      result "macro gate [get_full_name $cell]" 0 "no clk arrival at the gate or the macro"
      continue
    }
    puts [format "info  macro %s: gate %s %.1f ps, %d buffers, clock pin %.1f ps (late %.1f ps)" [get_full_name $cell] \
      [get_full_name $gate] [lindex $gate_times 0] $buffers [lindex $macro_times 0] [lindex $macro_times 1]]
  }
}

# Clock slew: every pin of the clock network, the divider's included, at both
# corners, against the SDC's clock path limit and a limit given here
write_sdc $result_dir/clock_check_$mode.sdc
set sdc_limit ""
set channel [open $result_dir/clock_check_$mode.sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)\s+\[get_clocks} $line -> value]} {
    set sdc_limit [expr {$sdc_limit eq "" ? $value : min($sdc_limit, $value)}]
  }
}
close $channel
set limits {}
if {$sdc_limit ne ""} {
  lappend limits $sdc_limit
}
if {$max_slew ne ""} {
  lappend limits $max_slew
}
set slew_limit [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : ""}]
puts "info  clock slew limit: SDC [expr {$sdc_limit eq "" ? "none" : "$sdc_limit ps"}],\
  given [expr {$max_slew eq "" ? "none" : "$max_slew ps"}]"

set clock_pins $divider_pins
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach port [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]] {
  lappend clock_pins $port
}

foreach scene {slow fast} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $clock_pins {
    set text [report_text {report_slews -corner $scene $pin}]
    set line [lindex [split [string trim $text] "\n"] end]
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [string range $line [string length [get_full_name $pin]] end]]
    if {![llength $values]} {
      result "slew $scene" 0 "no slew read at [get_full_name $pin]"
      finish
    }
    set slew [tcl::mathfunc::max {*}$values]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }
  set text [report_text {report_check_types -max_slew -violators -scenes $scene}]
  set library_over 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name] && ![catch {get_pins $name} pin] && [sta::is_clock $pin]} {
      incr library_over
    }
  }
  result "clock slew $scene" [expr {$over == 0 && $library_over == 0}] \
    [format "%d pins, worst %.1f ps at %s; %d over %s, %d over their library or SDC limit" [llength $clock_pins] \
      $worst $worst_pin $over [expr {$slew_limit eq "" ? "no given limit" : "$slew_limit ps"}] $library_over]
}

finish
