-f tb/kit_cells.f
rtl/pnc_clock_gate.sv
rtl/pnc_sram_256x64.sv
rtl/pnc_fft_permute.sv
rtl/pnc_fft_butterfly.sv
rtl/pnc_fft_ctrl.sv
rtl/pnc_twiddle.sv
rtl/pnc_bin_out.sv
rtl/pnc_fft.sv
tests/unit/fft/pnc_fft_tb.sv
