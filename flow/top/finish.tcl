# =============================================================================
# finish.tcl : final database, DEF and netlist of the top
# =============================================================================
# openroad -exit flow/top/finish.tcl, with RESULTS_DIR, FLOW_HOME and
# TILE_VIEWS set. It stands in for the stock final report at the top:
# that report also extracts the whole die and analyses its supply drop,
# which sign-off does again on the final database, and whose run time on
# the top was not affordable inside a session. The files written are the
# ones the stock report writes for the GDS merge and for sign-off.

source [file dirname [info script]]/../../scripts/asap7_sta.tcl
foreach lib [asap7_liberty slow] {
  read_liberty $lib
}
read_liberty $::env(TILE_VIEWS)/ptt_tile_slow.lib

set results $::env(RESULTS_DIR)
read_db $results/6_1_fill.odb

# Every cell added by the tree, the repairs and the fill on the supplies
global_connect
write_db $results/6_final.odb

# Routing obstructions are left out of the final DEF, as in the stock flow
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def

# Physical-only cells (taps, fillers, spacers, and cells with neither a
# Liberty view nor a signal pin) are left out of the netlist, as in the
# stock flow.
proc physical_only {master} {
  foreach pattern {CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
    if {[string match $pattern [$master getType]]} { return 1 }
  }
  if {[get_lib_cells -quiet */[$master getName]] ne {}} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 0 }
  }
  return 1
}
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only $master]} { lappend removed [$master getName] }
  }
}
utl::info FLW 981 "[llength $removed] physical-only masters left out of the netlist."
write_verilog $results/6_final.v -remove_cells $removed
