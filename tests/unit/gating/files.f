tests/unit/gating/pnc_gate_count_pkg.sv
tests/unit/gating/pnc_gate_count.sv
tests/unit/gating/pnc_gate_count_report.sv
tests/unit/gating/pnc_gate_count_bind.sv
