-f tb/kit_cells.f
rtl/pnc_reset_sync.sv
rtl/pnc_clock_div.sv
rtl/pnc_clock_mux.sv
rtl/pnc_clock_reset.sv
rtl/pnc_axil_regs.sv
tests/unit/control/pnc_control_tb.sv
