# Seven-layer ASAP7 set-up: the kit's views with every layer above M7 removed

set platform_dir [file join $env(FLOW_HOME) platforms asap7]
set out_dir build/platform
foreach {option value} $argv {
  switch -- $option {
    -platform { set platform_dir $value }
    -out { set out_dir $value }
    default { puts stderr "unknown option $option"; exit 2 }
  }
}

# V9 and Pad sit on M9 and reach nothing else, so they go with it. Left in,
# V9 would become a cut between M7 and Pad.
set removed_layers {V7 M8 V8 M9 V9 Pad}

# The extraction rules number the metals from M1 up, Pad being the tenth
set removed_metal_levels {8 9 10}

proc read_lines {path} {
  set channel [open $path r]
  set text [read -nonewline $channel]
  close $channel
  return [split $text "\n"]
}

proc write_lines {path lines} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

proc names_removed_layer {text} {
  foreach word [regexp -all -inline {[A-Za-z0-9_]+} $text] {
    if {$word in $::removed_layers} {
      return 1
    }
  }
  return 0
}

# Technology LEF: whole LAYER, VIA and VIARULE statements go
proc strip_lef {lines} {
  set kept {}
  set removed {}
  set block {}
  set block_name ""
  foreach line $lines {
    if {$block_name eq "" && [regexp {^\s*(LAYER|VIA|VIARULE)\s+([^\s;]+)[^;]*$} $line -> kind name]} {
      set block_name $name
      set block_kind $kind
      set block [list $line]
      continue
    }
    if {$block_name eq ""} {
      lappend kept $line
      continue
    }
    lappend block $line
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $block_name} {
      if {($block_kind eq "LAYER" && $block_name in $::removed_layers)
          || ($block_kind ne "LAYER" && [names_removed_layer [join [lrange $block 1 end] "\n"]])} {
        lappend removed "$block_kind $block_name"
      } else {
        lappend kept {*}$block
      }
      set block_name ""
    }
  }
  if {$block_name ne ""} {
    error "unterminated $block_kind $block_name"
  }
  return [list $kept $removed]
}

# Tcl views: whole commands, continuation lines included
proc strip_tcl {lines} {
  set kept {}
  set removed {}
  set command {}
  foreach line $lines {
    lappend command $line
    if {[regexp {\\$} $line]} {
      continue
    }
    set text [join $command "\n"]
    if {![regexp {^\s*#} $text] && [names_removed_layer $text]} {
      lappend removed [string trim [lindex $command 0]]
    } else {
      lappend kept {*}$command
    }
    set command {}
  }
  lappend kept {*}$command
  return [list $kept $removed]
}

# Extraction rules: a table goes when its own metal or a neighbour is removed,
# and a section goes with its last table. The reader loops over LayerCount
# metals, so that count is the one line that changes.
proc strip_rcx {lines} {
  set sections {}
  set section {}
  set tables {}
  set table {}
  foreach line $lines {
    if {[regexp {^Metal\s+\d+\s+\S+\s*$} $line] || [regexp {^END DensityModel} $line]} {
      lappend tables $table
      lappend sections [list $section $tables]
      set section [list $line]
      set tables {}
      set table {}
    } elseif {[regexp {^Metal\s+\d+\s+\S+\s+\d} $line]} {
      lappend tables $table
      set table [list $line]
    } elseif {[llength $table]} {
      lappend table $line
    } else {
      lappend section $line
    }
  }
  lappend tables $table
  lappend sections [list $section $tables]

  set kept {}
  set removed {}
  set metal_count 0
  foreach item $sections {
    lassign $item section tables
    set kept_tables {}
    set table_count 0
    foreach table $tables {
      if {![llength $table]} {
        continue
      }
      incr table_count
      if {[names_removed_level [lindex $table 0]]} {
        lappend removed [lindex $table 0]
      } else {
        lappend kept_tables {*}$table
      }
    }
    set header [lindex $section 0]
    if {[regexp {^Metal} $header]
        && ([names_removed_level $header] || ($table_count && ![llength $kept_tables]))} {
      lappend removed $header
      continue
    }
    if {[regexp {^Metal\s+(\d+)\s+RESOVER} $header -> level]} {
      incr metal_count
    }
    lappend kept {*}$section {*}$kept_tables
  }
  set count_line [lsearch -regexp $kept {^LayerCount\s}]
  lset kept $count_line "LayerCount $metal_count"
  return [list $kept $removed]
}

proc names_removed_level {header} {
  foreach level [regexp -all -inline {\d+} $header] {
    if {$level in $::removed_metal_levels} {
      return 1
    }
  }
  return 0
}

proc build_view {source target kind} {
  lassign [strip_$kind [read_lines $source]] kept removed
  write_lines $target $kept
  puts "[file tail $target]: removed [llength $removed]"
  if {$kind ne "rcx"} {
    foreach item $removed {
      puts "  $item"
    }
  }
}

build_view $platform_dir/lef/asap7_tech_1x_201209.lef $out_dir/asap7_tech_1x_201209.lef lef
build_view $platform_dir/openRoad/make_tracks.tcl $out_dir/make_tracks.tcl tcl
build_view $platform_dir/setRC.tcl $out_dir/setRC.tcl tcl
foreach grid [glob -directory $platform_dir/openRoad/pdn *] {
  build_view $grid $out_dir/pdn/[file tail $grid] tcl
}
build_view $platform_dir/rcx_patterns.rules $out_dir/rcx_patterns.rules rcx
