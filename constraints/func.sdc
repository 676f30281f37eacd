# Functional mode: clk, the divided lite_clk and the asynchronous fe_clk (ps, fF)

# Clocks
set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]

set divider_output [get_pins -hierarchical *u_clock_div*u_clock_buffer/Y]
if {[llength $divider_output] != 1} {
  error "expected one divider buffer output, found [llength $divider_output]"
}
# lite_clk starts at the buffer behind the divider flop, because the tree builder
# can't start a clock on a register output
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 $divider_output

set fe_clk_period 2034
create_clock -name fe_clk -period $fe_clk_period [get_ports fe_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Outside scan the clock muxes pass the divided and front-end clocks, and the
# reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# Outside scan the flops take their functional data and the clock gates their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

source /opt/signoff/sdc.tcl

# clk: estimates, bins, lite_phase and test pins
set clk_edge [at_mean_arrival clk]

set estimate_inputs [get_ports {est_data est_symbol est_long_cp est_last est_valid}]
set_input_delay {*}$clk_edge -max 410 $estimate_inputs
set_input_delay {*}$clk_edge -min 0 $estimate_inputs
set_output_delay {*}$clk_edge -max 410 [get_ports est_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports est_ready]

set bin_outputs [get_ports {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_edge -max 455 $bin_outputs
set_output_delay {*}$clk_edge -min 0 $bin_outputs
set_input_delay {*}$clk_edge -max 455 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axis_tready]

set half_clk [expr {$clk_period / 2.0}]
set control_inputs [get_ports {lite_phase rst_n test_mode scan_en scan_in}]
set_input_delay {*}$clk_edge -max $half_clk $control_inputs
set_input_delay {*}$clk_edge -min 0 $control_inputs
set_output_delay {*}$clk_edge -max $half_clk [get_ports scan_out]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out]

# lite_clk: AXI4-Lite and irq
set lite_edge [at_mean_arrival lite_clk]

set lite_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid irq}]
set_input_delay {*}$lite_edge -max 730 $lite_inputs
set_input_delay {*}$lite_edge -min 0 $lite_inputs
set_output_delay {*}$lite_edge -max 730 $lite_outputs
set_output_delay {*}$lite_edge -min 0 $lite_outputs

# fe_clk: samples and fe_rst_n
set fe_edge [at_mean_arrival fe_clk]

set sample_inputs [get_ports {s_axis_tdata s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$fe_edge -max 815 $sample_inputs
set_input_delay {*}$fe_edge -min 0 $sample_inputs
set_output_delay {*}$fe_edge -max 815 [get_ports s_axis_tready]
set_output_delay {*}$fe_edge -min 0 [get_ports s_axis_tready]

set half_fe_clk [expr {$fe_clk_period / 2.0}]
set_input_delay {*}$fe_edge -max $half_fe_clk [get_ports fe_rst_n]
set_input_delay {*}$fe_edge -min 0 [get_ports fe_rst_n]

# Asynchronous resets
# rst_n and fe_rst_n assert the reset synchronizers and the gated handshake outputs
# at any time, and their release is synchronized, so their paths are bounded and not
# timed to an edge. The bound counts from the pin's budget and holds two periods of
# its own clock, which covers the outputs' budgets too.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
# A reset that asserts asynchronously has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# As rst_n, on fe_clk
set_max_delay [expr {2 * $fe_clk_period}] -ignore_clock_latency -from [get_ports fe_rst_n]
# As rst_n, on fe_clk
set_false_path -hold -from [get_ports fe_rst_n]

# Crossings between fe_clk and the clk domains
# fe_clk is asynchronous to clk and lite_clk. Across it go the sample FIFO's Gray
# pointers and entries and the synchronized resets. One clk period keeps the bits of
# a pointer within one capture edge of each other and lands an entry before its
# pointer, which takes two clk edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks {clk lite_clk}]
# The same bound the other way, for the read pointer and the core reset
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {clk lite_clk}] -to [get_clocks fe_clk]
# Two-stage synchronizers take any arrival, so crossings have no hold check
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks {clk lite_clk}]
# As above, the other way
set_false_path -hold -from [get_clocks {clk lite_clk}] -to [get_clocks fe_clk]
