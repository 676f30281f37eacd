# gatesyn script for labasa_pnc: slow corner, LVT and SLVT, registers kept for the equivalence checks

set out [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : "build/synth"}]
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# Slow corner; the first library sets ps and fF, the macros' come last
foreach library $env(SYNTH_LIBERTY) {
  read_liberty $library
}

# No scan flops or clock gates of its own, and no DFFHQx4, which has no scan twin.
# The weak x1p and xp sizes stay out as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FFT_PAR of the top, if given; else the RTL's default
set parameters {}
if {[info exists env(FFT_PAR)]} {
  lappend parameters -parameter FFT_PAR=$env(FFT_PAR)
}
# The RTL folder, rtl unless a patched copy is given
set rtl_dir [expr {[info exists env(SYNTH_RTL_DIR)] ? $env(SYNTH_RTL_DIR) : "rtl"}]
read_rtl -top labasa_pnc {*}$parameters [lsort [glob $rtl_dir/*.sv]]

# Registers keep their names and values, so each one pairs with the RTL's
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n fe_rst_n}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The ICG cell of every pnc_clock_gate stays, an always-enabled one too
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $clock_gates]} {
  error "no clock gate cell found"
}
set_dont_touch $clock_gates

synthesize -stages $out/stages

write_netlist $out/labasa_pnc.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
