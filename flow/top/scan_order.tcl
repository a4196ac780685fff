# =============================================================================
# scan_order.tcl : top scan chains re-ordered along the clock tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hold is judged at the fast corner, where the clock arrivals are read.
set hold_corner fast

# A chain whose ports lie at one end runs out and back, and its flops are
# shared between the two legs in units of subtrees within unit_span. Each
# leg visits blocks, the subtrees within block_span, along the band, and
# walks each block on its own.
set unit_span  50.0
set block_span 100.0

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports reached from a net through buffers, each
# with the pin on the net where its path leaves it
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $iterm]
      }
    } elseif {[is_buffer $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        foreach load [scan_loads $output] {
          lappend found [lreplace $load 2 2 $iterm]
        }
      }
    }
  }
  return $found
}

# Follows a chain from its scan_in port and returns the net that feeds the
# first scan input, the flops in order, the pin on the last flop's output
# net that leads to scan_out, and the scan_out port. A port that reaches no
# scan flop feeds a tile's chain and gives an empty list.
proc trace_chain {port} {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || [llength [scan_loads $net]] == 0} {
    return {}
  }
  set head NULL
  set flops {}
  set seen {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 1203 "$name: [$net getName] reaches [llength $loads] scan inputs or ports."
    }
    lassign [lindex $loads 0] kind object exit
    if {$kind eq "port"} {
      return [list $head $flops $exit $object]
    }
    if {$head eq "NULL"} {
      set head [[$object findITerm SI] getNet]
    }
    if {[dict exists $seen $object]} {
      utl::error FLW 1204 "$name: the chain loops at [$object getName]."
    }
    dict set seen $object 1
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

# -----------------------------------------------------------------------------
# Clock tree above each flop
# -----------------------------------------------------------------------------

proc clock_parent {net} {
  if {[dict exists $::parents $net]} {
    return [dict get $::parents $net]
  }
  set parent NULL
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  dict set ::parents $net $parent
  return $parent
}

proc arrival {inst} {
  set pin [get_pins [[$inst findITerm CLK] getName]]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 1] eq $::hold_corner && [lindex $key 2] eq "rise"} {
        lappend times $time
      }
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 1205 "No clock arrival at [$inst getName] at the $::hold_corner corner."
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc port_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# Flops of a subtree, and its height above the nets that drive flops
proc members {node} {
  if {![dict exists $::subtree_flops $node]} {
    set flops [expr {[dict exists $::flops_at $node] ? [dict get $::flops_at $node] : {}}]
    set height 0
    foreach child [dict get $::children $node] {
      lappend flops {*}[members $child]
      set height [expr {max($height, [dict get $::heights $child] + 1)}]
    }
    dict set ::subtree_flops $node $flops
    dict set ::heights $node $height
  }
  return [dict get $::subtree_flops $node]
}

proc span {flops} {
  set xs [lmap flop $flops {lindex [dict get $::places $flop] 0}]
  set ys [lmap flop $flops {lindex [dict get $::places $flop] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc nearest {flops} {
  set best {}
  set best_distance 1e30
  foreach flop $flops {
    set d [distance $::here [dict get $::places $flop]]
    if {$d < $best_distance} {
      set best $flop
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Flops on one net are visited nearest first. Leaf nets that share a driver
# net go from the earliest clock to the latest, so the chain leaves each
# such group from its latest leaf, and the hop into the next group, across
# a longer unshared clock path, tends to run from a later clock to an
# earlier one. Other subtrees are visited nearest first.
proc visit {node} {
  if {[dict exists $::flops_at $node]} {
    set rest [dict get $::flops_at $node]
    while {[llength $rest] > 0} {
      set flop [lindex [nearest $rest] 0]
      set rest [lsearch -all -inline -not -exact $rest $flop]
      lappend ::order $flop
      set ::here [dict get $::places $flop]
    }
  }
  set kids [dict get $::children $node]
  if {[llength $kids] == 0} {
    return
  }
  members $node
  if {[dict get $::heights $node] == 1} {
    set keyed [lmap kid $kids {list $kid [mean [lmap flop [members $kid] {dict get $::arrivals $flop}]]}]
    foreach entry [lsort -real -index 1 $keyed] {
      visit [lindex $entry 0]
    }
    return
  }
  while {[llength $kids] > 0} {
    set best {}
    set best_distance 1e30
    foreach kid $kids {
      set d [lindex [nearest [members $kid]] 1]
      if {$d < $best_distance} {
        set best $kid
        set best_distance $d
      }
    }
    set kids [lsearch -all -inline -not -exact $kids $best]
    visit $best
  }
}

# Subtrees of the clock tree above a list of flops
proc clock_subtrees {flops} {
  set ::children {}
  set ::flops_at {}
  set ::roots {}
  set ::subtree_flops {}
  set ::heights {}
  foreach flop $flops {
    set node [[$flop findITerm CLK] getNet]
    dict lappend ::flops_at $node $flop
    if {![dict exists $::children $node]} {
      dict set ::children $node {}
    }
    while {1} {
      set parent [clock_parent $node]
      if {$parent eq "NULL"} {
        if {$node ni $::roots} {
          lappend ::roots $node
        }
        break
      }
      if {[dict exists $::children $parent]} {
        if {$node ni [dict get $::children $parent]} {
          dict lappend ::children $parent $node
        }
        break
      }
      dict set ::children $parent [list $node]
      set node $parent
    }
  }

  # Flops on a net that also drives clock cells form a leaf of their own.
  foreach node [dict keys $::flops_at] {
    if {[llength [dict get $::children $node]] > 0} {
      set leaf [list $node flops]
      dict set ::flops_at $leaf [dict get $::flops_at $node]
      dict unset ::flops_at $node
      dict set ::children $leaf {}
      dict lappend ::children $node $leaf
    }
  }
}

# The highest subtrees within a span, and leaves wider than it, in the
# order of their centre's distance along the band from scan_in
proc blocks {limit} {
  set pending $::roots
  set found {}
  while {[llength $pending] > 0} {
    set node [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set kids [dict get $::children $node]
    if {[llength $kids] == 0 || [span [members $node]] <= $limit} {
      set x [mean [lmap flop [members $node] {lindex [dict get $::places $flop] 0}]]
      lappend found [list $node [expr {abs($x - $::band_start)}]]
    } else {
      lappend pending {*}$kids
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

proc hop_length {flops} {
  set length 0.0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set length [expr {$length + [distance [dict get $::places $from] [dict get $::places $to]]}]
  }
  return $length
}

proc shared_leaves {flops} {
  set count 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Re-order and stitch
# -----------------------------------------------------------------------------

# Removes buffers that drive nothing once a scan input has left them.
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr ::removed_buffers
    set net $input
  }
}

# The chains are traced from the database rather than read from the chain
# file, because the file of an earlier run of this stage is already in the
# new order while the placed database is not.
set chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    set chain [trace_chain $port]
    if {[llength $chain] > 0} {
      dict set chains $index $chain
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}[lmap {index chain} $chains {llength [lindex $chain 1]}]]
if {[dict size $chains] == 0 || $chained != $scan_flops} {
  utl::error FLW 1206 "[dict size $chains] chains hold $chained of $scan_flops scan flops."
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min
set parents {}
set removed_buffers 0
set new_chains {}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] head flops exit out_port

  set places {}
  set arrivals {}
  foreach flop $flops {
    dict set places $flop [location $flop]
    dict set arrivals $flop [arrival $flop]
  }

  # Ports at opposite ends of the band give one leg, ports at one end two.
  set xs [lmap flop $flops {lindex [dict get $places $flop] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set in_x [lindex [port_location [$block findBTerm "scan_in\[$index\]"]] 0]
  set out_x [lindex [port_location $out_port] 0]
  set band_start [expr {$in_x > ($west + $east) / 2 ? $east : $west}]
  clock_subtrees $flops
  if {abs($in_x - $out_x) > ($east - $west) / 2} {
    set legs [list $flops]
  } else {
    set outbound {}
    set return {}
    set count 0
    foreach unit [blocks $unit_span] {
      if {[incr count] % 2} {
        lappend outbound {*}[members $unit]
      } else {
        lappend return {*}[members $unit]
      }
    }
    set legs [list $outbound $return]
  }

  set order {}
  set here [dict get $places [lindex $flops 0]]
  foreach leg $legs {
    clock_subtrees $leg
    set leg_blocks [blocks $block_span]
    if {[llength $order] > 0} {
      set leg_blocks [lreverse $leg_blocks]
    }
    foreach node $leg_blocks {
      visit $node
    }
  }
  if {[lsort $order] ne [lsort $flops]} {
    utl::error FLW 1207 "Chain $index: the new order lost or repeated flops."
  }

  # Stitch in the new order. The head net and the pin towards scan_out stay,
  # so the port buffers keep their places.
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$old_net ne $previous} {
      remove_idle_buffers $old_net
    }
    set previous [[$flop findITerm QN] getNet]
  }
  if {$exit eq "NULL"} {
    $out_port connect $previous
  } else {
    $exit disconnect
    $exit connect $previous
  }

  dict set new_chains $index [list $order [$out_port getName]]
  utl::info FLW 1208 [format "Chain %s: %d flops, %d to %d hops within a leaf, hops %.0f to %.0f um." \
    $index [llength $order] [shared_leaves $flops] [shared_leaves $order] \
    [hop_length $flops] [hop_length $order]]
}
utl::info FLW 1209 "$removed_buffers buffers left without loads were removed."

# -----------------------------------------------------------------------------
# Chain file in the new order
# -----------------------------------------------------------------------------

# SDFH drives QN only, so the scan data changes sense at every flop.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance polarity"
puts $chain_file "# + where the flop holds the bit applied at scan_in, - where it holds its inverse"
puts $chain_file "# each chain ends with its scan_out port at the chain's length"
dict for {index chain} $new_chains {
  lassign $chain order out_name
  set position 0
  set inverted 0
  foreach flop $order {
    puts $chain_file "$index $position [$flop getName] [expr {$inverted ? "-" : "+"}]"
    set inverted [expr {!$inverted}]
    incr position
  }
  puts $chain_file "$index $position $out_name [expr {$inverted ? "-" : "+"}]"
}
close $chain_file
