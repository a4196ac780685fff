# =============================================================================
# eco.tcl : hold ECO on the routed top, fast corner
# =============================================================================
# openroad -threads N -exit flow/top/eco.tcl, with
#   ECO_IN           routed database (the router's output, before fill)
#   ECO_DIR          folder of this stage: extracted.spef, setup_slack.txt
#                    and hold_slack.txt from flow/top/eco_extract.tcl, and
#                    this session's files
#   ECO_SDC          functional constraints of the top
#   FLOW_HOME, TILE_VIEWS
#
# The routed top of run top-route-third missed hold at 1,617 endpoints at the
# fast corner (sign-off, func), most of them scan inputs whose chain
# neighbour hangs on another branch of the tree (review finding S11), and
# the hold repair on the global routes was too slow to be in the flow
# (flow/top/global_route_post.tcl). The misses are mended here on the
# extracted routed wires: each endpoint that misses hold by more than
# -HOLD_MARGIN_PS gets delay cells (HB1 to HB4) in front of its pin, one a
# round, as long as the setup slack that the slow session listed for it
# affords their delay at the slow corner (about twice the fast one) with
# SETUP_GUARD_PS left. An endpoint that the slow session lists as missing
# hold there gets enough for that corner too, and such endpoints are
# visited even where the fast corner meets hold (run top-rebuild).
# Endpoints that cannot afford it are listed and left.
#
# Only the new cells are legalized: every other cell is held in place. The
# nets whose loads moved lose their wires, and the global router (in its
# incremental mode) routes them and the new nets again. The database is
# written as ECO_DIR/eco_placed.odb for the router (flow/top/eco_route.tcl).

source [file dirname [info script]]/eco_common.tcl

eco_require ECO_IN ECO_DIR ECO_SDC FLOW_HOME TILE_VIEWS
set dir $::env(ECO_DIR)
foreach file {extracted.spef setup_slack.txt hold_slack.txt} {
  if {![file readable $dir/$file]} {
    utl::error FLW 993 "$dir/$file cannot be read: run flow/top/eco_extract.tcl first."
  }
}

set hold_margin_ps $::eco_hold_margin_ps
# A delay cell gives hold at the slow corner about this many times what it
# gives at the fast one: the Liberty ratios of the cells below (1.56 to
# 1.89) under the early derate of 0.95, taken low.
set slow_gain 1.45
set setup_guard_ps 25.0
set rounds 6
# Each delay cell with its delay at the fast corner under a light load and
# the factor that gives its cost at the slow corner, the derates (1.05 late,
# 0.95 early) and about 5% of wire included (Liberty of the platform at a
# 20 ps input slew: HB4 RVT 38 ps FF and 72 ps SS, SLVT 29 and 45 ps). The
# SLVT cells cost 16% less setup at the slow corner for each ps of hold at
# the fast one, which is what the port paths of review finding S11 lack;
# the RVT cells stay for the larger delays.
set delay_cells {
  HB4xp67_ASAP7_75t_R  35.0 2.2
  HB3xp67_ASAP7_75t_R  28.0 2.15
  HB4xp67_ASAP7_75t_SL 26.0 1.85
  HB3xp67_ASAP7_75t_SL 20.5 1.85
  HB2xp67_ASAP7_75t_SL 15.0 1.85
  HB1xp67_ASAP7_75t_SL  9.5 1.95
}

# The delay cell for an endpoint that needs need ps at the fast corner with
# budget ps of setup to spend at the slow corner: of the affordable cells
# that cover the need, the one that costs least at the slow corner, else
# the affordable one with the most delay; empty if none is affordable.
proc choose_delay_cell {delay_cells need budget} {
  set cover {}
  set most {}
  foreach {cell delay ratio} $delay_cells {
    set cost [expr {$delay * $ratio}]
    if {$cost > $budget} continue
    if {$delay >= $need && ($cover eq "" || $cost < [lindex $cover 2])} {
      set cover [list $cell $delay $cost]
    }
    if {$most eq "" || $delay > [lindex $most 1]} {
      set most [list $cell $delay $cost]
    }
  }
  return [expr {$cover ne "" ? $cover : $most}]
}

eco_read_corner fast
read_db $::env(ECO_IN)
read_spef $dir/extracted.spef
eco_constrain

utl::info FLW 994 "Extracted timing of the routed top at the fast corner before the ECO:"
report_worst_slack -min
report_tns -min

# Setup slack at the slow corner of the endpoints that have little of it
set setup_slack [dict create]
set file [open $dir/setup_slack.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[llength $line] != 2} {
    utl::error FLW 995 "Unreadable line in setup_slack.txt: $line"
  }
  dict set setup_slack [lindex $line 0] [lindex $line 1]
}
close $file

# Hold slack at the slow corner of the endpoints that miss it there
set slow_hold [dict create]
set file [open $dir/hold_slack.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[llength $line] != 2} {
    utl::error FLW 1007 "Unreadable line in hold_slack.txt: $line"
  }
  dict set slow_hold [lindex $line 0] [lindex $line 1]
}
close $file
utl::info FLW 1008 "[dict size $slow_hold] endpoints miss hold at the slow corner before the ECO."

# -----------------------------------------------------------------------------
# Global routes for the nets that change
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.15
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# -----------------------------------------------------------------------------
# Delay cells in front of the endpoints that miss hold
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set added 0
set spent [dict create]
set gained [dict create]
set touched [dict create]
set unmendable [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $hold_margin_ps]
  # Endpoints that miss hold at the fast corner, with their slack there,
  # then those that miss it only at the slow corner, as far as the delay
  # already added (gained, slow-corner ps of hold) leaves them short.
  set todo {}
  set seen [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    dict set seen $name 1
    lappend todo [list $pin $name [get_property $path slack]]
  }
  dict for {name slack} $slow_hold {
    if {[dict exists $seen $name]} continue
    set already [expr {[dict exists $gained $name] ? [dict get $gained $name] : 0.0}]
    if {$slack + $already >= $hold_margin_ps} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      if {[get_ports -quiet $name] eq ""} {
        utl::error FLW 1009 "Endpoint $name of hold_slack.txt is not in the design."
      }
      dict set unmendable $name "output port"
      continue
    }
    lappend todo [list $pin $name $hold_margin_ps]
  }
  set inserted 0
  foreach entry $todo {
    lassign $entry pin name slack
    if {[get_property $pin is_port]} {
      dict set unmendable $name "output port"
      continue
    }
    set need [expr {$hold_margin_ps - $slack}]
    if {[dict exists $slow_hold $name]} {
      set already [expr {[dict exists $gained $name] ? [dict get $gained $name] : 0.0}]
      set slow_need [expr {($hold_margin_ps - [dict get $slow_hold $name] - $already) / $slow_gain}]
      set need [expr {max($need, $slow_need)}]
    }
    if {$need <= 0} continue
    set budget [expr {([dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $::eco_setup_list_ps)
                      - $setup_guard_ps - ([dict exists $spent $name] ? [dict get $spent $name] : 0.0)}]
    set choice [choose_delay_cell $delay_cells $need $budget]
    if {$choice eq ""} {
      dict set unmendable $name [format "needs %.1f ps, setup affords %.1f ps at the slow corner" $need $budget]
      continue
    }
    lassign $choice cell delay cost
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 996 "Endpoint $name is not in the database."
    }
    set net [$iterm getNet]
    dict set touched [$net getName] 1
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set instance eco_hold_[incr added]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name $instance -net_name ${instance}_net
    set before [expr {[dict exists $spent $name] ? [dict get $spent $name] : 0.0}]
    dict set spent $name [expr {$before + $cost}]
    dict set gained $name [expr {([dict exists $gained $name] ? [dict get $gained $name] : 0.0) + $delay * $slow_gain}]
    incr inserted
  }
  utl::info FLW 997 "Round $round: [llength $paths] endpoints under $hold_margin_ps ps of hold slack at the fast corner, [expr {[llength $todo] - [llength $paths]}] more at the slow corner, $inserted delay cells added."
  if {$inserted == 0} break
}
set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
utl::info FLW 998 "$added delay cells added; [dict size $unmendable] endpoints left; worst hold slack $worst ps before legalization."

set out [open $dir/unmended.txt w]
puts $out "# endpoints that keep a hold miss after the ECO, and why"
dict for {name reason} $unmendable {
  puts $out "$name $reason"
}
close $out

# -----------------------------------------------------------------------------
# Legalization of the new cells alone
# -----------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets whose loads moved to a delay cell lose their wires; the new nets
# have none.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 999 "[dict size $touched] nets routed again besides the new ones."

utl::info FLW 1000 "Timing at the fast corner after the ECO, the new nets without wires:"
report_worst_slack -min
report_tns -min

# The router runs in a session of its own (flow/top/eco_route.tcl), which
# reads the global routes of the changed nets from this database: with the
# timing data still loaded, the trial session grew to 24.5 GB in the
# router's first pass on three threads (run top-eco-trial).
write_db $dir/eco_placed.odb
