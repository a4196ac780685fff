# =============================================================================
# asap7_sta.tcl : ASAP7 corner files, clock gates and modes for timing
# =============================================================================

# -----------------------------------------------------------------------------
# Liberty files of one corner
# -----------------------------------------------------------------------------

# Every threshold voltage at the slow (SS) or fast (FF) corner, at the
# releases the platform reads, and the SRAM's typical view.
proc asap7_liberty {corner} {
  set process [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    foreach {group release suffix} {
      AO     211120 .lib.gz
      INVBUF 220122 .lib.gz
      OA     211120 .lib.gz
      SEQ    220123 .lib
      SIMPLE 211120 .lib.gz
    } {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${release}${suffix}
    }
  }
  lappend files $lib_dir/fakeram_256x128.lib
  foreach file $files {
    if {![file readable $file]} { error "$file cannot be read" }
  }
  return $files
}

# -----------------------------------------------------------------------------
# Clock gates held open
# -----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1
# (in shift, every gate), so the registers behind it lose their clock. Those
# pins are marked as unknown, which lets the clock through as the open gate
# does. Call after the SDC, and the count of pins is returned.
proc open_held_gates {} {
  set held {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {ENA SE}
          && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  if {[llength $held]} {
    suppress_msg 1521
    set_logic_dc $held
  }
  return [llength $held]
}

# -----------------------------------------------------------------------------
# Constraints of another mode
# -----------------------------------------------------------------------------

# OpenSTA holds the constraints of one mode at a time. sta::clear_sta drops
# every constraint and parasitic and keeps the netlist, the libraries and
# the corners. The SDC helper that the project's SDC sources records each
# input delay with a reference pin, so as to refuse replacing it, and that
# record is emptied too, or the next mode's SDC stops at its first port.
proc clear_constraints {} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
}
