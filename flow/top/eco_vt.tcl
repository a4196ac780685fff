# =============================================================================
# eco_vt.tcl : threshold swaps on the routed top, slow corner
# =============================================================================
# openroad -threads N -exit flow/top/eco_vt.tcl, with
#   ECO_IN        routed database
#   ECO_DIR       folder of this stage: extracted.spef of the slow session of
#                 flow/top/eco_extract.tcl, and this session's files
#   ECO_OUT       database written with the swaps
#   ECO_SDC       functional constraints of the top
#   FLOW_HOME, TILE_VIEWS
#
# The routed top of the frozen RTL missed setup by 23.2 ps at 32 endpoints
# and the slew limit at 40 pins at the slow corner (sign-off run
# top-signoff-freeze). Both are mended here on the extracted routed wires
# without moving a cell or a wire: an ASAP7 cell and its LVT and SLVT
# variants differ only in their threshold implant layers (same outline,
# same pin shapes), so swapping a cell to a faster threshold leaves the
# placement and every route as they are, and the extracted parasitics stay
# valid.
#
# 0. Track inputs: every cell between a trk_* input and its register takes
#    SLVT, which widens the window between setup at SS and hold at FF.
# 1. Setup: each round, every cell on the data path of each endpoint with
#    less than SETUP_TARGET_PS of functional setup slack takes the next
#    faster threshold (RVT to LVT, LVT to SLVT), up to SETUP_ROUNDS rounds.
# 2. Slew: each round, the driver of every pin over its slew limit takes the
#    next faster threshold, up to SLEW_ROUNDS rounds.
# 3. Port register leaves: the clock buffers of the port registers more
#    than PORT_SKEW_TARGET_PS from the mean register arrival take another
#    threshold, as in flow/top/clock_leaves.tcl, on the swapped database.
# Cells already at SLVT, and pins driven by a port or a macro, are listed in
# ECO_DIR/vt_unmended.txt; every swap is listed in ECO_DIR/vt_swaps.txt.
# The hold ECO (flow/top/eco.tcl) runs after this session and reads the
# slack lists taken on its output, so the hold that the swaps take is
# mended there.

source [file dirname [info script]]/eco_common.tcl

eco_require ECO_IN ECO_DIR ECO_OUT ECO_SDC FLOW_HOME TILE_VIEWS
set dir $::env(ECO_DIR)
set spef $dir/extracted.spef
if {![file readable $spef]} {
  utl::error FLW 1150 "$spef cannot be read: run the slow session of flow/top/eco_extract.tcl first."
}

set setup_target_ps 5.0
set setup_rounds 4
set slew_rounds 3

eco_read_corner slow
read_db $::env(ECO_IN)
eco_load_timing func $spef

set db [ord::get_db]
set swaps [open $dir/vt_swaps.txt w]
puts $swaps "# threshold swaps of flow/top/eco_vt.tcl: instance, old cell, new cell, reason"
set unmended [dict create]
set swapped 0

# The next faster threshold of a standard cell, or "" at SLVT or for a cell
# that is not a standard cell (the tile, the SRAM). The variant must have
# the same outline in the database.
proc faster_cell {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} {
    return ""
  }
  set name ${base}_ASAP7_75t_$next
  set old [$::db findMaster $master]
  set new [$::db findMaster $name]
  if {$new eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 1151 "$name and $master differ in outline."
  }
  return $name
}

# Swaps an instance (a timer object) to its next faster threshold; returns
# 1 on a swap, 0 where there is none. Clock gates are left as they are.
proc swap_faster {inst reason} {
  set master [get_property $inst ref_name]
  # A clock gate would move the clock arrival of its registers.
  if {[string match ICG* $master]} {
    return 0
  }
  set name [faster_cell $master]
  if {$name eq ""} {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$name] 0]
  puts $::swaps "[get_full_name $inst] $master $name $reason"
  incr ::swapped
  return 1
}

utl::info FLW 1152 "Extracted timing at the slow corner before the swaps:"
report_worst_slack -max
report_tns

# -----------------------------------------------------------------------------
# 0. Track input paths
# -----------------------------------------------------------------------------

# The track inputs have 580 ps of the 891 ps period outside, so the window
# between setup at SS and hold at FF at their registers is narrow. On the
# top of run top-rebuild-25 each of the 260 paths held an RVT delay cell
# (HB4xp67) that the hold repair on the global routes had put in front of
# the wire to the input buffer: 102 to 112 ps at SS (falling) for 33 to
# 44 ps at FF, a ratio near 3, which grows with the wire that it drives.
# The window (setup at SS plus hold at FF) was -1.3 to 24.3 ps, set by
# where placement had put each input buffer. With every cell of these paths
# at SLVT, an analysis session on the same layout and parasitics found 35.4
# to 55.0 ps; the hold ECO then adds SLVT delay cells, whose cost at SS is
# known (flow/top/hold_cells.tcl). The swaps move no cell and no wire.
set track_cells [dict create]
foreach port [get_ports {trk_data* trk_valid*}] {
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
      dict set track_cells [get_full_name $inst] $inst
    }
  }
}
set count 0
dict for {name inst} $track_cells {
  while {[swap_faster $inst track_input]} {
    incr count
  }
}
utl::info FLW 1168 "Track input paths: [dict size $track_cells] cells, $count threshold steps to SLVT."

# -----------------------------------------------------------------------------
# 1. Setup
# -----------------------------------------------------------------------------

for {set round 1} {$round <= $setup_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $setup_target_ps]
  set done [dict create]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set key [get_full_name $inst]
      if {[dict exists $done $key]} continue
      dict set done $key 1
      incr count [swap_faster $inst setup]
    }
  }
  utl::info FLW 1153 "Setup round $round: [llength $paths] endpoints under $setup_target_ps ps, $count cells swapped."
  if {$count == 0} break
}
utl::info FLW 1154 "Timing at the slow corner after the setup swaps:"
report_worst_slack -max
report_tns

# -----------------------------------------------------------------------------
# 2. Slew
# -----------------------------------------------------------------------------

# The pins over their slew limit, from the timer's own check report. A line
# that does not read as a header or a pin with limit, slew and slack stops
# the session.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      utl::error FLW 1155 "Unreadable line in [file tail $file]: $line"
    }
    dict set pins $pin $slack
  }
  close $channel
  return $pins
}

for {set round 1} {$round <= $slew_rounds + 1} {incr round} {
  set pins [slew_violators $dir/vt_slew_$round.rpt]
  if {$round > $slew_rounds || [dict size $pins] == 0} break
  set done [dict create]
  set count 0
  foreach name [dict keys $pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 1159 "Slew pin $name is not in the design."
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        dict set unmended $name "slew, driven by a port"
        continue
      }
    }
    set inst [get_cells -of_objects $driver]
    set key [get_full_name $inst]
    if {[dict exists $done $key]} continue
    dict set done $key 1
    if {[swap_faster $inst slew]} {
      incr count
    } else {
      dict set unmended $name "slew, driver $key ([get_property $inst ref_name]) has no faster threshold"
    }
  }
  utl::info FLW 1156 "Slew round $round: [dict size $pins] pins over their limit, $count drivers swapped."
}
utl::info FLW 1157 "[dict size $pins] pins over their slew limit after the swaps."
close $swaps

# -----------------------------------------------------------------------------
# 3. Port register leaves
# -----------------------------------------------------------------------------

# The clock tuning (flow/top/clock_leaves.tcl) holds the port registers to
# the mean register arrival that the port budgets count from, but there it
# judges the setup of a leaf's registers before these swaps: on the top of
# run top-rebuild-25 it left the leaf of the three cluster port registers
# that arrived 58 ps after the mean (sign-off's limit 44.55 ps), since a
# path into one of its registers still missed setup then. Here the same
# step runs again on the swapped database: each port register more than
# PORT_SKEW_TARGET_PS from the mean gets the first clock buffer of its leaf
# swapped one threshold step (faster when late, slower when early), a level
# further up each round, as long as the registers below it keep
# PORT_SETUP_GUARD_PS of setup.
set port_skew_target_ps 35.0
set port_setup_guard_ps 12.0
set port_rounds 4

proc port_sta_pin {iterm} {
  return [get_pins [string map {"\\" ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc port_sta_inst {inst} {
  return [get_cells [string map {"\\" ""} [$inst getName]]]
}

proc port_clock_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  set clock [[$iterm getInst] findITerm CLK]
  return [expr {$clock eq "NULL" ? "" : $clock}]
}

proc port_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# The clock cells above a register, leaf first, down to the region's section
proc port_chain {iterm} {
  set chain {}
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [port_driver $iterm]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[regexp {(_section_|_tune_|^tap_|^trunk_)} [$inst getName]]} break
    lappend chain $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  return $chain
}

proc port_variant {master step} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $vt] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex {R L SL} $index]
  set old [$::db findMaster $master]
  set new [$::db findMaster $name]
  if {$new eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 1171 "$name and $master differ in outline."
  }
  return $name
}

# Worst setup slack (ps) at the registers below a clock cell
proc port_leaf_setup {inst} {
  set pins {}
  set todo [list $inst]
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [[[$cell getFirstOutput] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins {*}[get_pins -of_objects [port_sta_inst [$load getInst]] -filter "direction == input"]
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        lappend todo [$load getInst]
      }
    }
  }
  if {![llength $pins]} {
    return 1e6
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

proc port_offsets {port_pins} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set latency [dict create]
  dict for {pin corners} [dict get $all clk] {
    dict set latency [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set values [dict values $latency]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
  set offsets [dict create]
  dict for {pin iterm} $port_pins {
    if {[dict exists $latency $pin]} {
      dict set offsets $pin [expr {[dict get $latency $pin] - $mean}]
    }
  }
  return [list $mean $offsets]
}

set port_pins [dict create]
foreach port [get_ports {trk_valid* trk_data* clu_*}] {
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set clock [port_clock_iterm $pin]
    if {$clock ne ""} {
      dict set port_pins [get_full_name [port_sta_pin $clock]] $clock
    }
  }
}
foreach port [get_ports {res_* trk_ready*}] {
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    set clock [port_clock_iterm $pin]
    if {$clock ne ""} {
      dict set port_pins [get_full_name [port_sta_pin $clock]] $clock
    }
  }
}
set port_report [open $dir/vt_port_leaves.txt w]
puts $port_report "# port register leaves of flow/top/eco_vt.tcl: [dict size $port_pins] port registers of clk"
for {set round 1} {$round <= $port_rounds + 1} {incr round} {
  lassign [port_offsets $port_pins] mean offsets
  set worst 0.0
  dict for {pin offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  puts $port_report [format "round %d: mean %.1f ps, worst offset %.1f ps" $round $mean $worst]
  if {$round > $port_rounds} break
  set requests [dict create]
  dict for {pin offset} $offsets {
    if {abs($offset) <= $port_skew_target_ps} continue
    set step [expr {$offset > 0 ? 1 : -1}]
    foreach inst [port_chain [dict get $port_pins $pin]] {
      if {[port_variant [[$inst getMaster] getName] $step] eq ""} continue
      set key [$inst getName]
      if {[dict exists $requests $key]} {
        if {[lindex [dict get $requests $key] 1] != $step} {
          dict set requests $key [list $inst 0]
        }
        break
      }
      if {$step > 0} {
        set setup [port_leaf_setup $inst]
        if {$setup < $port_setup_guard_ps} {
          puts $port_report [format "  %s %+.1f ps: %s left, setup %.1f ps below it" $pin $offset $key $setup]
          break
        }
      }
      dict set requests $key [list $inst $step]
      break
    }
  }
  set count 0
  dict for {key request} $requests {
    lassign $request inst step
    if {$step == 0} continue
    set master [[$inst getMaster] getName]
    set name [port_variant $master $step]
    replace_cell [port_sta_inst $inst] [lindex [get_lib_cells */$name] 0]
    puts $port_report "  swap $key $master $name"
    incr count
  }
  utl::info FLW 1172 [format "Port register round %d: worst offset %.1f ps from the mean %.1f ps, %d clock cells swapped." $round $worst $mean $count]
  if {$count == 0} break
}
close $port_report

set out [open $dir/vt_unmended.txt w]
puts $out "# what the threshold swaps of flow/top/eco_vt.tcl could not mend"
dict for {name reason} $unmended {
  puts $out "$name $reason"
}
dict for {name slack} $pins {
  puts $out "$name slew slack $slack left (the timer's time unit)"
}
close $out

utl::info FLW 1158 "$swapped cells swapped to a faster threshold. Timing at the slow corner after the swaps:"
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $::env(ECO_OUT)
