# =============================================================================
# eco_drc.tcl : cells moved off the DRC markers that the router leaves
# =============================================================================

# The deck's V1.S.2 (corner-to-corner spacing of two V1 with M2 end-caps,
# 23 nm) is not modelled by the router, which left two such markers on the
# top of runs top-signoff-25 and top-signoff-ports, both from the same
# router output. Both vias of such a pair are pin accesses of standard
# cells (no signal wire runs on M1 at the top), so the pair is undone by
# moving one of the two cells a site or more along its row, where the
# row is free: the router then chooses the access points of the moved cell
# again. The nets of the moved cell lose their wires and are routed again
# with the ECO's nets.
#
# The markers are read from flow/top/drc_markers.txt (x and y in um, each
# from the sign-off run named there). The stage stops where a marker has
# no cell pin within reach, so that a list that no longer fits the layout
# is not passed over.

namespace eval eco_drc {
  # Pins whose box comes this close (um) to a marker take part in it
  variable reach 0.08
  # Sites tried on each side, nearest first
  variable max_sites 6
}

proc eco_drc::read_markers {file} {
  set markers {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] < 3 || ![string is double -strict [lindex $line 1]]
        || ![string is double -strict [lindex $line 2]]} {
      utl::error FLW 1183 "Unreadable line in [file tail $file]: $line"
    }
    lappend markers [lrange $line 0 2]
  }
  close $channel
  return $markers
}

# Distance (dbu) from a point to a box
proc eco_drc::box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

# The signal pins of standard cells within reach of a point: {iterm distance}
proc eco_drc::pins_near {block x y} {
  variable reach
  set limit [ord::microns_to_dbu $reach]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[box_distance $box $x $y] > $limit} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm getNet] eq "NULL"} continue
      set distance [box_distance [$iterm getBBox] $x $y]
      if {$distance <= $limit} {
        lappend found [list $iterm $distance]
      }
    }
  }
  return [lsort -real -index 1 $found]
}

# True where the box lies in a row and overlaps no other instance
proc eco_drc::free {block inst xmin ymin xmax ymax} {
  set row_fit 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$xmin >= [$box xMin] && $xmax <= [$box xMax] && $ymin == [$box yMin]} {
      set row_fit 1
      break
    }
  }
  if {!$row_fit} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    # The new delay cells are not legal yet; the legalizer places them
    # around the moved cell.
    if {[string match eco_hold_* [$other getName]]} continue
    set box [$other getBBox]
    if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
      return 0
    }
  }
  return 1
}

# Moves a cell along its row to the nearest free place, up to max_sites
# sites each way. The distance moved (dbu) is returned, 0 where none is free.
proc eco_drc::move_along_row {block inst} {
  variable max_sites
  set site [[[$inst getMaster] getSite] getWidth]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  for {set n 1} {$n <= $max_sites} {incr n} {
    foreach step [list [expr {$n * $site}] [expr {-$n * $site}]] {
      if {[free $block $inst [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]} {
        $inst setLocation [expr {$x + $step}] $y
        return $step
      }
    }
  }
  return 0
}

# Each marker: of the cell of the nearest pin and the nearest other cell,
# the first that is not a clock cell, not held and has room moves, the
# other cell first. The names of
# the nets that lose their wires are returned.
proc eco_drc::mend {block file report} {
  set nets [dict create]
  set out [open $report w]
  puts $out "# cells moved off DRC markers by flow/top/eco_drc.tcl: marker, x, y (um), pins near it, cell moved, its master, move (um)"
  foreach marker [read_markers $file] {
    lassign $marker name x_um y_um
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set pins [pins_near $block $x $y]
    if {![llength $pins]} {
      utl::error FLW 1184 "DRC marker $name at ($x_um, $y_um) um has no cell pin within $eco_drc::reach um."
    }
    set names [lmap entry $pins {
      set iterm [lindex $entry 0]
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    # The cell of the nearest pin and the nearest other cell: the two vias
    # of a pair lie on pins of two neighbouring cells, or of one cell.
    set first [[lindex $pins 0 0] getInst]
    set candidates [list $first]
    foreach entry $pins {
      set inst [[lindex $entry 0] getInst]
      if {$inst ne $first} {
        set candidates [list $inst $first]
        break
      }
    }
    set moved ""
    foreach inst $candidates {
      if {[$inst getPlacementStatus] ni {PLACED}} continue
      if {[regexp {^(tap_|trunk_|clk|.*_section_|.*_tune_)} [$inst getName]]} continue
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      set step [move_along_row $block $inst]
      if {$step == 0} continue
      set moved $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] 1
        }
      }
      puts $out [format "%s %.3f %.3f {%s} %s %s %.3f" $name $x_um $y_um $names [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $step]]
      break
    }
    if {$moved eq ""} {
      puts $out [format "%s %.3f %.3f {%s} none" $name $x_um $y_um $names]
      utl::warn FLW 1185 "DRC marker $name at ($x_um, $y_um) um: no cell of {$names} could move."
    } else {
      utl::info FLW 1186 "DRC marker $name at ($x_um, $y_um) um: [$moved getName] moved along its row ({$names} near it)."
    }
  }
  close $out
  return [dict keys $nets]
}
