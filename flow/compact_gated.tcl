# Release 2.1: release 2.0's slot and settings, for the netlist with a clock gate ahead of each macro
source flow/compact.tcl

# Repair keeps the clock inverters off data nets. Release 2.0's repair once put
# a CKINVDCx20 on a scan chain's output in a trial. The trees take their
# buffers from their own list, so they keep theirs.
lappend dont_use_cells CKINVDC*
