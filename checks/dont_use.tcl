# Repair's don't-use list: every clock inverter must be barred from data nets

source flow/settings.tcl
read_db $result_dir/placed.odb
source flow/load_timing.tcl

set open {}
set barred 0
foreach cell [get_lib_cells */CKINVDC*] {
  if {[get_property $cell dont_use]} {
    incr barred
  } else {
    lappend open [get_name $cell]
  }
}
if {![llength $open] && $barred} {
  puts "PASS  dont-use: $barred clock inverter views barred from repair"
  exit 0
}
puts "FAIL  dont-use: [llength $open] clock inverter views open to repair, such as [lindex $open 0]"
exit 1
