# Compact derivative: release 1.4's function on the modem top's 243 x 162 um slot

# The slot fixes the die; the core keeps the 2.16 um margin (4,420 sites by 584 rows)
set die_size {243.000 162.000}

# Utilization at the floorplan that this die gives to release 1.4's patched
# netlist after the scan swap (plan, Compact derivative)
set target_utilization 0.6580

# The store's east pins and set A leave a 27.5 um gap, an eighth pin channel
set pin_channels 8

set place_density 0.70

# M6 runs over the store beside its pins, where its power straps leave the
# fewest tracks; its wires have no pins to reach there, so detailed routing
# needs a smaller share of them kept back than on M2 to M5
set route_adjustments {M2-M5 0.25 M6-M7 0.15}

# Room for a later lite_clk register on the chain that holds the lite_clk flops
set scan_room_clock lite_clk
