# =============================================================================
# delay_cost.tcl : delay of the hold delay cells on the path where they go
# =============================================================================

# The routed hold ECO (flow/top/eco.tcl) prices each delay cell at the slew
# and load of the pin in front of which it goes, at both corners, from the
# platform's Liberty tables, as the timer does: the delay (A to Y, the
# larger of rise and fall for setup at the slow corner, the smaller for hold
# at the fast one) and the output transition are interpolated in the 7x7
# tables of input transition and output load, and extrapolated linearly
# beyond them, then derated as the constraints derate cells (1.05 late,
# 0.95 early). On the top of run top-eco-ports a fixed ratio to the fast
# delay counted HB4xp67 RVT at 77 ps at the slow corner, where sign-off
# gave it 102 to 112 ps on the track input paths (input slews of 60 to
# 80 ps there); the tables give that figure at that slew.

namespace eval delay_cost {
  variable cells {
    HB4xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_R
    HB4xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_SL
    HB2xp67_ASAP7_75t_SL
    HB1xp67_ASAP7_75t_SL
  }
  # Cells that a track input path may take: the track inputs have 580 ps of
  # the 891 ps period outside, and an SLVT cell spends the least setup at the
  # slow corner for each ps of hold at the fast one.
  variable track_cells {
    HB4xp67_ASAP7_75t_SL
    HB3xp67_ASAP7_75t_SL
    HB2xp67_ASAP7_75t_SL
    HB1xp67_ASAP7_75t_SL
  }
  variable late 1.05
  variable early 0.95
  # Wire of the new net from the delay cell to its load: the cell is put on
  # the load pin and the legalizer moves it a few um (0.173 fF/um, the
  # platform's signal wire).
  variable wire_ff [expr {4.0 * 0.173}]
  variable tables [dict create]
}

# Reads the tables of the delay cells at one corner (slow or fast).
proc delay_cost::read_corner {corner} {
  variable cells
  variable tables
  set process [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT SLVT} {
    set file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    set channel [open $file rb]
    set text [zlib gunzip [read $channel]]
    close $channel
    foreach cell $cells {
      if {![string match *_[dict get {RVT R SLVT SL} $vt] $cell]} continue
      set start [string first "cell ($cell)" $text]
      if {$start < 0} {
        error "delay_cost: $cell is not in [file tail $file]"
      }
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      if {![regexp {pin \(A\)[^\x7d]*?\n\s*capacitance : ([0-9.eE+-]+);} $body -> cap]} {
        error "delay_cost: no input capacitance of $cell in [file tail $file]"
      }
      set entry [dict create cap $cap]
      foreach table {cell_rise cell_fall rise_transition fall_transition} {
        set pattern [string map [list TABLE $table] \
          {TABLE \([^)]*\) \x7b\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
        if {![regexp $pattern $body -> index_1 index_2 values]} {
          error "delay_cost: no $table of $cell in [file tail $file]"
        }
        set rows {}
        foreach {- row} [regexp -all -inline {"([^"]*)"} $values] {
          lappend rows [split [string map {" " ""} $row] ,]
        }
        set slews [split [string map {" " ""} $index_1] ,]
        set loads [split [string map {" " ""} $index_2] ,]
        if {[llength $rows] != [llength $slews]} {
          error "delay_cost: $table of $cell has [llength $rows] rows for [llength $slews] slews"
        }
        foreach row $rows {
          if {[llength $row] != [llength $loads]} {
            error "delay_cost: a row of $table of $cell has [llength $row] values for [llength $loads] loads"
          }
        }
        dict set entry $table [list $slews $loads $rows]
      }
      dict set tables $corner $cell $entry
    }
  }
}

# The two axis points around x (the first or last two beyond the axis) and
# the weight of the second
proc delay_cost::span {axis x} {
  set last [expr {[llength $axis] - 1}]
  set i 0
  while {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($x - $x0) / double($x1 - $x0)}]]
}

proc delay_cost::lookup {table slew load} {
  lassign $table slews loads rows
  lassign [span $slews $slew] i u
  lassign [span $loads $load] j v
  set a [lindex $rows $i $j]
  set b [lindex $rows $i [expr {$j + 1}]]
  set c [lindex $rows [expr {$i + 1}] $j]
  set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

# Delay cell at a corner, input slew (ps) and load (fF, the new net's wire
# is added): {late_delay early_delay output_slew} in ps, the delays derated.
proc delay_cost::cell_delay {corner cell slew load} {
  variable tables
  variable late
  variable early
  variable wire_ff
  if {![dict exists $tables $corner $cell]} {
    error "delay_cost: the tables of $cell at the $corner corner were not read"
  }
  set entry [dict get $tables $corner $cell]
  set load [expr {$load + $wire_ff}]
  set rise [lookup [dict get $entry cell_rise] $slew $load]
  set fall [lookup [dict get $entry cell_fall] $slew $load]
  set out [expr {max([lookup [dict get $entry rise_transition] $slew $load],
                     [lookup [dict get $entry fall_transition] $slew $load])}]
  return [list [expr {$late * max($rise, $fall)}] [expr {$early * min($rise, $fall)}] $out]
}

proc delay_cost::input_cap {corner cell} {
  variable tables
  return [dict get $tables $corner $cell cap]
}

# The delay cell for a pin that needs need ps of hold at the fast corner,
# with budget ps of setup to spend at the slow corner. slow and fast are
# {input_slew load} at the pin at each corner; allowed lists the cells that
# may go there. Of the affordable cells that cover the need, the one that
# costs least at the slow corner, else the affordable one that gives the
# most at the fast corner; empty if none is affordable. The result is
# {cell gain cost slow_slew_out fast_slew_out}: the hold that it gives at
# the fast corner, the setup that it takes at the slow corner and its
# output transitions. Where no one cell covers the need, the first cell of
# the cheapest affordable pair that covers it is taken (the next round
# takes the second), else the affordable cell that gives the most: on a
# narrow window the largest cell first can leave too little for the
# second (track input registers of run top-eco-cost).
proc delay_cost::choose {need budget slow fast allowed} {
  set cover {}
  set most {}
  set entries {}
  foreach cell $allowed {
    lassign [cell_delay slow $cell {*}$slow] cost - slow_out
    lassign [cell_delay fast $cell {*}$fast] - gain fast_out
    if {$cost > $budget} continue
    set entry [list $cell $gain $cost $slow_out $fast_out]
    lappend entries $entry
    if {$gain >= $need && ($cover eq "" || $cost < [lindex $cover 2])} {
      set cover $entry
    }
    if {$most eq "" || $gain > [lindex $most 1]} {
      set most $entry
    }
  }
  if {$cover ne ""} {
    return $cover
  }
  # Pairs: the second cell sits between the first and the pin, so it takes
  # the first one's output transitions and the pin's load.
  set pair {}
  set pair_cost 0.0
  foreach entry $entries {
    lassign $entry cell gain cost slow_out fast_out
    foreach second $allowed {
      set cost_2 [lindex [cell_delay slow $second $slow_out [lindex $slow 1]] 0]
      set gain_2 [lindex [cell_delay fast $second $fast_out [lindex $fast 1]] 1]
      set total [expr {$cost + $cost_2}]
      if {$gain + $gain_2 >= $need && $total <= $budget && ($pair eq "" || $total < $pair_cost)} {
        set pair $entry
        set pair_cost $total
      }
    }
  }
  return [expr {$pair ne "" ? $pair : $most}]
}
