# Seven-layer set-up against the kit: only removals, and the same parasitics

set platform_dir [file join $env(FLOW_HOME) platforms asap7]
set setup_dir build/platform
set work_dir build/platform/test
foreach {option value} $argv {
  switch -- $option {
    -platform { set platform_dir $value }
    -setup { set setup_dir $value }
    -work { set work_dir $value }
    default { puts stderr "unknown option $option"; exit 2 }
  }
}
set platform_dir [file normalize $platform_dir]
set setup_dir [file normalize $setup_dir]
set work_dir [file normalize $work_dir]

set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_levels {8 9 10}
set top_level 7
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc read_lines {path} {
  set channel [open $path r]
  set text [read -nonewline $channel]
  close $channel
  return [split $text "\n"]
}

proc has_removed_layer {text} {
  foreach word [regexp -all -inline {[A-Za-z0-9_]+} $text] {
    if {$word in $::removed_layers} {
      return 1
    }
  }
  return 0
}

# Line numbers (from 1) of the kit's lines that must be gone
proc lef_targets {lines} {
  set targets {}
  set number 0
  set start 0
  foreach line $lines {
    incr number
    if {!$start && [regexp {^\s*(LAYER|VIA|VIARULE)\s+([^\s;]+)[^;]*$} $line -> kind name]} {
      set start $number
      set body {}
      continue
    }
    if {$start} {
      lappend body $line
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $name} {
        if {($kind eq "LAYER" && $name in $::removed_layers)
            || ($kind ne "LAYER" && [has_removed_layer [join $body]])} {
          for {set index $start} {$index <= $number} {incr index} {
            lappend targets $index
          }
        }
        set start 0
      }
    }
  }
  return $targets
}

proc tcl_targets {lines} {
  set targets {}
  set number 0
  set pending {}
  foreach line $lines {
    incr number
    lappend pending $number
    if {[regexp {\\$} $line]} {
      continue
    }
    set text {}
    foreach index $pending {
      append text [lindex $lines [expr {$index - 1}]] "\n"
    }
    if {![regexp {^\s*#} $text] && [has_removed_layer $text]} {
      lappend targets {*}$pending
    }
    set pending {}
  }
  return $targets
}

# A table goes if it names a removed metal; above the new top metal nothing
# is left, so its UNDER, DIAGUNDER and OVERUNDER sections go whole.
proc rcx_targets {lines} {
  set targets {}
  set number 0
  set dropping 0
  foreach line $lines {
    incr number
    if {[regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $line -> level kind rest]} {
      set dropping 0
      foreach named [concat $level [regexp -all -inline {\d+} $rest]] {
        if {$named in $::removed_levels} {
          set dropping 1
        }
      }
      if {$level == $::top_level && $kind in {UNDER DIAGUNDER OVERUNDER}} {
        set dropping 1
      }
      if {$level == $::top_level && [regexp {^\s+\d+\s+UNDER} $rest]} {
        set dropping 1
      }
    } elseif {[regexp {^END DensityModel} $line]} {
      set dropping 0
    }
    if {$dropping} {
      lappend targets $number
    }
  }
  return $targets
}

proc check_view {name original copy kind} {
  if {![file exists $copy]} {
    result $name 0 "missing $copy"
    return
  }
  set kit_lines [read_lines $original]
  catch {exec diff --minimal $original $copy} diff_text
  set deleted {}
  set changes {}
  set diff_lines [split $diff_text "\n"]
  for {set index 0} {$index < [llength $diff_lines]} {incr index} {
    set line [lindex $diff_lines $index]
    if {[regexp {^(\d+)(?:,(\d+))?d\d+$} $line -> first last]} {
      if {$last eq ""} {
        set last $first
      }
      for {set number $first} {$number <= $last} {incr number} {
        lappend deleted $number
      }
    } elseif {[regexp {^\d+(,\d+)?[ac]\d+(,\d+)?$} $line]} {
      set old [lindex $diff_lines [expr {$index + 1}]]
      set new [lindex $diff_lines [expr {$index + 3}]]
      lappend changes [list $line $old $new]
    } elseif {[regexp {^diff:} $line]} {
      result $name 0 $line
      return
    }
  }

  # The rules reader loops over LayerCount metals: that count may only fall
  # to the metals that are left.
  set allowed_changes 0
  if {$kind eq "rcx"} {
    set metal_count [llength [lsearch -all -regexp [read_lines $copy] {^Metal\s+\d+\s+RESOVER\s*$}]]
    foreach change $changes {
      lassign $change where old new
      if {[regexp {^< LayerCount \d+$} $old] && $new eq "> LayerCount $metal_count"
          && $metal_count == $::top_level} {
        incr allowed_changes
      }
    }
  }
  if {[llength $changes] != $allowed_changes} {
    result $name 0 "lines changed or added, not only removed: [lrange $changes 0 2]"
    return
  }

  set expected [${kind}_targets $kit_lines]
  set missing {}
  set extra {}
  foreach number $expected {
    if {$number ni $deleted && [string trim [lindex $kit_lines [expr {$number - 1}]]] ne ""} {
      lappend missing "$number: [lindex $kit_lines [expr {$number - 1}]]"
    }
  }
  foreach number $deleted {
    if {$number ni $expected && [string trim [lindex $kit_lines [expr {$number - 1}]]] ne ""} {
      lappend extra "$number: [lindex $kit_lines [expr {$number - 1}]]"
    }
  }
  if {[llength $missing]} {
    result $name 0 "[llength $missing] lines of removed layers left, first [lindex $missing 0]"
  } elseif {[llength $extra]} {
    result $name 0 "[llength $extra] other lines removed, first [lindex $extra 0]"
  } else {
    set count [llength $deleted]
    result $name 1 ""
    puts "      removed $count lines, changed $allowed_changes"
  }
}

# Text views
check_view "technology LEF" $platform_dir/lef/asap7_tech_1x_201209.lef $setup_dir/asap7_tech_1x_201209.lef lef
check_view "routing tracks" $platform_dir/openRoad/make_tracks.tcl $setup_dir/make_tracks.tcl tcl
check_view "layer RC" $platform_dir/setRC.tcl $setup_dir/setRC.tcl tcl
foreach grid [lsort [glob -directory $platform_dir/openRoad/pdn *]] {
  check_view "grid [file tail $grid]" $grid $setup_dir/pdn/[file tail $grid] tcl
}
check_view "extraction rules" $platform_dir/rcx_patterns.rules $setup_dir/rcx_patterns.rules rcx

# Layer stack as the router reads it
file mkdir $work_dir
set channel [open $work_dir/stack.tcl w]
puts $channel "read_lef $setup_dir/asap7_tech_1x_201209.lef
set names {}
foreach layer \[\[\[ord::get_db\] getTech\] getLayers\] {
  if {\[\$layer getType\] in {ROUTING CUT}} { lappend names \[\$layer getName\] }
}
puts \"STACK \$names\""
close $channel
set stack_ok [expr {![catch {exec openroad -no_init -no_splash -exit $work_dir/stack.tcl 2>@1} stack_log]}]
set stack [lindex [regexp -inline -line {^STACK (.*)$} $stack_log] 1]
set expected_stack {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
result "layer stack" [expr {$stack_ok && $stack eq $expected_stack}] "read [list $stack], expected M1 to M7"

# Extraction: a small layout routed on M1 to M7 must give the kit's parasitics
set netlist [open $work_dir/chains.v w]
puts $netlist "module chains (clk, a, y);\ninput clk;\ninput \[7:0\] a;\noutput \[7:0\] y;"
for {set chain 0} {$chain < 8} {incr chain} {
  set previous "a\[$chain\]"
  for {set stage 0} {$stage < 12} {incr stage} {
    set cell [expr {$stage % 2 ? "INVx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    puts $netlist "wire n${chain}_$stage;\n$cell u${chain}_$stage (.A($previous), .Y(n${chain}_$stage));"
    set previous n${chain}_$stage
  }
  puts $netlist "DFFHQNx1_ASAP7_75t_R r$chain (.CLK(clk), .D($previous), .QN(y\[$chain\]));"
}
puts $netlist "endmodule"
close $netlist

set cells $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
set libraries [list $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
set channel [open $work_dir/route.tcl w]
puts $channel "read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $cells
read_verilog $work_dir/chains.v
link_design chains
initialize_floorplan -die_area {0 0 12 12} -core_area {1.08 1.08 10.92 10.92} -site asap7sc7p5t
source $setup_dir/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M5 0.9
global_route
detailed_route -verbose 0
write_def $work_dir/chains.def"
close $channel

foreach {view tech rc rules} [list kit $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/setRC.tcl $platform_dir/rcx_patterns.rules \
                                   seven $setup_dir/asap7_tech_1x_201209.lef $setup_dir/setRC.tcl $setup_dir/rcx_patterns.rules] {
  set channel [open $work_dir/extract_$view.tcl w]
  puts $channel "read_lef $tech
read_lef $cells
read_liberty [lindex $libraries 0]
read_liberty [lindex $libraries 1]
read_def $work_dir/chains.def
source $rc
extract_parasitics -ext_model_file $rules
write_spef $work_dir/$view.spef"
  close $channel
}

set extraction_ok [expr {![catch {
  exec openroad -no_init -no_splash -threads 4 -exit $work_dir/route.tcl > $work_dir/route.log 2>@1
  exec openroad -no_init -no_splash -exit $work_dir/extract_kit.tcl > $work_dir/extract_kit.log 2>@1
  exec openroad -no_init -no_splash -exit $work_dir/extract_seven.tcl > $work_dir/extract_seven.log 2>@1
} extraction_error]}]
if {$extraction_ok} {
  set kit_spef [lsearch -all -inline -not -regexp [read_lines $work_dir/kit.spef] {^\*DATE}]
  set seven_spef [lsearch -all -inline -not -regexp [read_lines $work_dir/seven.spef] {^\*DATE}]
  set def_text [join [read_lines $work_dir/chains.def] "\n"]
  set upper_wires [regexp -all {\s(M6|M7)\s} $def_text]
  result "extraction equals the kit's" [expr {$kit_spef eq $seven_spef && [llength $kit_spef] > 100 && $upper_wires > 0}] \
    "[llength $kit_spef] and [llength $seven_spef] SPEF lines differ, or no wire on M6 and M7 ($upper_wires)"
} else {
  result "extraction equals the kit's" 0 "openroad failed: [string range $extraction_error 0 300]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
