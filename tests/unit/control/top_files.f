-f tb/kit_cells.f
-y rtl
+libext+.sv
rtl/labasa_pnc.sv
tests/unit/control/pnc_top_smoke_tb.sv
