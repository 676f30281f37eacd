# Labasa-PNC compact derivative: the specification's targets for the flat block labasa_pnc on the 243.000 x 162.000 um outline
kind = "block"
kit = "asap7"

# planned size 50,000 cells; this is the ceiling, twice the estimate
cells = 100000

[limits]
ir_drop_pct = 2.5

# seven-layer stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis
[power]
macro_mw.fakeram7_256x256 = 10.0
macro_mw.fakeram_256x64 = 4.0

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 2.034
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets, functional mode; one figure per interface, both directions
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.730]
load_ff = 10

# the remaining ports in the functional mode (test, reset and lite_phase): half the period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_symbol_cycles"
max = 9800

[[goal]]
figure = "bench_latency_cycles"
max = 6000

# outline of the compact derivative: the modem top's slot, 3:2, 243.000 x 162.000 um
[[goal]]
figure = "die_area_um2"
min = 39365
max = 39367
