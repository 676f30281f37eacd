# Sign-off of release 2.1: release 2.0 with a clock gate ahead of each macro, laid out anew on the same slot
include = ["signoff/labasa_pnc_compact.limits.toml", "signoff/labasa_pnc_compact_gated.power.toml"]
design = "build/gated/src/design.json"

[files]
synth = "build/gated/synth/labasa_pnc.v"
def = "build/gated/pnr/labasa_pnc.def"
gds = "build/gated/pnr/labasa_pnc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The gates are there for power: 112.0 mW fails if the gates of any one group
# (store, legs or banks) stay open (plan, Macro clock gating)
[[goal]]
figure = "power_mw"
max = 112.0

# Our own models write the whole word, as the macros do
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout; in functional use scan_en and test_mode are low"

# Sample FIFO between fe_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_fifo.write_gray*", "u_front.u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, which change one bit per clock except when a reset clears them. With fewer than three fe_clk edges in an rst_n pulse the write pointer clears under a running reader, a fault that release 2.2 repairs"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_fifo.entry*"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "fe_rst_n"]
modes = ["func"]
reason = "the reset pins assert the reset synchronizers asynchronously and are released through them"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_reset_core.stage_2*", "u_clock_reset.u_reset_fe.stage_2*"]
modes = ["func"]
reason = "each domain's reset is synchronized into the other one to clear both sides of the sample FIFO. The core reset reaches the fe_clk side only on fe_clk edges, a fault that release 2.2 repairs"

[[crossing]]
scheme = "other"
from = ["rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "in scan the reset synchronizers are bypassed, so the pins drive every reset directly on clk"

# The seven-layer technology that the layout was made with
[platform]
lef = ["build/platform/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
