# =============================================================================
# top_model.tcl : top timing model at one corner and mode
# =============================================================================

# -----------------------------------------------------------------------------
# Constraints without generated clocks
# -----------------------------------------------------------------------------

# write_timing_model makes arcs only for clocks that enter at a port, so the
# axi_clk registers behind the AXI clock gate would get none. Each generated
# clock is deleted after the constraints are read, and clk then reaches those
# registers through the gate and its own tree, which gives the AXI ports arcs
# to the clk pin.
#
# Port delays on a generated clock are dropped while the constraints are
# read, because OpenSTA crashes once an input delay with a reference pin has
# lost its clock. The model writer sets every port delay aside anyway.
proc generated_clock_delay {arguments} {
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} { return 0 }
  set clock [sta::find_clock [lindex $arguments $index+1]]
  return [expr {$clock ne "NULL" && [$clock is_generated]}]
}
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_sdc
  proc $command {args} "
    if {\[generated_clock_delay \$args\]} { return }
    ${command}_sdc {*}\$args
  "
}

source [file join [file dirname [file normalize [info script]]] top_session.tcl]

foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename ${command}_sdc $command
}

set generated {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} { lappend generated $clock }
}
if {[llength $generated]} {
  puts "deleting generated clocks [lmap clock $generated {get_name $clock}]"
  delete_generated_clock $generated
}

open_held_gates

# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $handoff/spef/ptt_top_${process}.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ptt_top_${mode}_$process -cell_name ptt_top \
  $handoff/lib/ptt_top_${mode}_$process.lib
