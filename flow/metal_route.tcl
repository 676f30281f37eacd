# Routing of release 1.4's changed nets alone, on M2 to M4, in a scratch
# session from the edited DEF. Every other net becomes special wiring with its
# own shapes, so that the router keeps clear of it and moves none. A net that
# only gains pins keeps its wiring: its old shapes and pins are held on a
# stand-in net, and one of its wires on M2 to M4 near the new pins is given to
# the net as a pin, so that the router adds a branch to it. Only the changed
# nets' new wiring is taken from here, by flow/splice_def.py.
source flow/settings.tcl
set metal_dir [setting METAL_PNR_RESULTS build/metal/pnr]
set plan_dir [setting METAL_PLAN build/metal/plan]
set top_layer [setting METAL_TOP_LAYER M4]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $metal_dir/edited.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set modes {}
set gained {}
set channel [open $plan_dir/nets.txt]
while {[gets $channel line] >= 0} {
  if {![string match "#*" $line]} {
    dict set modes [lindex $line 0] [lindex $line 1]
    dict set gained [lindex $line 0] [lindex $line 2]
  }
}
close $channel

# A net's wire shapes as special wiring of another net, or of itself
proc hold_wire {net holder} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $holder ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Branch nets: the tap is the wire of at least 0.3 um on M2 to the top layer
# nearest to the new pins
set taps {}
dict for {net_name mode} $modes {
  if {$mode ne "branch"} {
    continue
  }
  set net [$block findNet $net_name]
  set new_pins {}
  foreach pin_name [dict get $gained $net_name] {
    lassign [split $pin_name /] instance_name term_name
    regexp {^(.*)/([^/]+)$} $pin_name -> instance_name term_name
    lappend new_pins [[$block findInst $instance_name] findITerm $term_name]
  }
  set best {}
  set best_distance 1e18
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {[[$shape getTechLayer] getRoutingLevel] < 2 || [[$shape getTechLayer] getRoutingLevel] > 4} {
      continue
    }
    if {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) < 300} {
      continue
    }
    set distance 0
    foreach pin $new_pins {
      set pin_box [[$pin getInst] getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set distance [expr {$distance + abs(max([$shape xMin], min($x, [$shape xMax])) - $x) \
        + abs(max([$shape yMin], min($y, [$shape yMax])) - $y)}]
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {$best eq ""} {
    error "metal route: $net_name has no wire on M2 to $top_layer to branch from"
  }
  set holder [odb::dbNet_create $block "${net_name}__held"]
  $holder setSpecial
  $holder setSigType [$net getSigType]
  hold_wire $net $holder
  foreach pin [$net getITerms] {
    if {$pin ni $new_pins} {
      $pin disconnect
      $pin connect $holder
    }
  }
  foreach port [$net getBTerms] {
    $port connect $holder
  }
  set tap [odb::dbBTerm_create $net "${net_name}__tap"]
  set tap_pin [odb::dbBPin_create $tap]
  odb::dbBox_create $tap_pin [$tech findLayer [lindex $best 0]] {*}[lrange $best 1 end]
  $tap_pin setPlacementStatus FIRM
  dict set taps $net_name $best
  puts [format "Metal route: %s branches from %s, %.1f um from its new pins" $net_name $best [expr {$best_distance / 1000.0}]]
}

# Held nets
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $modes [$net getName]]} {
    continue
  }
  $net setSpecial
  hold_wire $net $net
  incr held
}
puts "Metal route: $held nets held, [dict size $modes] to route"

set_routing_layers -signal $min_routing_layer-$top_layer
global_route -verbose
detailed_route -output_drc $metal_dir/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $top_layer -verbose 1

# The tap lies on its own net's held wiring, which the router takes for
# another net: those marks go once the wiring is joined again. So do marks on
# the tap's bare outline far from any new wire, since in the layout the tap
# stays part of its old shape. Any other mark fails.
proc near_new_wire {net box margin tap} {
  lassign $box x0 y0 x1 y1
  lassign $tap tx0 ty0 tx1 ty1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    # Wire that the router laid over the tap itself changes no outline
    if {[$shape xMin] >= $tx0 - 20 && [$shape xMax] <= $tx1 + 20 && [$shape yMin] >= $ty0 - 20 &&
        [$shape yMax] <= $ty1 + 20} {
      continue
    }
    if {[$shape xMin] - $margin <= $x1 && [$shape xMax] + $margin >= $x0 &&
        [$shape yMin] - $margin <= $y1 && [$shape yMax] + $margin >= $y0} {
      return 1
    }
  }
  return 0
}

# Written before the checks, for a look at a failure
write_def $metal_dir/routed.def

set channel [open $metal_dir/route_drc.rpt]
set text [read $channel]
close $channel
set real 0
set joins 0
foreach {- type sources coordinates} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
  set nets [regexp -all -inline {net:\S+} $sources]
  set names [lsort -unique [lmap source $nets {regsub {__held$} [string range $source 4 end] {}}]]
  set box [lmap value [regexp -all -inline -- {-?\d+\.\d+} $coordinates] {expr {round($value * 1000)}}]
  set box [lrange $box 0 3]
  set tap_net ""
  foreach name $names {
    if {[dict exists $taps $name] && "net:$name" in $nets} {
      set tap_net $name
    }
  }
  if {[llength $names] == 1 && $tap_net ne "" && [llength $nets] == 2 && ![string match *iterm:* $sources]} {
    incr joins
    continue
  }
  if {$tap_net ne ""} {
    lassign [lrange [dict get $taps $tap_net] 1 end] x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set on_tap [expr {$bx0 >= $x0 - 50 && $bx1 <= $x1 + 50 && $by0 >= $y0 - 50 && $by1 <= $y1 + 50}]
    if {$on_tap && ![near_new_wire [$block findNet $tap_net] $box 100 [list $x0 $y0 $x1 $y1]]} {
      incr joins
      puts "Metal route: kept as the tap's outline: $type $sources $coordinates"
      continue
    }
  }
  incr real
  puts "Metal route: $type $sources $coordinates"
}
if {$real > 0} {
  error "metal route: $real router violations in $metal_dir/route_drc.rpt"
}
puts "Metal route: $joins marks where a branch net's tap meets its own held wiring"

foreach net_name [dict keys $modes] {
  set net [$block findNet $net_name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    error "metal route: $net_name has no wire"
  }
}
