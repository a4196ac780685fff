# =============================================================================
# cts.tcl : clock tree stage of the top
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/clock_tree.tcl
source $flow_dir/scan_order.tcl
source $flow_dir/clock_repair.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
