# =============================================================================
# global_route_post.tcl : timing on the global routes
# =============================================================================

# Slew, setup and hold are repaired here. The routed top of run top-route-third, which had no
# repair after the tree, missed setup by 227.5 ps at 158 endpoints (func,
# SS) and the slew limit at 237 pins; on its global routes the register
# paths of clk missed by up to 187.8 ps (slip_pulse of banks 4 and 6, out_data
# of merge node 2). The stock stage's repair, run on that tree in this hook
# (trial of run top-route-third), took them to -16.8 ps at one endpoint and
# the total from -37.6 ns to -7.9 ns in 20 minutes: 76 buffers for slew,
# then 87 buffers, 49 removed, 606 cells resized. Each repair is followed
# by legalization and an incremental global route, as in the stock stage.
estimate_parasitics -global_routing
utl::info FLW 973 "Timing on the global routes before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Slew is repaired with a margin of 20%: repaired to the limit on the global
# routes, the routed top of run top-route-fourth still had 155 pins over it
# at the slow corner, the worst of the repairable ones (cell outputs, not the
# first buffers of port wires that cross a tile) at 350 to 430 ps against
# 320 ps, where detailed routing made the wires longer than their global
# routes.
repair_design -slew_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is repaired here too, ahead of detailed routing, so that the router
# places the delay cells in its first pass. With the tree built to a plan,
# the tree stage leaves few misses for this repair.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Hold in shift mode
# -----------------------------------------------------------------------------

# Shift mode times the ports against clk and clocks the AXI registers with
# clk, so it misses hold where func does not (axi_awvalid, -55.7 ps at SS on
# the routed top of run top-eco-first). OpenSTA holds one set of
# constraints, so the session's own are written out, cleared with the
# parasitics, and read back after the shift repair. repair_timing cannot do
# this repair, because in shift it would spend func setup against a 10 ns
# period. As in the routed ECO (flow/top/eco.tcl), each endpoint that misses
# shift hold gets delay cells in front of its pin, one a round, only as far
# as its func setup slack affords their cost at the slow corner.
source [file dirname [info script]]/../../scripts/asap7_sta.tcl
source [file dirname [info script]]/hold_cells.tcl
set shift_hold_margin_ps 5.0
set setup_list_ps 400.0
set setup_guard_ps 25.0
set shift_rounds 4

estimate_parasitics -global_routing
set func_setup [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $setup_list_ps] {
  dict set func_setup [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set func_sdc $::env(RESULTS_DIR)/5_1_grt_func.sdc
set func_clocks [lmap clock [all_clocks] {get_name $clock}]
write_sdc $func_sdc

clear_constraints
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set held_gate_pins [open_held_gates]
estimate_parasitics -global_routing
utl::info FLW 1147 "Shift-mode timing on the global routes before its hold repair ($held_gate_pins clock gate pins held open):"
report_worst_slack -min
report_tns -min

# The need is taken at the fast corner's gain even where the slow corner
# misses, which errs on the side of hold, and the next round times it again.
# insert_buffer legalizes each new cell with the detailed placer, which has
# run in this session above: in a session where it had not, the first
# insert_buffer stopped with a floating point exception.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
set shift_cells 0
set spent [dict create]
for {set round 1} {$round <= $shift_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $shift_hold_margin_ps]
  set inserted 0
  set left [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
      dict set left $name [format "%.1f output port" $slack]
      continue
    }
    set need [expr {$shift_hold_margin_ps - $slack}]
    set budget [expr {([dict exists $func_setup $name] ? [dict get $func_setup $name] : $setup_list_ps)
                      - $setup_guard_ps - ([dict exists $spent $name] ? [dict get $spent $name] : 0.0)}]
    set choice [choose_delay_cell $need $budget]
    if {$choice eq ""} {
      dict set left $name [format "%.1f func setup affords %.1f ps at the slow corner" $slack $budget]
      continue
    }
    lassign $choice cell delay cost
    insert_delay_cell $pin $cell shift_hold_[incr shift_cells]
    dict set spent $name [expr {([dict exists $spent $name] ? [dict get $spent $name] : 0.0) + $cost}]
    incr inserted
  }
  utl::info FLW 1148 "Shift round $round: [llength $paths] endpoints under $shift_hold_margin_ps ps of hold slack, $inserted delay cells added."
  if {$inserted == 0} break
  estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental
utl::info FLW 1149 "$shift_cells delay cells for shift hold; [dict size $left] endpoints left that func setup or an output port bars."
set out [open $::env(REPORTS_DIR)/5_1_grt_shift_hold_left.txt w]
puts $out "# endpoints under $shift_hold_margin_ps ps of shift hold slack after the last round, slack (ps) and why"
dict for {name reason} $left {
  puts $out "$name $reason"
}
close $out

estimate_parasitics -global_routing
utl::info FLW 1150 "Shift-mode timing on the global routes after its hold repair:"
report_worst_slack -min
report_tns -min

# The stage writes its SDC and parasitics from the session, so the func
# constraints are read back.
clear_constraints
read_sdc $func_sdc
set_dont_use $::env(DONT_USE_CELLS)
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[lsort $clocks] ne [lsort $func_clocks]} {
  utl::error FLW 1151 "The func constraints read back define the clocks {$clocks}, not {$func_clocks}."
}

estimate_parasitics -global_routing
utl::info FLW 974 "Timing on the global routes after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns

# The global-route netlist and its wire estimate, for the project's flat
# timing before detailed routing (scripts/flat_timing.tcl with TOP_NETLIST
# and TOP_SPEF). The estimate has one set of layer values for every corner.
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
write_verilog $::env(RESULTS_DIR)/5_1_grt.v
