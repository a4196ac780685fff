# =============================================================================
# clock_tune.tcl : region sections matched on the routed top
# =============================================================================
# openroad -threads N -exit flow/top/clock_tune.tcl, with
#   ECO_IN     routed database
#   ECO_SPEF   parasitics extracted from ECO_IN
#   ECO_DIR    folder of this stage (clock_tune.txt)
#   ECO_OUT    database to write, with the changed nets globally routed
#   ECO_SDC    functional constraints of the top
#   FLOW_HOME, TILE_VIEWS
#
# The tree builder sizes each region's section on placement estimates, which
# take every clock wire as M5. Routed, the trunk runs mostly on M6 and some
# of its nets take long detours, so the regions' mean register arrivals at
# SS spread from 575 to 707 ps on the first routed top of the frozen
# placement (run top-route-freeze), against 626 to 670 ps for the tile
# registers. Each region's section is therefore sized again here, on the
# extracted routes: a region that is early gets section buffers next to its
# tap, and a late one loses some of its own.

source [file dirname [info script]]/eco_common.tcl

eco_require ECO_IN ECO_SPEF ECO_DIR ECO_OUT ECO_SDC FLOW_HOME TILE_VIEWS
set dir $::env(ECO_DIR)
file mkdir $dir

eco_read_corner slow
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set section_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# The parasitics come from a session of their own (flow/top/eco_extract.tcl).
# Extracted in this session, whose database is written, the wires came out
# in a form that the router could not read again: 4,076,013 markers in its
# first pass, broken nets and a crash (run top-route-freeze).
set spef $::env(ECO_SPEF)
if {![file readable $spef]} {
  utl::error FLW 1138 "$spef cannot be read."
}
eco_load_timing func $spef
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# The AXI registers take axi_clk, which the AXI gate generates from clk, and
# count with the registers of their region.

proc late_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    utl::error FLW 1131 "No timing pin for [[$iterm getInst] getName]."
  }
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    if {$clock ni {clk axi_clk} || $mark ne "^"} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$best eq "" || $time > $best} {
      set best $time
    }
  }
  $paths finish
  if {$best eq ""} {
    utl::error FLW 1132 "No clk arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $best
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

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
# Target: the tile registers
# -----------------------------------------------------------------------------

# A tile's registers arrive at its pin plus the middle of the view's min and
# max clock tree paths, as in the tree builder.
set file [open $::env(TILE_VIEWS)/ptt_tile_slow.lib]
set text [read $file]
close $file
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 1133 "No $kind clock tree path in the tile's slow view."
  }
  lappend insertion $value
}
set insertion [mean $insertion]

set tile_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ptt_tile"} {
    lappend tile_arrivals [expr {[late_arrival [$inst findITerm clk]] + $insertion}]
  }
}
if {[llength $tile_arrivals] != 16} {
  utl::error FLW 1134 "Found [llength $tile_arrivals] tiles, not 16."
}
set target [mean $tile_arrivals]

# -----------------------------------------------------------------------------
# Regions, their sections and roots
# -----------------------------------------------------------------------------

# Each load of a tap is a pin driver, the head of a region's section or a
# region's root. A section is a chain of buffers named after its region.
set regions {}
foreach tap [$block getInsts] {
  if {![string match tap_* [$tap getName]]} continue
  foreach load [[[$tap findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set name [$inst getName]
    if {[string match tile_driver* $name]} continue
    set sections {}
    while {[regexp {^(.*)_section_[0-9]+$} [$inst getName] -> region]} {
      lappend sections $inst
      set next {}
      foreach item [[[$inst findITerm Y] getNet] getITerms] {
        if {[$item isInputSignal]} {
          lappend next $item
        }
      }
      if {[llength $next] != 1} {
        utl::error FLW 1135 "Section buffer [$inst getName] drives [llength $next] pins."
      }
      set load [lindex $next 0]
      set inst [$load getInst]
    }
    if {![regexp {^((?:column[0-9]+|west_north|west_south|east)(?:_ports)?)_l[0-9]+_} [$inst getName] -> region]} {
      set region [$inst getName]
    }
    dict set regions $region [list $tap $sections $load]
  }
}

# -----------------------------------------------------------------------------
# Sections sized again
# -----------------------------------------------------------------------------

# Changes from here on are routed again by the global router's incremental
# mode.
set_global_routing_layer_adjustment M2-M7 0.15
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# A buffer of a section gives about 23.5 ps at SS (BUFx12 into the next
# one); an existing section gives its own figure.
set default_delay 23.5

set report [open $dir/clock_tune.txt w]
puts $report [format "# target %.1f ps (tile registers, insertion %.1f ps), SS, extracted" $target $insertion]
puts $report "# region sections mean_before offset change"
set added {}
set removed 0
set changed_nets {}
dict for {region entry} $regions {
  lassign $entry tap sections root
  set registers [registers_below $root]
  if {[llength $registers] == 0} continue
  set before [mean [lmap register $registers {late_arrival $register}]]
  set offset [expr {$target - $before}]
  set delay $default_delay
  if {[llength $sections] > 0} {
    set delay [expr {([late_arrival $root] - [late_arrival [[lindex $sections 0] findITerm A]]) / [llength $sections]}]
  }
  set change [expr {round($offset / $delay)}]
  if {$change < 0} {
    set change [expr {max($change, -[llength $sections])}]
  }
  puts $report [format "%-20s %3d %7.1f %+7.1f %+d" $region [llength $sections] $before $offset $change]

  if {$change > 0} {
    # New buffers go between the tap and the region's first pin, next to
    # the tap, as the builder places its sections.
    set first [expr {[llength $sections] > 0 ? [[lindex $sections 0] findITerm A] : $root}]
    set tap_net [$first getNet]
    $first disconnect
    set x [[$tap getBBox] xMax]
    set y [[$tap getBBox] yMin]
    set items $first
    for {set index 0} {$index < $change} {incr index} {
      set name ${region}_tune_[incr ::tune_count]
      set buffer [odb::dbInst_create $block $section_master $name]
      $buffer setSourceType TIMING
      $buffer setLocation [expr {$x + round((1.0 + $index) * $dbu)}] $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $items connect $net
      set items [$buffer findITerm A]
      lappend added $buffer
    }
    $items connect $tap_net
    dict set changed_nets [$tap_net getName] $tap_net
  } elseif {$change < 0} {
    # The buffers next to the root go, and the root is fed from the one
    # before them.
    foreach buffer [lrange [lreverse $sections] 0 [expr {-$change - 1}]] {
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
      dict set changed_nets [$input_net getName] $input_net
      incr removed
    }
  }
}

# Means after the change, the new short nets without parasitics
sta::worst_slack_cmd max
dict for {region entry} $regions {
  set root [lindex $entry 2]
  set registers [registers_below $root]
  if {[llength $registers] == 0} continue
  puts $report [format "after %-20s %7.1f" $region [mean [lmap register $registers {late_arrival $register}]]]
}
close $report
utl::info FLW 1136 "[llength $added] section buffers added, $removed removed, target [format %.1f $target] ps."

# The leaves inside the regions: port registers held to the mean arrival,
# clock pin slew, and setup skew (flow/top/clock_leaves.tcl)
source [file dirname [info script]]/clock_leaves.tcl

# -----------------------------------------------------------------------------
# Legalization and global routes of the changed nets
# -----------------------------------------------------------------------------

# Only the new buffers move; threshold swaps keep their cells in place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach buffer $added {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
utl::info FLW 1137 "Placement violations [check_placement -verbose]."

write_db $::env(ECO_OUT)
