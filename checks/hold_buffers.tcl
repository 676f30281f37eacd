# Hold buffers of the routed layout, counted by the kind of path that each one pads
#
# A report, not a pass or fail: it fails only where it can't read the layout,
# finds no hold buffer or misses a figure that it reports. Each buffer takes the
# class of the worst hold path through it over the flow's four scenes.

source flow/settings.tcl
set report_file [setting HOLD_BUFFERS_REPORT $result_dir/hold_buffers.txt]
set list_file [setting HOLD_BUFFERS_LIST [file rootname $report_file]_list.txt]
set hold_pattern {^hold[0-9]+$}
set scenes {slow fast shift_slow shift_fast}

# Layout, and its hold buffers before anything is timed
read_db $result_dir/final.odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  error "no instance matches $hold_pattern in $result_dir/final.odb"
}

# Both modes at both corners, on the extracted parasitics
source flow/corners.tcl
set ::clock_tree_built 1
source $sdc_file
add_shift_mode
foreach scene $scenes {
  read_spef -corner $scene $result_dir/${design}_[regsub {^shift_} $scene {}].spef
}
source $sdc_file
add_shift_mode

proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# The hold buffer that feeds each one, if any
set fed_by [dict create]
foreach inst $hold_buffers {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || ![get_property [get_cells [$inst getName]] is_buffer]} {
    error "[$inst getName] ([[$inst getMaster] getName]) is not a buffer"
  }
  set driver ""
  foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp $hold_pattern [[$iterm getInst] getName]]} {
      set driver [[$iterm getInst] getName]
    }
  }
  dict set fed_by [$inst getName] $driver
}

# Functional clock of a register, read in func mode
set domains [dict create]
proc domain_of {inst} {
  set name [get_full_name $inst]
  if {![dict exists $::domains $name]} {
    set clocks {}
    foreach pin [get_pins -of_objects $inst -filter "is_register_clock"] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    dict set ::domains $name [expr {[llength $clocks] ? [join [lsort -unique $clocks] +] : "none"}]
  }
  return [dict get $::domains $name]
}

# Early and late arrival of a clock at a pin in one scene, in ps, kept for
# the sections that ask again
set arrivals [dict create]
proc pin_arrival {pin scene clock} {
  set key [list [get_full_name $pin] $scene $clock]
  if {![dict exists $::arrivals $key]} {
    set text [report_text {report_arrival -scene $scene -digits 2 $pin}]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    dict set ::arrivals $key [list $early $late]
  }
  return [dict get $::arrivals $key]
}

proc clock_pin {inst} {
  set pin [lindex [get_pins -of_objects $inst -filter "is_register_clock"] 0]
  if {$pin eq ""} {
    error "[get_full_name $inst] has no clock pin"
  }
  return $pin
}

# The same at a register
proc clock_arrival {inst scene clock} {
  return [pin_arrival [clock_pin $inst] $scene $clock]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    return macro
  }
  if {[get_property $inst is_sequential]} {
    return register
  }
  return logic
}

# Worst hold path through each buffer and its class
set records {}
set paths [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set worst ""
  foreach scene $scenes {
    foreach path [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1 -scenes $scene] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $path $slack $scene]
      }
    }
  }
  set record [dict create name $name cell [regsub {_ASAP7.*} [[$inst getMaster] getName] {}] \
    area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}] \
    first [expr {[dict get $fed_by $name] eq ""}] class f detail "no timed path" scene "" slack "" padding "" \
    depth 0 launch "" capture "" path ""]
  if {$worst eq ""} {
    lappend records $record
    continue
  }
  lassign $worst path slack scene
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]

  # Logic between the ends, and the hold buffers' delay and count on the path
  set through_logic 0
  set padding 0.0
  set depth 0
  set stages {}
  set points [get_property $path points]
  foreach point [lrange $points 1 end-1] previous [lrange $points 0 end-2] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property $pin instance]
    if {![get_property $cell is_buffer]} {
      set through_logic 1
    } elseif {[regexp $hold_pattern [get_name $cell]] && [get_property $pin direction] eq "output"} {
      set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
      set padding [expr {$padding + $delay}]
      lappend stages [get_name $cell] $delay
      incr depth
    }
  }

  set start_domain [expr {$start_kind eq "register" ? [domain_of [get_property $start instance]] : ""}]
  set end_domain [expr {$end_kind eq "register" ? [domain_of [get_property $end instance]] : ""}]
  set end_pin [expr {$end_kind eq "port" ? [get_full_name $end] : [get_property $end name]}]
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  if {$end_kind eq "macro"} {
    set class e
    set detail "[get_property [get_property $end instance] ref_name] [regsub {\[[0-9]+\]$} $end_pin {}]"
  } elseif {$start_kind eq "register" && $end_kind eq "register" && $end_pin eq "SI" && !$through_logic} {
    set class a
    set detail "$start_domain to $end_domain"
  } elseif {$start_kind eq "port" && [get_property $start direction] eq "input"} {
    set class b
    set detail "[regsub {\[[0-9]+\]$} [get_full_name $start] {}] to [expr {$end_kind eq "register" ? $end_pin : $end_kind}]"
  } elseif {$start_kind eq "register" && $end_kind eq "register" && $start_domain ne $end_domain && $mode eq "shift"} {
    set class d
    set detail "$start_domain to $end_domain"
  } elseif {$start_kind eq "register" && $end_kind eq "register"} {
    set class c
    set detail "$start_domain to $end_domain, $mode"
  } else {
    set class f
    set detail "$start_kind to $end_kind [regsub {\[[0-9]+\]$} $end_pin {}], $mode"
  }
  dict set record class $class
  dict set record detail $detail
  dict set record scene $scene
  dict set record slack $slack
  dict set record padding $padding
  dict set record depth $depth
  set path_key "[get_full_name $start] [get_full_name $end] $scene"
  dict set record path $path_key
  dict set paths $path_key [dict create slack $slack stages $stages]

  # What the port and SRAM sections need of the path
  if {$class in {b e}} {
    dict set paths $path_key [dict merge [dict get $paths $path_key] [dict create padding $padding scene $scene \
      start $start end $end start_kind $start_kind arrival [get_property $path arrival] \
      hold [expr {1e12 * [$path margin]}] start_clock [get_name [get_property $path startpoint_clock]] \
      end_clock [get_name [get_property $path endpoint_clock]] end_clock_pin [get_property $path endpoint_clock_pin]]]
  }
  if {$start_kind eq "register"} {
    dict set record launch [get_property $start instance]
  }
  if {$end_kind eq "register"} {
    dict set record capture [get_property $end instance]
  }
  lappend records $record
}

# Slack less the padding: below 0 misses the specified hold, under the margin
# misses only the flow's repair margin, and above that misses nothing on the
# final parasitics
proc need_bucket {record} {
  if {[dict get $record scene] eq ""} {
    return 3
  }
  set unpadded [expr {[dict get $record slack] - [dict get $record padding]}]
  return [expr {$unpadded < 0 ? 0 : ($unpadded < $::hold_margin ? 1 : ($unpadded < 2 * $::hold_margin ? 2 : 3))}]
}

# Spare buffers: on each path, the fewest-delay buffers that have it as their
# worst path and whose removal keeps the slack at the margin. An estimate, since
# a removed buffer also changes the load on its driver.
set spare [dict create]
set owners [dict create]
foreach record $records {
  if {[dict get $record path] ne ""} {
    dict lappend owners [dict get $record path] [dict get $record name]
  }
}
foreach {key names} $owners {
  set budget [expr {[dict get $paths $key slack] - $hold_margin}]
  set delays [dict get $paths $key stages]
  set owned [lsort -real -index 1 [lmap name $names {list $name [dict get $delays $name]}]]
  foreach item $owned {
    lassign $item name delay
    if {$delay > $budget} {
      break
    }
    set budget [expr {$budget - $delay}]
    dict set spare $name 1
  }
}

# Totals by a key
proc add_up {key record} {
  upvar 1 totals totals
  if {![dict exists $totals $key]} {
    dict set totals $key [dict create buffers 0 area 0.0 chains 0 BUFx2 0 BUFx4 0 other 0 depth 0 fast 0 shift 0 \
      bucket0 0 bucket1 0 bucket2 0 bucket3 0 spare 0]
  }
  dict with totals $key {
    incr buffers
    set area [expr {$area + [dict get $record area]}]
    incr chains [dict get $record first]
    if {[dict get $record cell] in {BUFx2 BUFx4}} {
      incr [dict get $record cell]
    } else {
      incr other
    }
    set depth [expr {max($depth, [dict get $record depth])}]
    incr fast [expr {[dict get $record scene] in {fast shift_fast}}]
    incr shift [string match shift_* [dict get $record scene]]
    incr bucket[need_bucket $record]
    incr spare [dict exists $::spare [dict get $record name]]
  }
}
set totals [dict create]
foreach record $records {
  add_up [dict get $record class] $record
  add_up "[dict get $record class]\t[dict get $record detail]" $record
}

set class_names {
  a "scan links (Q or QN to SI)"
  b "input ports"
  c "register to register, functional"
  d "between functional domains, in shift"
  e "SRAM inputs"
  f "anything else"
}
set out [open $report_file w]
puts $out "Hold buffers of $result_dir/final.odb by class, from checks/hold_buffers.tcl (make hold-buffers)"
puts $out ""
puts $out "Each buffer is classed by the worst hold path through it over the scenes $scenes,"
puts $out "with extracted parasitics. Below 0 and the three columns after it count the buffers by that path's"
puts $out "slack less the delay of the hold buffers on it: below 0 misses the specified hold (the SDC's 8 ps),"
puts $out "0 to $hold_margin ps misses only the flow's repair margin, and $hold_margin ps or more (two columns) misses"
puts $out "neither on the final parasitics."
puts $out "Chains counts the buffers fed by no other hold buffer, Depth the most hold buffers on one path, Fast"
puts $out "and Shift the buffers whose worst path is at the FF corner and in shift mode (a tie goes to the first"
puts $out "scene named). Spare estimates the buffers that could go with every path still at the margin: on each"
puts $out "path, those of least delay whose worst path it is, as long as the slack allows."
puts $out ""
set header [format "%-44s %7s %9s %6s %6s %6s %5s %5s %5s %7s %5s %5s %5s %6s" Class Buffers "Area um2" Chains BUFx2 \
  BUFx4 Depth Fast Shift "Below 0" "0-$hold_margin" "$hold_margin-[expr {2 * $hold_margin}]" "More" Spare]
proc row {label figures} {
  dict with figures {
    return [format "%-44s %7d %9.2f %6d %6d %6d %5d %5d %5d %7d %5d %5d %5d %6d" $label $buffers $area $chains $BUFx2 \
      $BUFx4 $depth $fast $shift $bucket0 $bucket1 $bucket2 $bucket3 $spare]
  }
}
puts $out $header
set sum [dict create buffers 0 area 0.0 chains 0 BUFx2 0 BUFx4 0 other 0 depth 0 fast 0 shift 0 bucket0 0 bucket1 0 \
  bucket2 0 bucket3 0 spare 0]
foreach {class text} $class_names {
  if {![dict exists $totals $class]} {
    continue
  }
  set figures [dict get $totals $class]
  puts $out [row "($class) $text" $figures]
  foreach key [dict keys $sum] {
    dict set sum $key [expr {$key eq "depth" ? max([dict get $sum $key], [dict get $figures $key]) \
      : [dict get $sum $key] + [dict get $figures $key]}]
  }
}
puts $out [row "all" $sum]
if {[dict get $sum other]} {
  puts $out "[dict get $sum other] buffers are cells other than BUFx2 and BUFx4."
}

puts $out ""
puts $out "By path: start to end domain, port to pin, or macro and pin"
puts $out $header
foreach key [lsort [dict keys $totals]] {
  if {[string first "\t" $key] >= 0} {
    lassign [split $key "\t"] class detail
    puts $out [row "  ($class) $detail" [dict get $totals $key]]
  }
}

# Padded scan links by the clocks they join and the skew they span
set links [dict create]
foreach record $records {
  if {[dict get $record class] ne "a"} {
    continue
  }
  set key "[get_full_name [dict get $record launch]] [get_full_name [dict get $record capture]]"
  if {![dict exists $links $key]} {
    set scene [dict get $record scene]
    lassign [split [dict get $record detail] " "] launch_clock - capture_clock
    if {[string match shift_* $scene]} {
      set launch_clock clk
      set capture_clock clk
    }
    set late [lindex [clock_arrival [dict get $record capture] $scene $capture_clock] 1]
    set early [lindex [clock_arrival [dict get $record launch] $scene $launch_clock] 0]
    dict set links $key [dict create skew [expr {$late - $early}] buffers 0 \
      pair "[dict get $record detail], [expr {[string match shift_* $scene] ? "shift" : "func"}]"]
  }
  dict with links $key {
    incr buffers
  }
}
set pairs [dict create]
foreach {key link} $links {
  dict lappend pairs [dict get $link pair] [list [dict get $link skew] [dict get $link buffers]]
}
puts $out ""
puts $out "Padded scan links by clocks and mode of the worst path. Skew is the late capture less the early launch"
puts $out "arrival at that scene, before the common path is credited, in ps."
puts $out [format "  %-34s %6s %8s %8s %8s %8s" "Clocks, mode" Links Buffers "A link" "Median" "Largest"]
foreach pair [lsort [dict keys $pairs]] {
  set items [lsort -real -index 0 [dict get $pairs $pair]]
  set buffers [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
  puts $out [format "  %-34s %6d %8d %8.1f %8.1f %8.1f" $pair [llength $items] $buffers \
    [expr {double($buffers) / [llength $items]}] [lindex $items [expr {[llength $items] / 2}] 0] [lindex $items end 0]]
}
puts $out "Largest skews (ps, buffers, launch and capture):"
set largest [lsort -real -decreasing -index 1 [lmap {key link} $links {list $key [dict get $link skew] [dict get $link buffers]}]]
foreach item [lrange $largest 0 4] {
  lassign $item key skew buffers
  puts $out [format "  %7.1f %4d  %s" $skew $buffers $key]
}

# The fast scene must carry its own lite_clk source latency, not the slow one's
puts $out ""
puts $out "lite_clk source latency by scene"
foreach scene {slow fast} {
  set text [report_text {report_clock_latency -clocks lite_clk -scenes $scene}]
  if {![regexp {([-0-9.]+)\s+([-0-9.]+) source latency} $text -> early late]} {
    error "no lite_clk source latency in scene $scene"
  }
  puts $out "  $scene: $early to $late ps"
}

# Reference pins of the minimum input delays in one mode, read back from the
# timer, since the SDC picks them when it is read and records no choice here
proc input_references {mode} {
  set channel [file tempfile sdc_copy hold_buffers.sdc]
  close $channel
  write_sdc -mode $mode -no_timestamp $sdc_copy
  set channel [open $sdc_copy]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $sdc_copy
  set references [dict create]
  foreach line $lines {
    if {![string match "set_input_delay *" $line] || [string match "* -max *" $line]} {
      continue
    }
    if {![regexp {\s-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] || \
        ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
      error "unread input delay in mode $mode: $line"
    }
    set reference ""
    regexp {\s-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
    foreach port $ports {
      dict set references $port $clock $reference
    }
  }
  if {![dict size $references]} {
    error "no minimum input delay in mode $mode"
  }
  return $references
}

set references [dict create]
proc reference_pin {port scene clock} {
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  if {![dict exists $::references $mode]} {
    dict set ::references $mode [input_references $mode]
  }
  set name [get_full_name $port]
  if {![dict exists $::references $mode $name $clock] || [dict get $::references $mode $name $clock] eq ""} {
    error "$name has no minimum input delay on $clock with a reference pin in mode $mode"
  }
  set pins [get_pins [dict get $::references $mode $name $clock]]
  if {[llength $pins] != 1} {
    error "reference pin [dict get $::references $mode $name $clock] of $name names [llength $pins] pins"
  }
  return [lindex $pins 0]
}

# Worst path of each group and endpoint of a class, as path keys
proc worst_paths {class} {
  set worst [dict create]
  foreach record $::records {
    if {[dict get $record class] ne $class} {
      continue
    }
    set key [list [dict get $record detail] [get_full_name [dict get $::paths [dict get $record path] end]]]
    if {![dict exists $worst $key] || [dict get $record slack] < [dict get $::paths [dict get $worst $key] slack]} {
      dict set worst $key [dict get $record path]
    }
  }
  return $worst
}

# Clock arrivals and delays of one path, in ps: the launch is the register's
# clock pin, or for a port the reference of its input delay
proc path_figures {path_key} {
  set facts [dict get $::paths $path_key]
  dict with facts {
    if {$start_kind eq "port"} {
      set launch_pin [reference_pin $start $scene $start_clock]
    } elseif {$start_kind eq "register"} {
      set launch_pin [clock_pin [get_property $start instance]]
    } else {
      error "no launch clock pin for [get_full_name $start]"
    }
    if {$end_clock_pin eq "" || $end_clock_pin eq "NULL"} {
      error "no capture clock pin for [get_full_name $end]"
    }
    set launch [lindex [pin_arrival $launch_pin $scene $start_clock] 0]
    set capture [lindex [pin_arrival $end_clock_pin $scene $end_clock] 1]
    return [dict create scene $scene padding $padding depth [dict size $stages] hold $hold launch_pin $launch_pin \
      launch_clock $start_clock launch $launch capture_pin $end_clock_pin capture $capture \
      data [expr {$arrival - $launch - $padding}]]
  }
}

# Lowest, median and highest of a list
proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

# Input ports by group
set port_paths [worst_paths b]
set groups [dict create]
set reference_keys {}
foreach {key path_key} $port_paths {
  lassign $key detail endpoint
  set figures [path_figures $path_key]
  dict set figures endpoint $endpoint
  dict lappend groups $detail $figures
  set mode [expr {[string match shift_* [dict get $figures scene]] ? "shift" : "func"}]
  set reference [list [get_full_name [dict get $figures launch_pin]] [dict get $figures launch_clock] $mode \
    [dict get $figures scene]]
  if {$reference ni $reference_keys} {
    lappend reference_keys $reference
  }
}
set reference_names [lsort -unique [lmap reference $reference_keys {lindex $reference 0}]]
puts $out ""
puts $out "Padded input port endpoints by group, each at the scene of its worst path. Skew is the capture register's"
puts $out "late clock arrival less the early arrival at the reference register of the port's input delay, Data the"
puts $out "arrival at D less that reference arrival (the minimum input delay is 0 ps) and less the hold buffers,"
puts $out "and Hold the capture pin's library hold time, in ps. Ref numbers the reference pins listed below."
puts $out [format "  %-26s %9s %-16s %6s %6s %6s %7s %6s  %s" Group Endpoints Scenes "Skew" "median" "max" \
  "Data md" "Hold md" Ref]
if {![dict size $groups]} {
  puts $out "  none"
}
foreach detail [lsort [dict keys $groups]] {
  set items [dict get $groups $detail]
  set scenes_seen [lsort -unique [lmap item $items {dict get $item scene}]]
  set numbers [lsort -unique -integer [lmap item $items {
    expr {[lsearch -exact $reference_names [get_full_name [dict get $item launch_pin]]] + 1}
  }]]
  lassign [spread [lmap item $items {expr {[dict get $item capture] - [dict get $item launch]}}]] low middle high
  puts $out [format "  %-26s %9d %-16s %6.1f %6.1f %6.1f %7.1f %6.1f  %s" $detail [llength $items] [join $scenes_seen ,] \
    $low $middle $high [lindex [spread [lmap item $items {dict get $item data}]] 1] \
    [lindex [spread [lmap item $items {dict get $item hold}]] 1] [join $numbers ,]]
}

# The references against the mean arrival of their clock's registers on the
# final parasitics, which the SDC aims at
puts $out ""
puts $out "Reference pins of those input delays: early and late arrival at the scene, and the midpoint less the mean"
puts $out "midpoint of the clock's registers on the final parasitics, in ps."
puts $out [format "  %3s %-9s %-6s %-11s %7s %7s %9s  %s" Ref Clock Mode Scene Early Late "Off mean" Pin]
foreach reference [lsort -index 0 [lsort -index 3 $reference_keys]] {
  lassign $reference name clock mode scene
  lassign [pin_arrival [get_pins $name] $scene $clock] early late
  set_mode $mode
  set mean [mean_clock_arrival $clock $scene]
  set_mode func
  if {$mean == 0} {
    error "no mean arrival of $clock in $scene"
  }
  puts $out [format "  %3d %-9s %-6s %-11s %7.1f %7.1f %9.1f  %s" [expr {[lsearch -exact $reference_names $name] + 1}] \
    $clock $mode $scene $early $late [expr {($early + $late) / 2 - $mean}] $name]
}

# SRAM inputs by master and pin
set sram_paths [worst_paths e]
set groups [dict create]
foreach {key path_key} $sram_paths {
  dict lappend groups [lindex $key 0] [path_figures $path_key]
}
puts $out ""
puts $out "Padded SRAM input pins by master and pin, each at the scene of its worst path. Hold is the library hold"
puts $out "time at the pin, Skew the launch register's early clock arrival less the late arrival at the SRAM's clock"
puts $out "pin (below 0: the SRAM clock comes later), and Data the arrival at the pin less that launch arrival and"
puts $out "less the hold buffers, clock to output included, in ps. No common path is credited."
puts $out [format "  %-26s %5s %-16s %7s %6s %7s %6s %6s %7s %6s" Group Pins Scenes "Hold md" max "Skew" median max \
  "Data md" max]
if {![dict size $groups]} {
  puts $out "  none"
}
foreach detail [lsort [dict keys $groups]] {
  set items [dict get $groups $detail]
  set scenes_seen [lsort -unique [lmap item $items {dict get $item scene}]]
  lassign [spread [lmap item $items {dict get $item hold}]] - hold_middle hold_high
  lassign [spread [lmap item $items {expr {[dict get $item launch] - [dict get $item capture]}}]] low middle high
  lassign [spread [lmap item $items {dict get $item data}]] - data_middle data_high
  puts $out [format "  %-26s %5d %-16s %7.1f %6.1f %7.1f %6.1f %6.1f %7.1f %6.1f" $detail [llength $items] \
    [join $scenes_seen ,] $hold_middle $hold_high $low $middle $high $data_middle $data_high]
}

# Input port endpoints with the most padding, and the leaf that clocks them
set padded [dict create]
foreach {key path_key} $port_paths {
  lassign $key detail endpoint
  set figures [path_figures $path_key]
  if {![dict exists $padded $endpoint] || [dict get $figures padding] > [dict get $padded $endpoint padding]} {
    dict set padded $endpoint [dict merge $figures [dict create detail $detail]]
  }
}
set die [$block getDieArea]
puts $out ""
puts $out "The 10 input port endpoints with the most hold buffer delay on their worst path: that delay and the"
puts $out "buffers, the skew to the reference as above, and the cell that drives the register's clock pin with its"
puts $out [format "centre in um (die %.1f by %.1f um, west edge at x = 0)." [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}]]
puts $out [format "  %6s %7s %6s %15s  %-34s %s" Delay Buffers Skew "Leaf x, y" "Leaf (cell)" Endpoint]
set ranked [lsort -real -decreasing -index 1 [lsort -index 0 [lmap {endpoint figures} $padded {
  list $endpoint [dict get $figures padding]
}]]]
if {![llength $ranked]} {
  puts $out "  none"
}
foreach item [lrange $ranked 0 9] {
  set figures [dict get $padded [lindex $item 0]]
  set drivers [get_pins -of_objects [get_nets -of_objects [dict get $figures capture_pin]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "[get_full_name [dict get $figures capture_pin]] has [llength $drivers] drivers"
  }
  set leaf [get_property [lindex $drivers 0] instance]
  set box [[sta::sta_to_db_inst $leaf] getBBox]
  puts $out [format "  %6.1f %7d %6.1f %7.1f,%7.1f  %-34s %s" [dict get $figures padding] [dict get $figures depth] \
    [expr {[dict get $figures capture] - [dict get $figures launch]}] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    "[get_full_name $leaf] ([regsub {_ASAP7.*} [get_property $leaf ref_name] {}])" [lindex $item 0]]
}
close $out

# One line a buffer
set listing [open $list_file w]
puts $listing "# buffer cell class scene slack_ps unpadded_ps depth launch capture detail"
foreach record $records {
  dict with record {
    set unpadded [expr {$scene eq "" ? "" : [format %.1f [expr {$slack - $padding}]]}]
    puts $listing [join [list $name $cell $class $scene [expr {$scene eq "" ? "" : [format %.1f $slack]}] $unpadded $depth \
      [expr {$launch eq "" ? "-" : [get_full_name $launch]}] [expr {$capture eq "" ? "-" : [get_full_name $capture]}] \
      "\"$detail\""] " "]
  }
}
close $listing
puts "hold buffers: [dict get $sum buffers] in [dict get $sum chains] chains, $report_file and $list_file"
