# =============================================================================
# eco_drc.tcl : cells moved off the DRC markers that the router leaves
# =============================================================================

# The deck's V1.S.2 (corner-to-corner spacing of two V1 with M2 end-caps,
# 23 nm) is not modelled by the router. On the top of runs top-signoff-25
# and top-signoff-ports it found two such pairs, both made by the clock
# tuning's route (flow/top/clock_tune.tcl): each is the router's access via
# on the CLK pin of an ICGx8DC clock gate beside one of the V1 cuts that
# the cell's own layout holds in that pin (20.6 nm apart at the first).
# The cell's own cuts are part of its pin in the LEF, so the router does
# not see the corner rule against them. The hold ECO lays V1 blockages
# round the own cuts of the cell at each listed marker (eco_drc::mend);
# the router's repair passes then move the via.
#
# The markers are read from flow/top/drc_markers.txt (x and y in um, each
# from the sign-off run named there). The stage stops where a marker has
# no cell's own V1 cut within reach, so that a list that no longer fits
# the layout is not passed over.

namespace eval eco_drc {
  # A cell's own V1 cut this close (um) to a marker takes part in it
  variable reach 0.08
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

# The V1 cuts (dbu boxes) that a cell's own layout holds in its pins, placed
# by the cell's orientation in its placed box
proc eco_drc::cell_cuts {inst} {
  set cuts {}
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    utl::error FLW 1188 "[$inst getName] has orientation $orient."
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "V1"} continue
        set xs [list [$geometry xMin] [$geometry xMax]]
        set ys [list [$geometry yMin] [$geometry yMax]]
        if {$orient in {MY R180}} {
          set xs [lmap v $xs {expr {$w - $v}}]
        }
        if {$orient in {MX R180}} {
          set ys [lmap v $ys {expr {$h - $v}}]
        }
        lappend cuts [list [expr {$lx + [tcl::mathfunc::min {*}$xs]}] [expr {$ly + [tcl::mathfunc::min {*}$ys]}] \
                           [expr {$lx + [tcl::mathfunc::max {*}$xs]}] [expr {$ly + [tcl::mathfunc::max {*}$ys]}]]
      }
    }
  }
  return $cuts
}

# Each marker: the cell whose own V1 cuts lie nearest the marker. The
# router's access via beside such a cut breaks the corner rule, since the
# router does not model it. Four V1 blockages of the rule's width (23 nm)
# are laid round each of that cell's own pin cuts: the router's via that
# breaks the rule then lies in a blockage, and the router's repair passes
# move it to another access point of the pin. No wire is taken off, so
# the net keeps its route elsewhere. The blockages stay in the database;
# they hold no shape of the GDS.
proc eco_drc::mend {block file report} {
  variable reach
  set v1 [[ord::get_db_tech] findLayer V1]
  set rule [ord::microns_to_dbu 0.023]
  set limit [ord::microns_to_dbu $reach]
  set out [open $report w]
  puts $out "# V1 blockages of flow/top/eco_drc.tcl: marker, x, y (um), cell, its master, own V1 cuts near the marker, blockages"
  foreach marker [read_markers $file] {
    lassign $marker name x_um y_um
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[box_distance $box $x $y] > $limit} continue
      foreach cut [cell_cuts $inst] {
        lassign $cut x1 y1 x2 y2
        set dx [expr {max($x1 - $x, 0, $x - $x2)}]
        set dy [expr {max($y1 - $y, 0, $y - $y2)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || $best_distance > $limit} {
      utl::error FLW 1184 "DRC marker $name at ($x_um, $y_um) um has no cell's own V1 cut within $reach um."
    }
    set near 0
    set count 0
    foreach cut [cell_cuts $best] {
      lassign $cut x1 y1 x2 y2
      if {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2)) <= $limit} {
        incr near
      }
      foreach strip [list \
          [list [expr {$x1 - $rule}] [expr {$y1 - $rule}] $x1 [expr {$y2 + $rule}]] \
          [list $x2 [expr {$y1 - $rule}] [expr {$x2 + $rule}] [expr {$y2 + $rule}]] \
          [list $x1 [expr {$y1 - $rule}] $x2 $y1] \
          [list $x1 $y2 $x2 [expr {$y2 + $rule}]]] {
        odb::dbObstruction_create $block $v1 {*}$strip
        incr count
      }
    }
    puts $out [format "%s %.3f %.3f %s %s %d %d" $name $x_um $y_um [$best getName] [[$best getMaster] getName] $near $count]
    utl::info FLW 1186 "DRC marker $name at ($x_um, $y_um) um: $count V1 blockages round the pin cuts of [$best getName] ([[$best getMaster] getName])."
  }
  close $out
  return {}
}
