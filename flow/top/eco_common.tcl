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

# The constraints of one mode (func or shift), as the flow's repairs read
# them after the tree: the port budgets count from the mean clock arrival of
# the built tree, so the parasitics are read first, and again after the SDC,
# whose output loads are timed wrongly until then.
proc eco_load_timing {mode spef} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env([dict get {func ECO_SDC shift ECO_SHIFT_SDC} $mode])
  set_propagated_clock [all_clocks]
  set held [open_held_gates]
  read_spef $spef
  utl::info FLW 1140 "Timing in $mode mode, $held clock gate pins held open."
}

# Another mode in the same session (clear_constraints, scripts/asap7_sta.tcl)
proc eco_switch_mode {mode spef} {
  clear_constraints
  eco_load_timing $mode $spef
}

# Endpoints under slack_max ps of setup (max) or hold (min) slack, one a
# line with the slack, for the sessions that follow. The count is returned.
proc eco_list_endpoints {file path_delay slack_max title} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $slack_max]
  set out [open $file w]
  puts $out "# $title"
  foreach path $paths {
    puts $out "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  }
  close $out
  return [llength $paths]
}

# A list of eco_list_endpoints as a dictionary of slack by endpoint. A list
# without its title line was cut short, and stops the session like a line
# that does not read as a name and a number.
proc eco_read_list {file} {
  if {![file readable $file]} {
    utl::error FLW 993 "$file cannot be read: run flow/top/eco_extract.tcl first."
  }
  set slack [dict create]
  set titled 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      set titled 1
      continue
    }
    if {[catch {llength $line} words] || $words != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 995 "Unreadable line in [file tail $file]: $line"
    }
    dict set slack [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {!$titled} {
    utl::error FLW 1141 "[file tail $file] has no title line."
  }
  return $slack
}
