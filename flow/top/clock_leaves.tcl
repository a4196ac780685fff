# =============================================================================
# clock_leaves.tcl : port register leaves, clock pin slew and setup skew
# =============================================================================
# Sourced by flow/top/clock_tune.tcl after the region sections are sized, in
# its session: slow corner, extracted routes of the routed top, functional
# constraints, the global router in its incremental mode. It uses that
# script's block, dbu, added (new cells, legalized there), changed_nets
# (nets whose wires are taken off there) and dir.
#
# The region sections match the mean arrival of each region, but not the
# leaves inside it, whose spans the local tree does not bound. On the top of
# run top-rebuild-25 three cluster port registers on one leaf of column 3
# (its level-2 buffer drives a long wire, 65 ps at SS) arrived 52.3 ps after
# the mean register arrival (sign-off's limit 44.55 ps, 5% of the period),
# three clock pins behind RVT clock gate clones were over the 60 ps slew
# limit at TT (94.1 ps), and the 128 setup misses (worst -37.7 ps) were the
# east merge's registers on 14 leaves of column 7 that arrive about 40 ps
# before their region's mean. Three steps mend these on the leaves:
#
# 1. Port register leaves. Every register on a port path of clk (trk_*,
#    clu_* and res_* ports) whose clock arrives more than
#    PORT_SKEW_TARGET_PS from the mean register arrival, as the port
#    budgets count it (the constraints' own helper, /opt/signoff/sdc.tcl),
#    gets the first clock buffer or gate on its path below the region's
#    section swapped to the next faster threshold (late) or slower one
#    (early), a level further up each round. A threshold swap moves no
#    cell and no wire.
# 2. Clock pin slew. The driver of every register or macro clock pin over
#    CLOCK_SLEW_TARGET_PS at SS takes the next faster threshold, up to
#    SLVT; pins still over it get a buffer of their own, placed at their
#    centroid.
# 3. Setup skew. Each clock leaf (a buffer that drives register clock
#    pins) whose registers miss SKEW_SETUP_TARGET_PS of setup gets up to
#    SKEW_MAX_BUFFERS buffers in front of it, as far as the setup slack of
#    the paths that its registers launch affords with
#    SKEW_LAUNCH_MARGIN_PS left. Leaves with a port register are left
#    alone (step 1 holds them to the mean). The hold that the later clock
#    takes is mended by the hold ECO (flow/top/eco.tcl).

set port_skew_target_ps 35.0
set port_rounds 5
# A faster leaf takes setup from its registers (a BUFx12 from LVT to SLVT,
# about 5 to 10 ps at SS): it is swapped only where they keep this much
set port_setup_guard_ps 12.0
# The limit is 60 ps at TT. Sign-off's TT slew at the three pins over it
# was 0.74 to 0.77 of this session's SS slew (94.1 against 122.6 ps).
set clock_slew_target_ps 66.0
set skew_setup_target_ps 5.0
# A BUFx12 LVT on a short net at SS, under the early derate
set skew_buffer_ps 22.0
set skew_max_buffers 3
set skew_launch_margin_ps 20.0

set leaves_report [open $dir/clock_leaves.txt w]
puts $leaves_report "# clock_leaves.tcl, SS, extracted routes (new nets without parasitics)"

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# The threshold variant of a standard cell one step faster (+1) or slower
# (-1), or "" where there is none. Variants share outline and pins.
proc leaf_vt_variant {master step} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    utl::error FLW 1160 "$name and $master differ in outline."
  }
  return $name
}

# The timing objects of a database terminal and instance. The database
# escapes the brackets of bus names, the timer's names do not.
proc sta_pin_of {iterm} {
  return [get_pins [string map {"\\" ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc sta_inst_of {inst} {
  return [get_cells [string map {"\\" ""} [$inst getName]]]
}

# Swaps a database instance one threshold step; 1 on a swap.
proc leaf_swap {inst step reason} {
  set master [[$inst getMaster] getName]
  set name [leaf_vt_variant $master $step]
  if {$name eq ""} {
    return 0
  }
  replace_cell [sta_inst_of $inst] [lindex [get_lib_cells */$name] 0]
  puts $::leaves_report "swap [$inst getName] $master $name $reason"
  return 1
}

# The output terminal that drives an input terminal's net, or "".
proc leaf_driver {iterm} {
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

# The clock cells above a register's clock terminal, leaf first, down to the
# region's section, tap or trunk (which the region tuning owns).
proc leaf_chain {iterm} {
  set chain {}
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [leaf_driver $iterm]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[regexp {(_section_|_tune_|^tap_|^trunk_|^clkbuf_root)} [$inst getName]]} break
    lappend chain $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  return $chain
}

# Clock latency of every clk register pin at this corner, midway between
# early and late, in ps, as the port budgets count it; and their mean.
proc leaf_latencies {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all clk]} {
    utl::error FLW 1161 "No clk latencies."
  }
  set latency [dict create]
  dict for {pin corners} [dict get $all clk] {
    dict set latency [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return $latency
}

proc leaf_mean {latency} {
  set values [dict values $latency]
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# The clock terminals (database objects) of the registers on the port paths
# of clk, by the full name of their timing pin
proc clock_iterm_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  set clock [[$iterm getInst] findITerm CLK]
  return [expr {$clock eq "NULL" ? "" : $clock}]
}

proc port_register_pins {} {
  set found [dict create]
  foreach port [get_ports {trk_valid* trk_data* clu_*}] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      set clock [clock_iterm_of $pin]
      if {$clock ne ""} {
        dict set found [get_full_name [sta_pin_of $clock]] $clock
      }
    }
  }
  foreach port [get_ports {res_* trk_ready*}] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
                    -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set pin [get_property $path startpoint]
      if {[get_property $pin is_port]} continue
      set clock [clock_iterm_of $pin]
      if {$clock ne ""} {
        dict set found [get_full_name [sta_pin_of $clock]] $clock
      }
    }
  }
  return $found
}

# A chain of count buffers of master in front of a terminal, placed next to
# the instance that owns it; the new instances are returned.
proc leaf_buffers_before {iterm master count prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  set owner [$iterm getInst]
  lassign [$owner getLocation] x y
  set db_master [[ord::get_db] findMaster $master]
  $iterm disconnect
  set items $iterm
  set made {}
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[incr ::leaf_count]
    set buffer [odb::dbInst_create $block $db_master $name]
    $buffer setSourceType TIMING
    $buffer setLocation [expr {$x - round((2.0 + 2.0 * $index) * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_clk]
    $new_net setSigType CLOCK
    [$buffer findITerm Y] connect $new_net
    $items connect $new_net
    set items [$buffer findITerm A]
    lappend made $buffer
  }
  $items connect $net
  dict set ::changed_nets [$net getName] $net
  return $made
}

# The worst setup slack (ps) at the registers below a clock cell
proc leaf_setup {inst} {
  set registers {}
  set todo [list $inst]
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach load [[[$cell getFirstOutput] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend registers [sta_inst_of [$load getInst]]
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        lappend todo [$load getInst]
      }
    }
  }
  if {![llength $registers]} {
    return 1e6
  }
  set pins {}
  foreach register $registers {
    lappend pins {*}[get_pins -of_objects $register -filter "direction == input"]
  }
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

# -----------------------------------------------------------------------------
# 1. Port register leaves
# -----------------------------------------------------------------------------

set port_pins [port_register_pins]
utl::info FLW 1162 "[dict size $port_pins] port registers of clk."
for {set round 1} {$round <= $port_rounds} {incr round} {
  set latency [leaf_latencies]
  set mean [leaf_mean $latency]
  set requests [dict create]
  set worst 0.0
  dict for {pin iterm} $port_pins {
    if {![dict exists $latency $pin]} continue
    set offset [expr {[dict get $latency $pin] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $port_skew_target_ps} continue
    set step [expr {$offset > 0 ? 1 : -1}]
    # The first cell of the path, leaf first, that has a variant that way
    foreach inst [leaf_chain $iterm] {
      if {$step > 0 && [leaf_setup $inst] < $port_setup_guard_ps} {
        puts $leaves_report [format "port register %s %+.1f ps: %s left, its registers' setup under %.1f ps" $pin $offset [$inst getName] $port_setup_guard_ps]
        break
      }
      if {[leaf_vt_variant [[$inst getMaster] getName] $step] eq ""} continue
      set key [$inst getName]
      if {[dict exists $requests $key] && [lindex [dict get $requests $key] 1] != $step} {
        dict set requests $key [list $inst 0]
      } elseif {![dict exists $requests $key]} {
        dict set requests $key [list $inst $step]
      }
      break
    }
  }
  set count 0
  dict for {key request} $requests {
    lassign $request inst step
    if {$step == 0} continue
    incr count [leaf_swap $inst $step [format "port register leaf, round %d" $round]]
  }
  puts $leaves_report [format "port round %d: mean %.1f ps, worst offset %.1f ps, %d clock cells swapped" $round $mean $worst $count]
  utl::info FLW 1163 [format "Port register round %d: mean %.1f ps, worst offset %.1f ps, %d clock cells swapped." $round $mean $worst $count]
  if {$count == 0} break
}
set latency [leaf_latencies]
set mean [leaf_mean $latency]
set worst 0.0
dict for {pin iterm} $port_pins {
  if {[dict exists $latency $pin]} {
    set worst [expr {max($worst, abs([dict get $latency $pin] - $mean))}]
  }
}
puts $leaves_report [format "port registers after the swaps: mean %.1f ps, worst offset %.1f ps" $mean $worst]
utl::info FLW 1170 [format "Port registers after the swaps: worst offset %.1f ps from the mean %.1f ps." $worst $mean]

# -----------------------------------------------------------------------------
# 2. Clock pin slew
# -----------------------------------------------------------------------------

proc slow_clock_pins {limit} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend found $pin $slew
    }
  }
  return $found
}

set swapped_drivers [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set count 0
  foreach {pin slew} [slow_clock_pins $clock_slew_target_ps] {
    set driver [leaf_driver [sta::sta_to_db_pin $pin]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $swapped_drivers [$inst getName],$round]} continue
    dict set swapped_drivers [$inst getName],$round 1
    incr count [leaf_swap $inst 1 [format "clock pin slew %.1f ps at %s" $slew [get_full_name $pin]]]
  }
  utl::info FLW 1164 "Clock slew round $round: $count drivers swapped."
  if {$count == 0} break
}

proc leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Pins still over: a buffer of their own at their centroid, fed from their
# net, which also takes the net's other clock pins within 10 um of it.
set split_master BUFx6f_ASAP7_75t_SL
set by_net [dict create]
foreach {pin slew} [slow_clock_pins $clock_slew_target_ps] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend by_net [[$iterm getNet] getName] $iterm
  puts $leaves_report [format "slew %.1f ps left at %s after the swaps" $slew [get_full_name $pin]]
}
set splits 0
dict for {net_name iterms} $by_net {
  set net [$block findNet $net_name]
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [leaf_center [$iterm getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set cx [expr {round($xs / [llength $iterms])}]
  set cy [expr {round($ys / [llength $iterms])}]
  set loads $iterms
  foreach other [$net getITerms] {
    if {![$other isInputSignal] || [lsearch -exact $loads $other] >= 0} continue
    lassign [leaf_center [$other getInst]] x y
    if {hypot($x - $cx, $y - $cy) <= 10.0 * $dbu} {
      lappend loads $other
    }
  }
  set name clock_split_[incr splits]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_master] $name]
  $buffer setSourceType TIMING
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm Y] connect $new_net
  [$buffer findITerm A] connect $net
  lappend added $buffer
  dict set changed_nets $net_name $net
  puts $leaves_report "split $name on $net_name: [llength $loads] clock pins"
}
utl::info FLW 1165 "$splits clock nets split for slew."

# -----------------------------------------------------------------------------
# 3. Setup skew at the leaves
# -----------------------------------------------------------------------------

sta::worst_slack_cmd max
set leaves [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $skew_setup_target_ps] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  set clock [clock_iterm_of $end]
  if {$clock eq ""} continue
  set driver [leaf_driver $clock]
  if {$driver eq ""} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set slack [expr {[get_property $path slack]}]
  set key [$leaf getName]
  if {![dict exists $leaves $key] || $slack < [dict get $leaves $key]} {
    dict set leaves $key $slack
  }
}
set skewed 0
dict for {key worst} $leaves {
  set leaf [$block findInst $key]
  set registers {}
  set has_port 0
  set only_registers 1
  foreach load [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      set only_registers 0
    }
    set pin [get_full_name [sta_pin_of $load]]
    if {[dict exists $port_pins $pin]} {
      set has_port 1
    }
    lappend registers [sta_inst_of [$load getInst]]
  }
  if {!$only_registers} {
    puts $leaves_report [format "leaf %s: setup %.1f ps, left (drives more than registers)" $key $worst]
    continue
  }
  if {$has_port} {
    puts $leaves_report [format "leaf %s: setup %.1f ps, left (port register)" $key $worst]
    continue
  }
  set count [expr {min($skew_max_buffers, int(ceil(($skew_setup_target_ps - $worst) / $skew_buffer_ps)))}]
  # Setup of the paths that the leaf's registers launch
  set launch [find_timing_paths -from $registers -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set launch_slack [expr {[llength $launch] ? [get_property [lindex $launch 0] slack] : 1e6}]
  while {$count > 0 && $launch_slack - $count * 1.1 * $skew_buffer_ps < $skew_launch_margin_ps} {
    incr count -1
  }
  if {$count <= 0} {
    puts $leaves_report [format "leaf %s: setup %.1f ps, left (launch slack %.1f ps)" $key $worst $launch_slack]
    continue
  }
  set made [leaf_buffers_before [$leaf findITerm A] BUFx12_ASAP7_75t_L $count skew]
  lappend added {*}$made
  incr skewed $count
  puts $leaves_report [format "leaf %s: setup %.1f ps, launch slack %.1f ps, %d buffers" $key $worst $launch_slack $count]
}
utl::info FLW 1166 "[dict size $leaves] leaves under $skew_setup_target_ps ps of setup; $skewed skew buffers added."
sta::worst_slack_cmd max
utl::info FLW 1167 "Timing at the slow corner after the leaf steps, the new nets without parasitics:"
report_worst_slack -max
report_tns
close $leaves_report
