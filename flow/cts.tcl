# Clock trees and the repair that follows them
source flow/settings.tcl
read_db $result_dir/placed.odb
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc odb_inst {cell} {
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Divider: the register and the cells from it up to the lite_clk source
set lite_source [odb_inst [get_cells -of_objects [get_property [get_clocks lite_clk] sources]]]
set divider_cells [list $lite_source]
set divider $lite_source
while {[$divider findITerm CLK] eq "NULL"} {
  set divider [driver_of [[signal_input $divider] getNet]]
  lappend divider_cells $divider
}
set lite_mux [odb_inst [get_cells -hierarchical *u_lite_clock_mux*]]

# The divider and the lite clock mux sit beside the clk pin, so that the root
# can clock the divider with a short wire
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set near_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - round(3.0 * $dbu)}]
set near_y [expr {[$core yMin] + round(1.0 * $dbu)}]
foreach inst [concat $divider_cells [list $lite_mux]] {
  $inst setLocation $near_x $near_y
  $inst setPlacementStatus PLACED
}
detailed_placement
puts "clock tree: divider [$divider getName] and [llength $divider_cells] cells to lite_clk moved beside the clk pin"

# Clock wires are estimated on M5, where the tree's trunks run; the
# platform's figure is nearly three times its resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# One tree for clk reaches the flops, the clock gates, the 14 macros and, in
# scan, the lite and fe registers through the test clock muxes
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers

# The divider then moves to the root, ahead of the balanced part, so that
# lite_clk reaches its registers near the mean arrival of clk
set clock_net [[$block findBTerm clk] getNet]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $clock_net
puts "clock tree: [$divider getName] clocked from the root net [$clock_net getName]"

# The divider's output also feeds its own next state. That load gets a buffer
# of its own, because hold repair leaves a net of the clock network alone.
set clock_input [lindex $divider_cells end-1]
set divider_net [get_nets [[[signal_input $clock_input] getNet] getName]]
set data_loads {}
foreach pin [get_pins -of_objects $divider_net -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne [$clock_input getName]} {
    lappend data_loads $pin
  }
}
lassign [$divider getLocation] divider_x divider_y
set divider_location [list [expr {double($divider_x) / $dbu}] [expr {double($divider_y) / $dbu}]]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $data_loads -location $divider_location \
  -buffer_name divider_data -net_name divider_data

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $sdc_file

# Buffers between the root and the divider delay lite_clk until its registers
# are near the mean arrival of the clk sinks. On placement estimates lite_clk
# comes out 10 to 20 ps later against clk than on the extracted layout, hence
# a target of +10 ps.
set lite_target 10.0
set divider_clock_pin [get_pins -of_objects [get_cells [$divider getName]] -filter "is_register_clock"]
estimate_parasitics -placement
set lite_offset [expr {[mean_clock_arrival lite_clk slow] - [mean_clock_arrival clk slow]}]
set divider_buffers 0
while {$lite_offset < $lite_target - 8.0 && $divider_buffers < 6} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $divider_clock_pin -location $divider_location \
    -buffer_name divider_clock -net_name divider_clock
  incr divider_buffers
  estimate_parasitics -placement
  set lite_offset [expr {[mean_clock_arrival lite_clk slow] - [mean_clock_arrival clk slow]}]
}
detailed_placement
puts [format "clock tree: %d buffers ahead of the divider, lite_clk mean arrival %+.1f ps from that of clk" \
  $divider_buffers $lite_offset]
source $sdc_file
add_shift_mode
estimate_parasitics -placement
report_clock_latency -scenes slow
report_corners "after the tree"

# Scan links between flops of one leaf
source flow/scan_order.tcl
estimate_parasitics -placement

# Repair: slew, load and setup. Hold waits for the extracted routes, so that it
# is padded once, against the parasitics that sign-off will see.
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_clock_latency -scenes slow
report_design_area

write_db $result_dir/cts.odb
write_def $result_dir/cts.def
