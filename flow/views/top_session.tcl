# =============================================================================
# top_session.tcl : top database and mode constraints at one corner
# =============================================================================

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/asap7_sta.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set process [dict get {slow SS typ TT fast FF} $corner]
set handoff $::env(HANDOFF)

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# One corner a session. With several loaded, the fast model gets the slow
# clock-to-output, which hides hold misses above the block.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group release suffix} {
    AO     211120 .lib.gz
    INVBUF 220122 .lib.gz
    OA     211120 .lib.gz
    SEQ    220123 .lib
    SIMPLE 211120 .lib.gz
  } {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}${suffix}
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(VIEW_TILE_LIBS)/ptt_tile_${corner}.lib

read_db $::env(VIEW_ODB)
read_spef $handoff/spef/ptt_top_${process}.spef

# -----------------------------------------------------------------------------
# Constraints without the clock port's driver
# -----------------------------------------------------------------------------

# The mode's constraints drive every input through a buffer, the clock port
# too, and write_timing_model would add that buffer to every arc. The
# clock port's driver is kept aside in clock_drive for the hand-off SDC.
rename set_driving_cell set_driving_cell_sdc
set clock_drive {}
proc set_driving_cell {args} {
  set data_ports {}
  foreach port [all_inputs -no_clocks] { lappend data_ports [get_name $port] }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_name $port] in $data_ports} {
      lappend kept $port
    } else {
      lappend ::clock_drive [list [lrange $args 0 end-1] [get_name $port]]
    }
  }
  if {[llength $kept]} { set_driving_cell_sdc {*}[lrange $args 0 end-1] $kept }
}

set ::clock_tree_built 1
source $root/flow/sdc/ptt_top_$mode.sdc
set_propagated_clock [all_clocks]

rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell
if {![llength $clock_drive]} { error "the $mode constraints set no driver on the clock port" }
