# Routing of the spares' tie nets alone. This scratch session reads the placed
# DEF and turns every other net into special wiring with its own shapes, so
# that the router keeps clear of them and moves none. Only the tie nets'
# wiring is taken from here, by flow/splice_def.py.
source flow/settings.tcl
set spare_dir [setting SPARE_PNR_RESULTS build/spares/pnr]
set tie_top_layer [setting SPARE_TIE_TOP_LAYER M4]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $spare_dir/placed.def
set block [ord::get_db_block]

# Held nets: each wire segment and via becomes a special shape
set held 0
set shapes 0
set tie_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
    lappend tie_nets $net
    if {[$net getWire] ne "NULL"} {
      error "spare route: tie net [$net getName] is routed already"
    }
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set x [expr {[$shape xMin] - [$via_box xMin]}]
      set y [expr {[$shape yMin] - [$via_box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "Spare route: $held nets held with $shapes shapes, [llength $tie_nets] tie nets to route"
if {[llength $tie_nets] == 0} {
  error "spare route: no tie net in $spare_dir/placed.def"
}

# Tie nets on M2 to the fix's top layer
set_routing_layers -signal $min_routing_layer-$tie_top_layer
global_route -verbose
detailed_route -output_drc $spare_dir/tie_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $tie_top_layer -verbose 1
set channel [open $spare_dir/tie_route_drc.rpt]
set text [read $channel]
close $channel
set violations [regexp -all -line {^violation type} $text]
if {$violations > 0 || [string trim $text] ne ""} {
  error "spare route: $violations router violations in $spare_dir/tie_route_drc.rpt"
}

set unrouted 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "spare route: $unrouted tie nets have no wire"
}
write_def $spare_dir/tie_routed.def
puts "Spare route: [llength $tie_nets] tie nets routed"
