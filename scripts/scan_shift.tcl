# ==============================================================================
# scan_shift.tcl  Stitched netlist of the placed design
# ==============================================================================

read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)
