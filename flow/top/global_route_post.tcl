# =============================================================================
# global_route_post.tcl : timing on the global routes
# =============================================================================

# The hold repair after the tree works on placement parasitics. On the routed
# top of run top-route-second, sign-off still found 3,769 hold misses at the
# fast corner: 2,683 at scan inputs fed by another register, 532 at other
# register inputs and 506 at inputs fed from ports, most of them within
# 20 ps. A repair of hold on the global routes was tried in this hook (run
# top-cts-gates): on the tree of that run it found 3,382 endpoints, and
# after 14 minutes and 720 passes it had taken the total from -41.8 ns to
# -26.4 ns with the worst endpoint unchanged (-71.8 ps), slowing from about
# 80 passes a minute to 5, so it is not part of the flow. The hook reports setup and hold on the global routes, which the
# stock stage leaves out with SKIP_INCREMENTAL_REPAIR.

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns

# The global-route netlist and its wire estimate, for the project's flat
# timing before detailed routing (scripts/flat_timing.tcl with TOP_NETLIST
# and TOP_SPEF). The estimate has one set of layer values for every corner.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
write_verilog $::env(RESULTS_DIR)/5_1_grt.v
