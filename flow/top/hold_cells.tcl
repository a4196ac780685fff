# =============================================================================
# hold_cells.tcl : delay cells in front of chosen endpoints
# =============================================================================

# Each delay cell with its delay at the fast corner under a light load and
# the factor that gives its cost at the slow corner, the derates (1.05 late,
# 0.95 early) and about 5% of wire included (Liberty of the platform at a
# 20 ps input slew: HB4 RVT 38 ps FF and 72 ps SS, SLVT 29 and 45 ps). The
# SLVT cells cost 16% less setup at the slow corner for each ps of hold at
# the fast one, which is what the port paths of review finding S11 lack;
# the RVT cells stay for the larger delays.
set ::hold_delay_cells {
  HB4xp67_ASAP7_75t_R  35.0 2.2
  HB3xp67_ASAP7_75t_R  28.0 2.15
  HB4xp67_ASAP7_75t_SL 26.0 1.85
  HB3xp67_ASAP7_75t_SL 20.5 1.85
  HB2xp67_ASAP7_75t_SL 15.0 1.85
  HB1xp67_ASAP7_75t_SL  9.5 1.95
}

# The delay cell for an endpoint that needs need ps at the fast corner with
# budget ps of setup to spend at the slow corner: of the affordable cells
# that cover the need, the one that costs least at the slow corner, else
# the affordable one with the most delay; empty if none is affordable.
# The result is {cell delay cost}.
proc choose_delay_cell {need budget} {
  set cover {}
  set most {}
  foreach {cell delay ratio} $::hold_delay_cells {
    set cost [expr {$delay * $ratio}]
    if {$cost > $budget} continue
    if {$delay >= $need && ($cover eq "" || $cost < [lindex $cover 2])} {
      set cover [list $cell $delay $cost]
    }
    if {$most eq "" || $delay > [lindex $most 1]} {
      set most [list $cell $delay $cost]
    }
  }
  return [expr {$cover ne "" ? $cover : $most}]
}

# One delay cell in front of an endpoint pin, placed on the pin for the
# legalizer to move. The name of the net that the pin leaves is returned.
proc insert_delay_cell {pin cell name} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 996 "Endpoint [get_full_name $pin] is not in the database."
  }
  set net_name [[$iterm getNet] getName]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  return $net_name
}
