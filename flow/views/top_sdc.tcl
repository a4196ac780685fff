# =============================================================================
# top_sdc.tcl : hand-off constraints of one mode
# =============================================================================

source [file join [file dirname [file normalize [info script]]] top_session.tcl]

# Written as read, before any change that the timing model needs, and with
# the clock port's driver appended
set sdc_file $handoff/sdc/ptt_top_$mode.sdc
write_sdc -no_timestamp $sdc_file
set sdc [open $sdc_file a]
puts $sdc "\n# Clock port driver"
foreach drive $clock_drive {
  lassign $drive options port
  puts $sdc "set_driving_cell $options \[get_ports {$port}\]"
}
close $sdc
