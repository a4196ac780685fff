# =============================================================================
# clock_tree.tcl : the top's clock tree, built to a plan
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tree_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set small_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set large_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach master {trunk_master tree_master small_gate_master large_gate_master} {
  if {[set $master] eq "NULL"} {
    utl::error FLW 1101 "No library cell for $master."
  }
}

# Tree settings
set leaf_fanout   16
set leaf_span     30.0
set branch_fanout 8
set branch_span   1e9
set direct_fanout 16
set direct_span   30.0
set bank_stages   2
set trunk_step    70.0
set trunk_repeat  100.0
set macro_clearance 3.0

# The AXI clock is defined at its gate's output. For the build it is
# removed, so that clk is traced through the gate to the AXI registers;
# the repair stage reads the SDC again.
delete_generated_clock [get_clocks axi_clk]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Geometry helpers
# -----------------------------------------------------------------------------

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# Macro outlines with a clearance, so that a buffer planned over a tile or
# bank is moved beside it before legalization.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_clearance}] \
      [expr {[microns [$box yMin]] - $macro_clearance}] \
      [expr {[microns [$box xMax]] + $macro_clearance}] \
      [expr {[microns [$box yMax]] + $macro_clearance}]]
  }
}

# Moves a point off any macro, along x, to the nearer side.
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set x [expr {$x - $x1 < $x2 - $x ? $x1 : $x2}]
    }
  }
  return [list $x $y]
}

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------

set buffer_count 0

proc add_buffer {master prefix x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 3.0)}]
  set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 0.3)}]
  set name ${prefix}_[incr ::buffer_count]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setSourceType TIMING
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc drive {inst items} {
  set net [[$inst findITerm Y] getNet]
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc input_item {inst stages} {
  set iterm [$inst findITerm A]
  lassign [pin_center $iterm] x y
  return [list $iterm $x $y $stages]
}

# -----------------------------------------------------------------------------
# Sink clustering and tree levels
# -----------------------------------------------------------------------------

# Recursive bisection at the median of the wider side, until each cluster
# has at most limit sinks within the given span. Two sinks are not split
# for their span alone, or the levels above far-apart sinks never meet.
proc bisect {items limit span_limit} {
  if {[llength $items] <= $limit && ([llength $items] <= 2 || [span $items] <= $span_limit)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
    [bisect [lrange $sorted $half end] $limit $span_limit]]
}

# Builds a tree over items {iterm x y stages}, where stages counts the
# clock cells from the item's pin to its registers. Items join the level
# that keeps their registers in line with the others, so a clock gate
# above a tree of two levels is driven three levels above the registers.
# Returns the root item.
proc build_tree {items prefix} {
  set level 0
  set pending $items
  while {1} {
    set here {}
    set rest {}
    foreach item $pending {
      if {[lindex $item 3] == $level} {
        lappend here $item
      } else {
        lappend rest $item
      }
    }
    if {[llength $rest] == 0 && [llength $here] == 1} {
      return [lindex $here 0]
    }
    if {$level == 0} {
      set clusters [bisect $here $::leaf_fanout $::leaf_span]
    } else {
      set clusters [bisect $here $::branch_fanout $::branch_span]
    }
    set next {}
    foreach cluster $clusters {
      if {[llength $cluster] == 0} {
        continue
      }
      lassign [centroid $cluster] x y
      lassign [clear_of_macros $x $y] x y
      set inst [add_buffer $::tree_master ${prefix}_l[expr {$level + 1}] $x $y]
      drive $inst $cluster
      lappend next [input_item $inst [expr {$level + 1}]]
    }
    set pending [concat $rest $next]
    incr level
    if {$level > 30} {
      utl::error FLW 1102 "The tree under $prefix does not converge."
    }
  }
}

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------

# Every load of clk is a tile, a bank, a clock gate or a register; anything
# else stops the build.
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set banks {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "ptt_tile"} {
    lappend tiles $iterm
  } elseif {$master eq "fakeram_256x128"} {
    lappend banks $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates $iterm
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    lappend registers $iterm
  } else {
    utl::error FLW 1103 "Unexpected clock load [$iterm getName] ($master)."
  }
}
if {[llength $tiles] != 16 || [llength $banks] != 16} {
  utl::error FLW 1104 "Expected 16 tiles and 16 banks on clk, found [llength $tiles] and [llength $banks]."
}
utl::info FLW 1105 "clk drives [llength $tiles] tiles, [llength $banks] banks, [llength $gates] clock gates and [llength $registers] registers."

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# A gate with a few registers close together drives them itself and counts
# as one level. A gate whose registers lie further apart is cloned: each
# clone takes the same enables and drives one cluster of at most
# direct_fanout registers within direct_span, from the cluster's centre, so
# that no gate drives a tree of its own across a region. The AXI gate is
# the source of axi_clk and is kept whole: it moves to its registers and
# gets a tree below it, as does a gate with gates below it.
set clone_count 0

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc gate_master {loads} {
  return [expr {[llength $loads] <= 8 ? $::small_gate_master : $::large_gate_master}]
}

proc gate_items {iterm} {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      lappend loads {*}[gate_items $load]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lassign [pin_center $load] x y
      lappend loads [list $load $x $y 0]
    } else {
      utl::error FLW 1106 "Unexpected gated clock load [$load getName] ($master)."
    }
  }
  if {[llength $loads] == 0} {
    lassign [pin_center $iterm] x y
    return [list [list $iterm $x $y 1]]
  }

  # Gates with gates below them, and the AXI gate
  set nested [expr {[llength [lsearch -all -index 3 -not -exact $loads 0]] > 0}]
  if {$nested || [string match *u_axi_clock* [$gate getName]]} {
    place_at $gate {*}[centroid $loads]
    set root [build_tree $loads gate_tree]
    drive_from_net $gated_net [list $root]
    incr ::tree_gates
    lassign [centroid $loads] x y
    return [list [list $iterm $x $y [expr {[lindex $root 3] + 1}]]]
  }

  # Clusters of registers, one gate each
  set clusters [bisect $loads $::direct_fanout $::direct_span]
  set items {}
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set cell $gate
      set net $gated_net
    } else {
      set name [$gate getName]_clone$index
      set cell [odb::dbInst_create $::block [$gate getMaster] $name]
      $cell setSourceType TIMING
      foreach pin {ENA SE} {
        set enable [[$gate findITerm $pin] getNet]
        if {$enable ne "NULL"} {
          [$cell findITerm $pin] connect $enable
        }
      }
      set net [odb::dbNet_create $::block ${name}_gclk]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      drive_from_net $net $cluster
      incr ::clone_count
    }
    $cell swapMaster [gate_master $cluster]
    lassign [centroid $cluster] x y
    place_at $cell $x $y
    lappend items [list [$cell findITerm CLK] $x $y 1]
    incr index
  }
  incr ::direct_gates
  return $items
}

proc drive_from_net {net items} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# -----------------------------------------------------------------------------
# Regions: one a tile column, and the two end zones
# -----------------------------------------------------------------------------

# Each column holds an upper and a lower tile whose clock pins face each
# other across the spine; the column's tap lies between them.
set columns {}
foreach iterm $tiles {
  lassign [pin_center $iterm] x y
  dict lappend columns [format %.3f $x] [list $iterm $x $y]
}
if {[dict size $columns] != 8} {
  utl::error FLW 1107 "Expected 8 tile columns, found [dict size $columns]."
}
set column_x [lsort -real [dict keys $columns]]
set tile_x_min 1e9
set tile_x_max -1e9
foreach iterm $tiles {
  set box [[$iterm getInst] getBBox]
  set tile_x_min [expr {min($tile_x_min, [microns [$box xMin]])}]
  set tile_x_max [expr {max($tile_x_max, [microns [$box xMax]])}]
}

proc region_of {x y} {
  if {$x < $::tile_x_min} {
    return [expr {$y >= $::trunk_y ? "west_north" : "west_south"}]
  }
  if {$x > $::tile_x_max} {
    return east
  }
  set best 0
  for {set index 1} {$index < 8} {incr index} {
    if {abs($x - [lindex $::column_x $index]) < abs($x - [lindex $::column_x $best])} {
      set best $index
    }
  }
  return column$best
}

# The spine's middle line, between the upper and lower tile pins
set spine_y {}
foreach x $column_x {
  set pins [dict get $columns $x]
  lappend spine_y [expr {([lindex $pins 0 2] + [lindex $pins 1 2]) / 2.0}]
}
set trunk_y [expr {[tcl::mathop::+ 0.0 {*}$spine_y] / [llength $spine_y]}]

set ::direct_gates 0
set ::tree_gates 0
# Registers fed from an input port, straight or through one buffer, form a
# part of their region with a root of their own, so that its section can
# bring them to the reference register that the port budgets count from.
proc port_fed {iterm} {
  set data [[$iterm getInst] findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set net [$data getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set region_items {}
foreach iterm $registers {
  lassign [pin_center $iterm] x y
  set region [region_of $x $y]
  if {[port_fed $iterm]} {
    append region _ports
  }
  dict lappend region_items $region [list $iterm $x $y 0]
}
foreach iterm $gates {
  foreach item [gate_items $iterm] {
    dict lappend region_items [region_of [lindex $item 1] [lindex $item 2]] $item
  }
}
foreach iterm $banks {
  lassign [pin_center $iterm] x y
  dict lappend region_items [region_of $x $y] [list $iterm $x $y $bank_stages]
}
utl::info FLW 1108 "$::direct_gates clock gates drive their registers directly, with $::clone_count clones; $::tree_gates have a tree below them."

# -----------------------------------------------------------------------------
# Local trees
# -----------------------------------------------------------------------------

proc build_regions {} {
  set roots {}
  foreach region [lsort [dict keys $::region_items]] {
    set root [build_tree [dict get $::region_items $region] $region]
    dict set roots $region $root
    utl::info FLW 1109 "Region $region: [llength [dict get $::region_items $region]] sinks, [lindex $root 3] levels."
  }
  return $roots
}

set local_roots [build_regions]

# -----------------------------------------------------------------------------
# Taps and trunk
# -----------------------------------------------------------------------------

# Tap of each column, midway between its two tile pins
set taps {}
set region_taps {}
foreach x $column_x {
  set pins [dict get $columns $x]
  set index [llength $taps]
  set tap [add_buffer $trunk_master tap_column$index {*}[clear_of_macros $x $trunk_y]]
  set roots {}
  foreach region [list column$index column${index}_ports] {
    if {[dict exists $local_roots $region]} {
      lappend roots [dict get $local_roots $region]
      dict set region_taps $region $tap
    }
  }
  # Each tile pin has a driver of its own next to it, which keeps the pin's
  # slew low at the end of the 50 um from the tap.
  set drivers {}
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    set offset [expr {$pin_y > $trunk_y ? -2.0 : 2.0}]
    set driver [add_buffer $trunk_master tile_driver $pin_x [expr {$pin_y + $offset}]]
    drive $driver [list [list $iterm]]
    lappend drivers [list [$driver findITerm A]]
  }
  drive $tap [concat $drivers $roots]
  lappend taps [list $tap $x $trunk_y]
}

# Pairs of taps, pairs of pairs and the root, each midway between the two
# below it along the spine.
set level_nodes $taps
set trunk_level 0
set outer_nodes {}
while {[llength $level_nodes] > 1} {
  incr trunk_level
  set next {}
  foreach {left right} $level_nodes {
    set x [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]
    set node [add_buffer $trunk_master trunk_level$trunk_level {*}[clear_of_macros $x $trunk_y]]
    set loads {}
    foreach child [list $left $right] {
      set input [[lindex $child 0] findITerm A]
      if {abs([lindex $child 1] - $x) > $trunk_repeat} {
        set middle [expr {([lindex $child 1] + $x) / 2.0}]
        set repeater [add_buffer $trunk_master trunk_repeat$trunk_level {*}[clear_of_macros $middle $trunk_y]]
        drive $repeater [list [list $input]]
        set input [$repeater findITerm A]
      }
      lappend loads [list $input]
    }
    drive $node $loads
    lappend next [list $node $x $trunk_y]
  }
  if {$trunk_level == 1} {
    set outer_nodes [list [lindex $next 0] [lindex $next end]]
  }
  set level_nodes $next
}
set root [lindex $level_nodes 0]

# The end zones hang from the outer pairs of taps, one tap each, placed at
# the zone's inner edge. The west zone's two halves share its tap.
set core [$block getCoreArea]
foreach {zone parent x} [list \
  west [lindex $outer_nodes 0] [expr {$tile_x_min - 8.0}] \
  east [lindex $outer_nodes 1] [expr {$tile_x_max + 8.0}]] {
  set zone_regions [lsearch -all -inline -glob [dict keys $local_roots] ${zone}*]
  if {[llength $zone_regions] == 0} {
    continue
  }
  set tap [add_buffer $trunk_master tap_$zone {*}[clear_of_macros $x $trunk_y]]
  drive $tap [lmap region $zone_regions {dict get $local_roots $region}]
  drive [lindex $parent 0] [list [list [$tap findITerm A]]]
  foreach region $zone_regions {
    dict set region_taps $region $tap
  }
}

# From the clock port to the root: the first buffer sits next to the port
# (for a port on the north or south edge, at the end of its channel) and
# the others every trunk_step um from there.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set upper_pin_y [tcl::mathfunc::max {*}[lmap iterm $tiles {lindex [pin_center $iterm] 1}]]
set lower_pin_y [tcl::mathfunc::min {*}[lmap iterm $tiles {lindex [pin_center $iterm] 1}]]
if {$port_y > $upper_pin_y} {
  set entry [list $port_x [expr {$port_y - 3.0}]]
} elseif {$port_y < $lower_pin_y} {
  set entry [list $port_x [expr {$port_y + 3.0}]]
} elseif {$port_x < [lindex $root 1]} {
  set entry [list [expr {$port_x + 2.0}] $port_y]
} else {
  set entry [list [expr {$port_x - 2.0}] $port_y]
}
lassign $entry entry_x entry_y
set root_x [lindex $root 1]
set feed [[lindex $root 0] findITerm A]
set distance [expr {abs($root_x - $entry_x) + abs($trunk_y - $entry_y)}]
set feeds [expr {max(1, int(ceil($distance / $trunk_step)))}]
for {set index [expr {$feeds - 1}]} {$index >= 0} {incr index -1} {
  set fraction [expr {$index / double($feeds)}]
  set x [expr {$entry_x + ($root_x - $entry_x) * $fraction}]
  set y [expr {$entry_y + ($trunk_y - $entry_y) * $fraction}]
  set buffer [add_buffer $trunk_master trunk_feed {*}[clear_of_macros $x $y]]
  drive $buffer [list [list $feed]]
  set feed [$buffer findITerm A]
}
$feed disconnect
$feed connect $clock_net
utl::info FLW 1110 "Trunk: $trunk_level levels over [llength $taps] column taps and $feeds feed buffers from the port."

proc legalize {} {
  global_connect
  detailed_placement
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    utl::error FLW 1111 "Placement violations after the tree: $violations."
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
legalize

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

proc late_arrival {iterm} {
  set pin [get_pins [$iterm getName]]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list clk slow rise]
  if {![dict exists $found $key]} {
    utl::error FLW 1112 "No clk arrival at [$iterm getName] at the slow corner."
  }
  return [expr {[dict get $found $key] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Registers below a clock pin, through buffers and gates
proc registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list $iterm]
  }
  if {[regexp {^(BUF|ICG)} $master]} {
    set found {}
    foreach load [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[registers_below $load]
      }
    }
    return $found
  }
  return {}
}

proc mean_below {iterm} {
  return [mean [lmap register [registers_below $iterm] {late_arrival $register}]]
}

# -----------------------------------------------------------------------------
# Gate levels from their own latency
# -----------------------------------------------------------------------------

# A gate's level above its registers is first its tree's depth plus one.
# Each round then reads, at the slow corner, how far the gate's registers
# lie from the region's free registers, moves the gate by that many of the
# region's levels, and builds the region's tree again. A gate goes no
# higher than one level below the region's root, so that a slow gate does
# not deepen the whole region.
proc free_registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list $iterm]
  }
  if {![string match BUF* $master]} {
    return {}
  }
  set found {}
  foreach load [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend found {*}[free_registers_below $load]
    }
  }
  return $found
}

proc destroy_region_trees {} {
  foreach inst [$::block getInsts] {
    if {[regexp {^(column[0-9]+|west_north|west_south|east)(_ports)?_l[0-9]+_} [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }
  }
}

set gate_rounds 1
for {set round 1} {$round <= $gate_rounds} {incr round} {
  set moved 0
  set capped 0
  set spread {}
  foreach region [lsort [dict keys $region_items]] {
    set root [dict get $local_roots $region]
    # A region of one sink has no levels, and nothing to level.
    if {[lindex $root 3] == 0} {
      continue
    }
    set highest [expr {[lindex $root 3] - 1}]
    set root_arrival [late_arrival [lindex $root 0]]
    set free_mean [mean [lmap register [free_registers_below [lindex $root 0]] {late_arrival $register}]]
    set level_delay [expr {($free_mean - $root_arrival) / [lindex $root 3]}]
    set items {}
    foreach item [dict get $region_items $region] {
      lassign $item iterm x y stages
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set error [expr {[mean_below $iterm] - $free_mean}]
        lappend spread $error
        set wanted [expr {max(1, $stages + round($error / $level_delay))}]
        if {$wanted > $highest} {
          incr capped
        }
        set wanted [expr {min($highest, $wanted)}]
        if {$wanted != $stages} {
          incr moved
        }
        set stages $wanted
      }
      lappend items [list $iterm $x $y $stages]
    }
    dict set region_items $region $items
  }
  utl::info FLW 1113 [format "Round %d: gated registers %+.1f to %+.1f ps from their region's free registers; %d gates move, %d held one level below the root." \
    $round [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $moved $capped]
  if {$moved == 0} {
    break
  }
  destroy_region_trees
  set local_roots [build_regions]
  dict for {region root} $local_roots {
    set tap_net [[[dict get $region_taps $region] findITerm Y] getNet]
    [lindex $root 0] connect $tap_net
  }
  legalize
}

# -----------------------------------------------------------------------------
# Matched sections
# -----------------------------------------------------------------------------

# A tile's registers arrive at its pin plus the view's own insertion, taken
# as the middle of its min and max clock tree paths. A region whose mean
# register arrival is earlier than the tiles' gets buffers between its tap
# and its local root, the part of the depth that the tile's insertion needs
# and the region's register count does not. A later region is reported and
# left as it is, so that no region pads the others.
proc tile_insertion {} {
  foreach path $::env(SLOW_LIB_FILES) {
    if {[file extension $path] eq ".gz" || ![file readable $path]} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {cell\s*\(\s*"?ptt_tile"?\s*\)} $text]} {
      continue
    }
    set found {}
    foreach kind {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $kind]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 1115 "No $kind clock tree path in $path."
      }
      lappend found $value
    }
    return [mean $found]
  }
  utl::error FLW 1116 "No ptt_tile view among the slow corner's Liberty files."
}

set insertion [tile_insertion]
set tile_target [mean [lmap iterm $tiles {expr {[late_arrival $iterm] + $insertion}}]]
set region_means {}
dict for {region root} $local_roots {
  dict set region_means $region [mean_below [lindex $root 0]]
}
set target $tile_target
set section_delay 20.0

# Buffers in front of a list of pins, next to the tap that drives them
proc add_section {tap pins count prefix} {
  set buffers {}
  if {$count <= 0} {
    return $buffers
  }
  lassign [pin_center [$tap findITerm Y]] x y
  set tap_net [[$tap findITerm Y] getNet]
  set items [lmap pin $pins {list $pin}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [add_buffer $::tree_master ${prefix}_section [expr {$x + 1.0 + $index}] $y]
    drive $buffer $items
    set items [list [list [$buffer findITerm A]]]
    lappend buffers $buffer
  }
  set head [lindex $items 0 0]
  $head disconnect
  $head connect $tap_net
  return $buffers
}

# The buffer of a section next to the root goes, and the root is fed from
# the buffer before it.
proc remove_section_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set sections 0
set section_buffers {}
dict for {region root} $local_roots {
  set offset [expr {$target - [dict get $region_means $region]}]
  set count [expr {max(0, round($offset / $section_delay))}]
  set buffers [add_section [dict get $region_taps $region] [list [lindex $root 0]] $count $region]
  dict set section_buffers $region $buffers
  incr sections [llength $buffers]
  utl::info FLW 1117 [format "Region %s: %+.1f ps from the tile registers, %d section buffers." $region [expr {-$offset}] $count]
}
legalize

# The sections were sized on an assumed delay a buffer. Each one is read
# again, and a section that overshoots by more than half of its own
# measured delay a buffer loses that many buffers.
set trimmed 0
dict for {region root} $local_roots {
  set buffers [dict get $section_buffers $region]
  if {[llength $buffers] == 0} {
    continue
  }
  set before [expr {$target - [dict get $region_means $region]}]
  set after [expr {$target - [mean_below [lindex $root 0]]}]
  set each [expr {($before - $after) / [llength $buffers]}]
  if {$each <= 0 || $after >= -$each / 2.0} {
    continue
  }
  set extra [expr {min([llength $buffers], round(-$after / $each))}]
  foreach buffer [lrange $buffers 0 [expr {$extra - 1}]] {
    remove_section_buffer $buffer
    incr trimmed
    incr sections -1
  }
}
if {$trimmed > 0} {
  legalize
}
utl::info FLW 1121 "$trimmed section buffers taken out where a section overshot."
dict for {region root} $local_roots {
  utl::info FLW 1118 [format "Region %s: %+.1f ps from the tile registers after its section." \
    $region [expr {[mean_below [lindex $root 0]] - $target}]]
}
set tile_after [mean [lmap iterm $tiles {expr {[late_arrival $iterm] + $insertion}}]]
utl::info FLW 1119 [format "Target %.1f ps, tile registers %+.1f ps from it (insertion %.1f ps), %d section buffers in all." $target [expr {$tile_after - $target}] $insertion $sections]
