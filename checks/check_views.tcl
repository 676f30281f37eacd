# Hand-off views against the routed layout: every file, abstract pins and layers, Liberty ports

source flow/settings.tcl
set views_dir [setting VIEWS_DIR build/views]
set placed_def [setting VIEWS_DEF $result_dir/$design.def]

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

# Shapes' layers, one name each
proc layers_of {boxes} {
  lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]
}

proc absent {items others} {
  set left {}
  foreach item $items {
    if {$item ni $others} {
      lappend left $item
    }
  }
  return $left
}

proc compare_names {name expected found} {
  set missing [absent $expected $found]
  set extra [absent $found $expected]
  result $name [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $found] of [llength $expected] ports, missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
}

# Every hand-off file, none empty
set expected [list $design.lef $design.v $design.gds ${design}_slow.spef ${design}_fast.spef func.sdc shift.sdc common.sdc]
foreach corner {slow typical fast} {
  lappend expected ${design}_$corner.lib
}
set missing_files {}
foreach name $expected {
  if {![file isfile $views_dir/$name] || [file size $views_dir/$name] == 0} {
    lappend missing_files $name
  }
}
result "files" [expr {![llength $missing_files]}] \
  "[expr {[llength $expected] - [llength $missing_files]}] of [llength $expected] in $views_dir, missing or empty {$missing_files}"

# Placed ports, from the routed layout
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $placed_def
} message]} {
  result "inputs" 0 $message
  finish
}
set block [ord::get_db_block]
set placed_layers [dict create]
foreach bterm [$block getBTerms] {
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  dict set placed_layers [$bterm getName] [layers_of $boxes]
}
set ports [lsort [dict keys $placed_layers]]

# Abstract
set lef_file $views_dir/$design.lef
if {[catch {read_lef $lef_file} message]} {
  result "abstract loads" 0 "$lef_file: $message"
  finish
}
set master [[ord::get_db] findMaster $design]
result "abstract loads" [expr {$master ne "NULL"}] "$lef_file with [file tail $tech_lef]"
if {$master eq "NULL"} {
  finish
}

# The reader drops a shape on an unknown layer with a warning only
set tech [[ord::get_db] getTech]
set stream [open $lef_file]
set named [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} [read $stream]]
close $stream
set unknown {}
foreach {line layer} $named {
  if {[$tech findLayer $layer] eq "NULL"} {
    lappend unknown $layer
  }
}
result "abstract layers" [expr {![llength $unknown]}] "unknown to the technology {[lsort -unique $unknown]}"

set die [$block getDieArea]
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
result "abstract size" $size_ok "[$master getWidth] x [$master getHeight] nm, die [$die dx] x [$die dy] nm"

set lef_layers [dict create]
foreach mterm [$master getMTerms] {
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  dict set lef_layers [$mterm getName] [layers_of $boxes]
}
compare_names "abstract ports" $ports [lsort [dict keys $lef_layers]]

# Signal pins on M4 or M5, supply pins on what was placed, and each on its placed layers
set wrong {}
foreach port [dict keys $lef_layers] {
  if {![dict exists $placed_layers $port]} continue
  set layers [dict get $lef_layers $port]
  set placed [dict get $placed_layers $port]
  set allowed {M4 M5}
  if {[[$block findBTerm $port] getSigType] in {POWER GROUND}} {
    set allowed $placed
  }
  if {![llength $layers] || [llength [absent $layers $allowed]] || $layers ne $placed} {
    lappend wrong "$port on {$layers}, placed on {$placed}"
  }
}
result "abstract pin layers" [expr {![llength $wrong]}] "[dict size $lef_layers] pins, [llength $wrong] wrong [lrange $wrong 0 4]"

# Obstructions on every routing layer, and on none above M7
set blocked_routing {}
foreach layer [layers_of [$master getObstructions]] {
  if {[[$tech findLayer $layer] getType] eq "ROUTING"} {
    lappend blocked_routing $layer
  }
}
result "abstract obstructions" [expr {$blocked_routing eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers {$blocked_routing}"

# Timing models, each with every port, buses by their bits
foreach corner {slow typical fast} {
  set lib_file $views_dir/${design}_$corner.lib
  if {[catch {read_liberty $lib_file} message]} {
    result "liberty $corner" 0 $message
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    result "liberty $corner" 0 "no cell $design in $lib_file"
    continue
  }
  set lib_ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_ports [get_name [$members next]]
      }
      $members finish
    } else {
      lappend lib_ports [get_name $port]
    }
  }
  $iterator finish
  compare_names "liberty $corner" $ports [lsort $lib_ports]
}

finish
