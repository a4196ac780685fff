# =============================================================================
# ptt_top_shift.sdc : top level, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock clk
# -----------------------------------------------------------------------------

set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds test_mode and scan_en high, which opens every clock gate, makes
# axi_clk equal to clk and selects the scan input of every flop. No clock is
# created on the AXI gate, because axi_clk is a copy of clk in this mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------

# The functional ports stay quiet while the chains shift. They get the same
# 40% of the shift period as the scan ports, so every endpoint is timed.
set quiet_inputs [get_ports {trk_* clu_* axi_*} -filter "direction == input"]
set quiet_outputs [get_ports {trk_* res_* axi_* aclk_phase} -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $quiet_inputs
set_input_delay {*}$outside -min 0 $quiet_inputs
set_output_delay {*}$outside -max 4000 $quiet_outputs
set_output_delay {*}$outside -min 0 $quiet_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# test_mode bypasses the reset synchronizers, so the resets reach the plain
# reset stages straight from the ports. Both stay asynchronous at the ports,
# so they keep a bound of 40% of the shift period and no hold check, counted
# from the port at the clock's edge as in func.
set reset_inputs [get_ports {rst_n axi_aresetn}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay 4000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# rst_n also reaches res_valid and res_end without a register, through the
# mask of the east reset stage, which drops them as soon as rst_n falls. The
# bound above would leave that path nothing once the outputs' 4000 ps outside
# are taken off, so the path from a reset to a quiet output keeps the whole
# shift period, as in func it keeps the whole core period: 6000 ps inside.
set_max_delay $period -ignore_clock_latency -from $reset_inputs -to $quiet_outputs
