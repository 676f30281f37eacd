# Release 1.4's connections on release 1.3's final database: every edit of the
# plan, then the wiring of the nets that are rerouted whole taken off. Cells,
# places, fill and every other wire stay as they are.
source flow/settings.tcl
set metal_dir [setting METAL_PNR_RESULTS build/metal/pnr]
set plan_dir [setting METAL_PLAN build/metal/plan]

read_db [setting METAL_START build/spares/pnr/final.odb]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Connection edits
set channel [open $plan_dir/edits.txt]
set edits 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line instance_name pin_name net_name
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "metal edit: no instance $instance_name"
  }
  set pin [$instance findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "metal edit: $instance_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # The spares and their tie nets are held with dont_touch since release 1.3
  $instance setDoNotTouch 0
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $pin disconnect
  }
  $pin connect $net
  incr edits
}
close $channel

# Nets rerouted whole lose their wiring here; branch nets keep theirs
set channel [open $plan_dir/nets.txt]
set cleared 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line net_name mode
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal edit: no net $net_name"
  }
  if {$mode in {whole trimmed} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $channel

# Spares keep dont_touch, used or not, since no repair may touch the fix
foreach instance [$block getInsts] {
  if {[regexp {^spare_\d+_} [$instance getName]]} {
    $instance setDoNotTouch 1
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "metal edit: the cell count changed"
}
puts "Metal edit: $edits connection edits, $cleared nets cleared for rerouting"
write_def $metal_dir/edited.def
