# Scan mode: one 100 MHz clock on every register (ps, fF)

set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode puts the lite and fe registers on clk and each reset on its pin. scan_en
# stays free, so both shift and capture are timed, and capture between the
# functional domains is timed as any path on clk.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl

# Every port
set clk_edge [at_mean_arrival clk]

set_input_delay {*}$clk_edge -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$clk_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_edge -max 3000 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]
