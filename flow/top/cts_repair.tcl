# =============================================================================
# cts_repair.tcl : branch trim, bank clocks, port budgets, timing repair
# =============================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock arrival and tree walking
# -----------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, in ps. Path iterators do
# not update timing, so every caller makes sure that it is current.
proc late_arrival {iterm clock corner} {
  set pin [get_pins [$iterm getName]]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list $clock $corner rise]
  if {![dict exists $found $key]} {
    utl::error FLW 954 "No $clock arrival at [$iterm getName] at the $corner corner."
  }
  return [expr {[dict get $found $key] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The clock gate above a register clock pin, or NULL on a free branch.
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[input_iterm $inst] getNet]
  }
  return NULL
}

# The clock pins of the registers that drive a pin through buffers and
# inverters, or nothing where logic lies in between.
proc driving_register_clock {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [$inst findITerm CLK]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return NULL
    }
    set iterm [input_iterm $inst]
  }
  return NULL
}

# The balancer's delay buffers that feed this pin alone. Dummy loads of the
# tree builder do not count as loads.
proc own_delay_buffers {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match clkload* [[$load getInst] getName]]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $chain
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend chain $inst
    }
    set iterm [input_iterm $inst]
  }
}

proc remove_buffer {inst} {
  set input_net [[input_iterm $inst] getNet]
  set output_net [[$inst getFirstOutput] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  dict set ::destroyed_nets [$output_net getName] 1
  odb::dbNet_destroy $output_net
}
set ::destroyed_nets {}

proc insert_buffers {iterm count} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set net [$iterm getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::clock_delays]
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    $buffer setSourceType TIMING
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [input_iterm $buffer] connect $net
    [$buffer getFirstOutput] connect $output
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}
set ::clock_delays 0

# The net count delay buffers below a tap, on a ladder of delay buffers that
# the branches moved to that tap share, at the tap driver's place. Each
# moved branch used to get a chain of its own at its pin: on the tree of run
# top-tree-axi, 82 small gates of the curvature table, late after being hung
# on leaf nets, each got four to seven BUFx12 beside them from taps 20 to
# 50 um away, in the bins of the west end zone where the router had left most
# of its markers.
proc ladder_net {tap_net count} {
  set key [$tap_net getName]
  set levels {}
  if {[dict exists $::ladders $key]} {
    foreach net [dict get $::ladders $key] {
      if {[dict exists $::destroyed_nets $net]} {
        break
      }
      lappend levels $net
    }
  }
  set box [[[$tap_net getFirstOutput] getInst] getBBox]
  set block [ord::get_db_block]
  while {[llength $levels] < $count} {
    set above [expr {[llength $levels] ? [$block findNet [lindex $levels end]] : $tap_net}]
    set name clock_delay_[incr ::clock_delays]
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    $buffer setSourceType TIMING
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [input_iterm $buffer] connect $above
    [$buffer getFirstOutput] connect $output
    lappend levels [$output getName]
    dict set ::ladder_of [$output getName] [list $key [llength $levels]]
  }
  dict set ::ladders $key $levels
  return [$block findNet [lindex $levels [expr {$count - 1}]]]
}
set ::ladders {}
set ::ladder_of {}

# A branch on a ladder that is still off after a round moves down or up the
# ladder by the buffers that it is off, to the tap itself at the top.
proc move_on_ladder {iterm offset step} {
  lassign [dict get $::ladder_of [[$iterm getNet] getName]] tap level
  set level [expr {$level + ($offset < 0 ? 1 : -1) * round(abs($offset) / $step)}]
  set tap_net [[ord::get_db_block] findNet $tap]
  set old_net [$iterm getNet]
  $iterm disconnect
  set before $::clock_delays
  $iterm connect [expr {$level > 0 ? [ladder_net $tap_net $level] : $tap_net}]
  prune $old_net
  return [expr {$::clock_delays - $before}]
}

proc is_free_clock {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return 0
    }
    set net [[input_iterm $inst] getNet]
  }
  return 0
}

# Nets of the free-running clock driven by a buffer, with their late
# arrivals at both corners and their driver's place.
proc free_taps {} {
  sta::worst_slack_cmd max
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || ![is_free_clock $net]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    lappend taps [list $net [late_arrival $driver clk slow] [late_arrival $driver clk fast] \
      [$box xMin] [$box yMin] [$net getName]]
  }
  return $taps
}

# The latest taps within reach that arrive early enough, latest first.
proc nearby_taps {taps pin_box corner target} {
  set found {}
  set column [expr {$corner eq "slow" ? 1 : 2}]
  foreach reach $::tap_reach {
    foreach tap $taps {
      lassign $tap net slow fast x y name
      if {[dict exists $::destroyed_nets $name]} {
        continue
      }
      set arrival [lindex $tap $column]
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$distance <= $reach && $arrival <= $target} {
        lappend found $tap
      }
    }
    if {[llength $found] > 0} {
      break
    }
  }
  return [lsort -real -decreasing -index $column $found]
}

set ::tap_reach {60000 120000}

# A tap may arrive up to this many delay buffers earlier than wanted; the
# difference is made up with delay buffers in front of the moved pin. The
# tree builder hung the leaf of the track input registers, at the west edge,
# from a tap 428 um away behind three wire buffers, 214 ps late at the fast
# corner, and no tap within reach arrived inside one buffer delay of what
# that leaf needed.
set ::tap_delays 6

# Branches that one tap takes in a round. With one a tap, small gates of the
# curvature table, packed next to their enable logic, found no free tap
# within reach and stayed up to 95 ps late at the slow corner (registers at
# 950 to 965 ps against a median of 868, run top-cts-gates, run d). A
# moved branch adds one buffer or gate input to the tap's net.
set ::tap_loads 4

# Buffers left without a load, with the dummy loads on their nets.
proc prune {net} {
  while {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        if {![string match clkload* [[$load getInst] getName]]} {
          return
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        odb::dbInst_destroy [$load getInst]
      }
    }
    set inst [$driver getInst]
    set input_net [[input_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    dict set ::destroyed_nets [$net getName] 1
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Mean of the tile's early and late internal insertion, read from its view.
proc tile_insertion {corner} {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if {[file extension $path] eq ".gz"} {
      continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {cell\s*\(\s*"?ptt_tile"?\s*\)} $text]} {
      continue
    }
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
      set scale 1000.0
    }
    set values {}
    foreach kind {min max} {
      set found [regexp -all -inline "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*\}\[^\}\]*\}" $text]
      foreach group $found {
        foreach {match value} [regexp -all -inline {values\s*\(\s*"([-0-9.eE]+)"} $group] {
          lappend values [expr {$value * $scale}]
        }
      }
    }
    if {[llength $values]} {
      return [mean $values]
    }
  }
  return 0.0
}

# Late arrivals of every register at the slow corner, by the clock gate
# above it or, on a free branch, by its leaf buffer.
proc register_groups {} {
  sta::worst_slack_cmd max
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach pin [dict keys $pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set key [gate_above $iterm]
      if {$key eq "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        set key [expr {$driver eq "NULL" ? "port" : [$driver getInst]}]
      }
      dict lappend groups $key [late_arrival $iterm $clock slow]
    }
  }
  return $groups
}

# Mean of the registers on free branches.
proc free_mean {groups} {
  set arrivals {}
  dict for {key values} $groups {
    if {$key eq "port" || ![is_gate $key]} {
      lappend arrivals {*}$values
    }
  }
  return [mean $arrivals]
}

# -----------------------------------------------------------------------------
# Small gates on the register tree
# -----------------------------------------------------------------------------

# The tree builder puts every clock gate's input on its macro tree, which
# shares only the trunk with the registers (review finding S9). The small
# gates of cts_pre.tcl drive their registers without a tree, so their
# registers would come one gate delay after the macro tree's leaves, up to
# 147 ps before the free registers at the slow corner in a trial, and the
# branch trim then put up to three buffers in front of each gate. Each small
# gate is therefore moved to the nearest leaf net of the register tree, at
# most two gates to a leaf, and its registers come one gate delay after the
# free registers of that leaf. Gates behind another gate (the AXI clock gate)
# keep their place in that gate's domain. The branch trim below lines up the rest.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || ![is_free_clock $net]} {
      continue
    }
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set box [[$driver getInst] getBBox]
      lappend leaves [list $net [$box xMin] [$box yMin]]
    }
  }
  return $leaves
}

# -----------------------------------------------------------------------------
# The tree builder's delay buffers
# -----------------------------------------------------------------------------

# The tree builder's latency balancer puts chains of delay buffers in the
# tree from its own estimates: on the placed top of run top-tree-insertion
# 537 of them, 14 (314 ps at the slow corner) in front of the register
# tree's root, and 4 to 10 on the macro tree's branches, so that the
# tiles' registers then came 82 to 171 ps early and the branch trim put up
# to seven more buffers in front of each tile pin. The registers arrived
# at 965 ps on average, and a port path carries the 5% derates on all of
# that insertion except the trunk (review finding S11). Every delay buffer
# of the balancer goes here; the registers are then made to wait for the
# latest tile at the register tree's root, and the branch trim below lines
# up the gates and leaves as before. In that run this took the mean
# register arrival at the slow corner from 965 to 868 ps with the setup
# and hold after the tree stage no worse.
set stripped 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_buffer $inst
    incr stripped
  }
}
utl::info FLW 1003 "Removed $stripped delay buffers of the tree builder's latency balancer."
estimate_parasitics -placement

set leaves [leaf_nets]
set per_leaf {}
set hung 0
set distances {}
foreach name $::small_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 967 "Small gate $name is gone after the tree."
  }
  set clock_pin [$gate findITerm CLK]
  # A gate behind another gate (the AXI gate) stays in that gate's domain.
  if {![is_free_clock [$clock_pin getNet]]} {
    continue
  }
  set box [$gate getBBox]
  set best NULL
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net x y
    set key [$net getName]
    if {[dict exists $per_leaf $key] && [dict get $per_leaf $key] >= 2} {
      continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    continue
  }
  dict incr per_leaf [$best getName]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  prune $old_net
  lappend distances [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
  incr hung
}
utl::info FLW 968 [format "Hung %d of %d small gates on register leaf nets, %.1f um away at most." \
  $hung [llength $::small_gates] [tcl::mathfunc::max 0 {*}$distances]]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch trim
# -----------------------------------------------------------------------------

# The latency balancer lines branches up in steps of whole buffers, on
# estimates made before the tree was legalized, which left clock gates and
# leaf buffers up to 80 ps off the mean at the slow corner. (It also found no
# clk path to the axi_clk registers, CTS-0179, until cts_pre.tcl took axi_clk
# away for the tree build.) Each gate or free leaf buffer
# whose registers are off the free registers' mean by more than half a buffer
# delay gets buffers added in front of it, or removed from its own chain. A
# gate late by a whole buffer, or a leaf buffer late by two, without such a
# chain moves to a net of the free clock within 120 um that arrives early
# enough, at most tap_loads a net, with delay buffers for what that net
# arrives too early, taken from a ladder that the branches of the tap share
# (ladder_net).
# Gates behind the AXI gate follow in the second round, once it is right.
# A third round lines up what the ladders left: with two rounds, the ladders
# ended at -51.3 to +98.1 ps; with three, -33.3 to +60.2 ps (run top-ladder).
# -----------------------------------------------------------------------------
# Register tree root
# -----------------------------------------------------------------------------

# Without the balancer's buffers the tiles' registers come after the free
# registers. The free registers wait for the latest tile by buffers in front
# of the register tree's root, shared by all of them; the earlier tiles get
# buffers at their pins below.
set step 25.0
set groups [register_groups]
set target [free_mean $groups]
set insertion [tile_insertion slow]
set latest -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptt_tile"} {
    set latest [expr {max($latest, [late_arrival [$inst findITerm clk] clk slow] + $insertion - $target)}]
  }
}
set root [$block findInst clkbuf_regs_0_clk]
if {$root eq "NULL"} {
  utl::error FLW 1004 "No register tree root clkbuf_regs_0_clk."
}
set root_count [expr {$latest > 0 ? int(ceil($latest / $step)) : 0}]
if {$root_count > 0} {
  insert_buffers [input_iterm $root] $root_count
}
utl::info FLW 1005 [format "Latest tile %+.1f ps from the free registers at the slow corner; %d delay buffers at the register tree's root." $latest $root_count]
estimate_parasitics -placement

set groups [register_groups]
set spread_before {}
set removed 0
set added 0
set moved 0
for {set round 0} {$round < 3} {incr round} {
  set target [free_mean $groups]
  set taps [free_taps]
  set input_arrivals {}
  foreach key [dict keys $groups] {
    if {$key eq "port"} {
      continue
    }
    set input [expr {[is_gate $key] ? [$key findITerm CLK] : [input_iterm $key]}]
    if {[is_free_clock [$input getNet]]} {
      dict set input_arrivals $key [late_arrival $input clk slow]
    }
  }
  set used {}
  dict for {key arrivals} $groups {
    if {$key eq "port"} {
      continue
    }
    set offset [expr {[mean $arrivals] - $target}]
    if {$round == 0} {
      lappend spread_before $offset
    }
    set count [expr {round(abs($offset) / $step)}]
    set free [dict exists $input_arrivals $key]
    if {$count == 0 || (!$free && $round == 0)} {
      continue
    }
    set input [expr {[is_gate $key] ? [$key findITerm CLK] : [input_iterm $key]}]
    set own [own_delay_buffers $input]
    if {[dict exists $::ladder_of [[$input getNet] getName]]} {
      incr added [move_on_ladder $input $offset $step]
    } elseif {$offset < 0} {
      insert_buffers $input $count
      incr added $count
    } elseif {[llength $own] > 0} {
      foreach inst [lrange $own 0 [expr {$count - 1}]] {
        remove_buffer $inst
        incr removed
      }
    } elseif {$free && $offset >= ([is_gate $key] ? $step : 2 * $step)} {
      set wanted [expr {[dict get $input_arrivals $key] - $offset}]
      foreach tap [nearby_taps $taps [$input getBBox] slow $wanted] {
        set name [lindex $tap 5]
        set early [expr {round(($wanted - [lindex $tap 1]) / $step)}]
        if {([dict exists $used $name] && [dict get $used $name] >= $::tap_loads) || $early > $::tap_delays} {
          continue
        }
        dict incr used $name
        set old_net [$input getNet]
        $input disconnect
        if {$early > 0} {
          set before $::clock_delays
          $input connect [ladder_net [lindex $tap 0] $early]
          incr added [expr {$::clock_delays - $before}]
        } else {
          $input connect [lindex $tap 0]
        }
        prune $old_net
        incr moved
        break
      }
    }
  }
  estimate_parasitics -placement
  set groups [register_groups]
}

set target [free_mean $groups]
set spread_after {}
dict for {key arrivals} $groups {
  if {$key ne "port"} {
    lappend spread_after [expr {[mean $arrivals] - $target}]
  }
}
utl::info FLW 956 [format "Branch trim: removed %d and added %d delay buffers, moved %d branches, offsets %+.1f to %+.1f ps, were %+.1f to %+.1f ps." \
  $removed $added $moved [tcl::mathfunc::min {*}$spread_after] [tcl::mathfunc::max {*}$spread_after] \
  [tcl::mathfunc::min {*}$spread_before] [tcl::mathfunc::max {*}$spread_before]]

# -----------------------------------------------------------------------------
# Tile clock pins
# -----------------------------------------------------------------------------

# A tile's registers see its pin's arrival plus the tile's own insertion. A
# tile that is early against the free registers gets buffers in front of its
# pin. A late one is reported, since its branch is shared.
set insertion [tile_insertion slow]
set target [free_mean $groups]
set offsets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ptt_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  set offset [expr {[late_arrival $pin clk slow] + $insertion - $target}]
  set count [expr {round(-$offset / $step)}]
  if {$count > 0} {
    insert_buffers $pin $count
  }
  lappend offsets $offset
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set after {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptt_tile"} {
    lappend after [expr {[late_arrival [$inst findITerm clk] clk slow] + $insertion - $target}]
  }
}
utl::info FLW 963 [format "Tile registers %+.1f to %+.1f ps from the free registers at the slow corner, were %+.1f to %+.1f ps, with %.1f ps of insertion." \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $insertion]

# -----------------------------------------------------------------------------
# Bank clocks
# -----------------------------------------------------------------------------

# A bank input needs 50 ps of hold at every corner, more than a register's
# clock-to-output. Each bank therefore gets a clock buffer of its own, fed
# from a nearby net of the free-running clock that makes the bank clock lead
# its earliest driving register by bank_lead ps at the fast corner. The lead
# costs setup only on the short paths into the bank, and gives the bank's
# read path the same time.
set bank_lead 45

set taps [free_taps]

set banks {}
foreach bank [$block getInsts] {
  set bank_clock [$bank findITerm clk]
  if {[[$bank getMaster] getName] ne "fakeram_256x128" || [$bank_clock getNet] ne "NULL"} {
    continue
  }

  set earliest NULL
  set earliest_arrival 1e9
  foreach iterm [$bank getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $bank_clock} {
      continue
    }
    set register_clock [driving_register_clock $iterm]
    if {$register_clock eq "NULL"} {
      continue
    }
    set arrival [late_arrival $register_clock clk fast]
    if {$arrival < $earliest_arrival} {
      set earliest $register_clock
      set earliest_arrival $arrival
    }
  }
  if {$earliest eq "NULL"} {
    utl::error FLW 957 "No register drives bank [$bank getName]."
  }

  # The leaf buffer's delay stands in for the new buffer's own.
  set leaf [[[$earliest getNet] getFirstOutput] getInst]
  set buffer_delay [expr {[late_arrival [$leaf getFirstOutput] clk fast]
                          - [late_arrival [input_iterm $leaf] clk fast]}]
  set pin_box [$bank_clock getBBox]
  set candidates [nearby_taps $taps $pin_box fast [expr {$earliest_arrival - $bank_lead - $buffer_delay}]]
  if {[llength $candidates] == 0} {
    utl::error FLW 964 "No clock net arrives early enough for bank [$bank getName]."
  }

  set index [llength $banks]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $::buffer_master bank_clock_buffer_$index]
  $buffer setSourceType TIMING
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [input_iterm $buffer] connect [lindex $candidates 0 0]
  [$buffer getFirstOutput] connect $net
  $bank_clock connect $net
  lappend banks [list $bank $earliest $buffer $candidates 0]
}
if {[llength $banks] != 16} {
  utl::error FLW 962 "Expected 16 banks off the tree, found [llength $banks]."
}

# The estimate above leaves out the wire to the new buffer, so a bank that
# falls short takes the next earlier tap, at most three times.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  set updated {}
  foreach entry $banks {
    lassign $entry bank earliest buffer candidates choice
    set lead [expr {[late_arrival $earliest clk fast] - [late_arrival [$bank findITerm clk] clk fast]}]
    if {$round < 3 && $lead < $bank_lead && $choice < [llength $candidates] - 1} {
      incr choice
      set input [input_iterm $buffer]
      $input disconnect
      $input connect [lindex $candidates $choice 0]
      incr moved
    }
    lappend updated [list $bank $earliest $buffer $candidates $choice]
  }
  set banks $updated
  if {$moved == 0} {
    break
  }
}

foreach entry $banks {
  lassign $entry bank earliest buffer candidates choice
  set leads {}
  foreach corner {slow fast} {
    lappend leads [expr {[late_arrival $earliest clk $corner] - [late_arrival [$bank findITerm clk] clk $corner]}]
  }
  utl::info FLW 958 [format "%s: clock from %s, leads %s by %.1f ps slow, %.1f ps fast." \
    [$bank getName] [[lindex $candidates $choice 0] getName] [[$earliest getInst] getName] {*}$leads]
}
global_connect

# -----------------------------------------------------------------------------
# Scan hops between clk and axi_clk
# -----------------------------------------------------------------------------

# The flow's SDC after the tree leaves hold between clk and axi_clk out (see
# below), so no repair sees the few scan hops between the two domains.
# Sign-off found the worst of them 86 ps short at the slow corner
# (u_axi_slave.rdata[3] to u_regs.cfg_read_data[6]/SI, run top-slack-sdc).
# Each such hop gets three HB4 delay cells in front of the scan input: about
# 200 ps at the slow corner and 100 ps at the fast one, which a scan hop's
# setup, timed against a whole core period in func and 10 ns in shift,
# easily affords.

# The clock domain of a clock pin, seen through buffers and clock gates:
# axi_clk behind the AXI gate, clk otherwise.
proc clock_domain {clock_iterm axi_gate} {
  set net [$clock_iterm getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return clk
    }
    set inst [$driver getInst]
    if {$inst eq $axi_gate} {
      return axi_clk
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return clk
    }
  }
  return clk
}

# The register that drives a pin through buffers and inverters, or NULL.
proc driving_register {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return NULL
    }
    set iterm [input_iterm $inst]
  }
  return NULL
}

set axi_gate NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_axi_clock* [$inst getName]]} {
    set axi_gate $inst
  }
}
if {$axi_gate eq "NULL"} {
  utl::error FLW 981 "No AXI clock gate found."
}

set hop_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set hop_cells 3
set hops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set source [driving_register $scan_input]
  if {$source eq "NULL"} {
    continue
  }
  set own [clock_domain [$inst findITerm CLK] $axi_gate]
  set other [clock_domain [$source findITerm CLK] $axi_gate]
  if {$own eq $other} {
    continue
  }
  set box [$scan_input getBBox]
  set net [$scan_input getNet]
  for {set index 0} {$index < $hop_cells} {incr index} {
    set name scan_hop_[incr ::scan_hop_cells]
    set cell [odb::dbInst_create $block $hop_cell $name]
    $cell setSourceType TIMING
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [input_iterm $cell] connect $net
    [$cell getFirstOutput] connect $output
    set net $output
  }
  $scan_input disconnect
  $scan_input connect $net
  incr hops
}
global_connect
utl::info FLW 982 "$hops scan hops between clk and axi_clk got $hop_cells delay cells each."

# -----------------------------------------------------------------------------
# Port budgets on the built tree
# -----------------------------------------------------------------------------

# The SDC counts port delays from the mean clock arrival once the tree is
# built, so it is read again before any repair.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# With both corners in one session, axi_clk takes the slow corner's source
# latency at the fast corner too, and hold between clk and axi_clk then reads
# up to 230 ps short, which hold repair chases without end. The AXI gate is
# lined up with the clk registers above, and hold between the two clocks is
# left to the one-corner sessions of sign-off. These exceptions stay out of
# the committed SDC.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Setup and hold repair
# -----------------------------------------------------------------------------

# The platform bars every *xp* cell, and with them the HB delay cells, so hold
# repair had only buffers of about 12 ps at the fast corner: it stopped with
# RSZ-0060 at 20,527 hold buffers on the tree of run top-cts-gates (run a)
# and at 12,816 with -76.6 ps left before it (run
# top-route-second). The delay cells are freed for the repair alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
optimize_mirroring
utl::info FLW 959 "Placement violations [check_placement -verbose]."

# -----------------------------------------------------------------------------
# Repaired figures
# -----------------------------------------------------------------------------

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach corner {slow fast} {
  set registers {}
  foreach pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]] {
    lappend registers [late_arrival [sta::sta_to_db_pin $pin] clk $corner]
  }
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ptt_tile"} {
      lappend tiles [late_arrival [$inst findITerm clk] clk $corner]
    }
  }
  utl::info FLW 960 [format "Late clock at the %s corner: registers %.1f to %.1f ps, mean %.1f, tile pins %.1f to %.1f ps, tile insertion %.1f ps." \
    $corner [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [mean $registers] \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] [tile_insertion $corner]]
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
