# =============================================================================
# swap_standin.tcl : floorplan scan swap on a synthesized database
# =============================================================================

read_db $::env(SWAP_ODB)
source [file dirname [info script]]/../../flow/common/scan_swap.tcl
write_verilog $::env(SWAP_NETLIST)
