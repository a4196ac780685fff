# =============================================================================
# eco_common.tcl : settings and procedures shared by the top's ECO sessions
# =============================================================================

source [file dirname [info script]]/../../scripts/asap7_sta.tcl

# Endpoints with less setup slack than this are listed by the slow session.
set ::eco_setup_list_ps 400.0
# Hold slack that the ECO leaves at least, at both corners.
set ::eco_hold_margin_ps 5.0

proc eco_require {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 992 "$name is not set."
    }
  }
}

# Liberty of one corner: every cell, the SRAM and the tile's view.
proc eco_read_corner {corner} {
  foreach lib [asap7_liberty $corner] {
    read_liberty $lib
  }
  read_liberty $::env(TILE_VIEWS)/ptt_tile_${corner}.lib
}

# The functional constraints, as the flow's repairs read them after the tree:
# the port budgets count from the mean clock arrival of the built tree, so
# the parasitics are read first.
proc eco_constrain {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
