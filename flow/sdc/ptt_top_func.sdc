# =============================================================================
# ptt_top_func.sdc : top level, functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set period 891

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Clock axi_clk
# -----------------------------------------------------------------------------

# axi_clk leaves the gate cell of the AXI clock wrapper, the only gate whose
# instance lies under u_axi_clock. The cell has no arc from ENA to GCLK, so
# the latency is traced from clk through CLK alone and no combinational
# master is needed.
set axi_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_axi_clock*]
if {[llength $axi_gate] != 1} {
  error "expected one AXI clock gate, found [llength $axi_gate]"
}

create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk \
  -divide_by 2 [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# test_mode and scan_en are low in func. scan_en reaches every scan flop and
# clock gate of the top, about 16,000 pins, and is timed in shift only. The
# scan inputs of the flops stay timed here, so the flow still repairs hold on
# the chains.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates and environment
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# -----------------------------------------------------------------------------
# Tracks, west edge
# -----------------------------------------------------------------------------

set track_inputs [get_ports {trk_valid* trk_data*}]
set_input_delay {*}$outside -max 580 $track_inputs
set_input_delay {*}$outside -min 0 $track_inputs

set_output_delay {*}$outside -max 580 [get_ports trk_ready*]
set_output_delay {*}$outside -min 0 [get_ports trk_ready*]

# -----------------------------------------------------------------------------
# Clusters, south edge
# -----------------------------------------------------------------------------

set cluster_inputs [get_ports clu_*]
set_input_delay {*}$outside -max 400 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs

# -----------------------------------------------------------------------------
# Results, east edge
# -----------------------------------------------------------------------------

set result_outputs [get_ports res_*]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# -----------------------------------------------------------------------------
# AXI4-Lite and phase, north edge
# -----------------------------------------------------------------------------

# axi_aresetn is a reset and is bounded with rst_n below.
set axi_inputs [get_ports axi_* -filter "direction == input && name != axi_aresetn"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# aclk_phase is the output of the toggle register, and the AXI master uses it
# in the following cycle. It gets the budget of the result lanes.
set_output_delay {*}$outside -max 400 [get_ports aclk_phase]
set_output_delay {*}$outside -min 0 [get_ports aclk_phase]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 15 pass the top as wires to and from the tile pins, which take
# 356 ps of the cycle from outside. The pins sit next to their tiles, so 200 ps
# outside leaves room for the wire.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 200 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets assert asynchronously and release through a two-stage
# synchronizer, so their port paths keep only a bound on the wire to the
# synchronizers, one core cycle, and no hold check. An asynchronous input has
# no relation to the tree's arrival, so the bound counts from the port at the
# clock's edge and not from the mean register arrival.
set reset_inputs [get_ports {rst_n axi_aresetn}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay $period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
