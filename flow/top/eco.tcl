# =============================================================================
# eco.tcl : hold ECO on the routed top, fast corner
# =============================================================================
# openroad -threads N -exit flow/top/eco.tcl, with
#   ECO_IN           routed database (the router's output, before fill)
#   ECO_DIR          folder of this stage: extracted.spef and the endpoint
#                    lists of flow/top/eco_extract.tcl, and this session's
#                    files
#   ECO_SDC          functional constraints of the top
#   ECO_SHIFT_SDC    shift-mode constraints of the top
#   FLOW_HOME, TILE_VIEWS
#
# The routed top of run top-route-third missed hold at 1,617 endpoints at the
# fast corner (sign-off, func), most of them scan inputs whose chain
# neighbour hangs on another branch of the tree (review finding S11). Since
# then hold is repaired on the global routes in both modes
# (flow/top/global_route_post.tcl), and this ECO mends what the routed wires
# leave. Each endpoint that misses functional hold at the fast corner by
# more than -HOLD_MARGIN_PS gets delay cells (HB1 to HB4) in front of its
# pin, one a round, as long as the functional setup slack that the slow
# session listed for it affords their delay at the slow corner with
# SETUP_GUARD_PS left. Each cell is priced at both corners from the Liberty
# tables at the slew and load of the pin where it goes
# (flow/top/delay_cost.tcl): the slow corner's slew from the slow session's
# list, the fast corner's from this session's timer, and behind a cell
# that the ECO put there, that cell's output transition. A track input
# register takes SLVT delay cells only. The endpoints that the other
# sessions list as missing hold (func at the slow corner, shift at both)
# get enough for those misses too, and are visited even where functional
# hold at the fast corner is met (run top-rebuild; the shift hold at
# axi_awvalid of run top-eco-first). Endpoints that cannot afford it are
# listed and left.
#
# Only the new cells are legalized: every other cell is held in place. The
# nets whose loads moved lose their wires, and the global router (in its
# incremental mode) routes them and the new nets again. The database is
# written as ECO_DIR/eco_placed.odb for the router (flow/top/eco_route.tcl).

source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/hold_cells.tcl
source [file dirname [info script]]/delay_cost.tcl

eco_require ECO_IN ECO_DIR ECO_SDC ECO_SHIFT_SDC FLOW_HOME TILE_VIEWS
set dir $::env(ECO_DIR)
if {![file readable $dir/extracted.spef]} {
  utl::error FLW 993 "$dir/extracted.spef cannot be read: run flow/top/eco_extract.tcl first."
}

set hold_margin_ps $::eco_hold_margin_ps
# A delay cell gives hold at the slow corner about this many times what it
# gives at the fast one: the Liberty ratios of the delay cells (1.56 to
# 1.89) under the early derate of 0.95, taken low. This counts only
# towards the listed hold misses at the slow corner, never towards setup.
set slow_gain 1.45
# Setup slack that a delay cell leaves at the slow corner, for what its
# price leaves out: the slew that it gives the endpoint, and a longer wire
# where the legalizer moves it further than the price assumes. The cell
# sits on the endpoint's pin, so the net that it takes over keeps its route.
# This session's timer came within 0.2 ps of sign-off's at the worst setup
# and hold endpoints (runs top-rebuild-25 and top-signoff-25).
set setup_guard_ps 4.0
# The track input registers get a hold margin and a setup guard of their
# own. Their window is narrow: at u_track_ingress.input_word[157] of this
# build the slow session lists 100.2 ps of setup slack and the fast timer
# -38.3 ps of hold, and an SLVT delay cell takes about 2.3 ps at SS for
# each ps that it gives at FF. With the margin of 5 ps and the guard of
# 4 ps no register of the 247 that missed hold could take its second cell
# (first trial of run top-eco-cost); with 2 ps each the window holds both.
# The legalizer moved the new cells 4.2 um at most there (1.2 um on
# average), which the price's wire allowance of 4 um covers.
set track_hold_margin_ps 2.0
set track_setup_guard_ps 2.0
set rounds 6

# -----------------------------------------------------------------------------
# Lists of the other sessions
# -----------------------------------------------------------------------------

# The lists are read before the design, so that a bad one stops the session
# at once.
set setup_slack [eco_read_list $dir/setup_slack.txt]
set slow_hold [eco_read_list $dir/hold_slack.txt]
set shift_slow_hold [eco_read_list $dir/shift_hold_slow.txt]
set shift_fast_hold [eco_read_list $dir/shift_hold_fast.txt]
set slow_slew [eco_read_list $dir/slow_slew.txt]
utl::info FLW 1176 "Slow-corner slews of [dict size $slow_slew] input pins read."
delay_cost::read_corner slow
delay_cost::read_corner fast
utl::info FLW 1008 "Before the ECO, [dict size $slow_hold] endpoints miss hold at the slow corner, and in shift mode [dict size $shift_slow_hold] at the slow corner and [dict size $shift_fast_hold] at the fast one."

# Each listed miss with the hold that a ps of delay at the fast corner
# gives there
set listed [list $slow_hold $slow_gain $shift_slow_hold $slow_gain $shift_fast_hold 1.0]

# The delay at the fast corner that an endpoint still needs for its listed
# misses, after added ps of it
proc listed_need {listed name added margin} {
  set need 0.0
  foreach {slack_of gain} $listed {
    if {[dict exists $slack_of $name]} {
      set need [expr {max($need, ($margin - [dict get $slack_of $name]) / $gain - $added)}]
    }
  }
  return $need
}

eco_read_corner fast
read_db $::env(ECO_IN)
eco_load_timing func $dir/extracted.spef

utl::info FLW 994 "Extracted timing of the routed top at the fast corner before the ECO:"
report_worst_slack -min
report_tns -min

# -----------------------------------------------------------------------------
# Prices of the delay cells
# -----------------------------------------------------------------------------

# The track input registers: the endpoints of the paths from trk_* inputs
set track_endpoints [dict create]
foreach path [find_timing_paths -from [get_ports {trk_data* trk_valid*}] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] {
  dict set track_endpoints [get_full_name [get_property $path endpoint]] 1
}
utl::info FLW 1177 "[dict size $track_endpoints] track input registers take SLVT delay cells only."

# The input capacitance (fF) of the pin behind a new delay cell
proc pin_load {pin} {
  set inst [get_cells -of_objects $pin]
  set lib_pin [get_lib_pins -quiet */[get_property $inst ref_name]/[get_property $pin lib_pin_name]]
  if {$lib_pin eq ""} {
    utl::error FLW 1178 "No Liberty pin for [get_full_name $pin]."
  }
  return [get_property [lindex $lib_pin 0] capacitance]
}

# The slew at a pin at the slow corner: the output transition of the last
# delay cell that the ECO put in front of it, else the slow session's list.
# A pin missing from both is priced at the slew limit (320 ps), and counted.
set slow_slew_after [dict create]
set slew_unlisted 0
proc slow_pin_slew {name} {
  if {[dict exists $::slow_slew_after $name]} {
    return [dict get $::slow_slew_after $name]
  }
  if {[dict exists $::slow_slew $name]} {
    return [dict get $::slow_slew $name]
  }
  incr ::slew_unlisted
  return 320.0
}

# {input_slew load} at the slow and the fast corner for a new delay cell in
# front of a pin
proc cell_inputs {pin name} {
  set load [pin_load $pin]
  set fast [get_property $pin slew_min]
  if {![string is double -strict $fast]} {
    utl::error FLW 1179 "No fast-corner slew at [get_full_name $pin]."
  }
  return [list [list [slow_pin_slew $name] $load] [list $fast $load]]
}

# The delay cell that now drives a pin, by its name in the database
# (insert_buffer appends a number to the name that it is given)
proc driver_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  utl::error FLW 1189 "No driver of [get_full_name $pin] after its delay cell."
}

# Every delay cell that the ECO adds, with the price that it was given
set priced [open $dir/eco_cells.txt w]
set new_cells {}
puts $priced "# delay cells of flow/top/eco.tcl: cell, master, pin, endpoint, slow slew in (ps), load (fF), hold at FF (ps), setup at SS (ps), budget left (ps)"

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
set cells 0
set spent [dict create]
set added [dict create]
set touched [dict create]
set unmendable [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $hold_margin_ps]
  # Endpoints that miss hold at the fast corner, with their slack there,
  # then the listed ones that the delay added so far leaves short
  set todo {}
  set seen [dict create]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    dict set seen $name 1
    lappend todo [list $pin $name [get_property $path slack]]
  }
  foreach {slack_of gain} $listed {
    foreach name [dict keys $slack_of] {
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set before [expr {[dict exists $added $name] ? [dict get $added $name] : 0.0}]
      if {[listed_need $listed $name $before $hold_margin_ps] <= 0} continue
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        if {[get_ports -quiet $name] eq ""} {
          utl::error FLW 1009 "Listed endpoint $name is not in the design."
        }
        dict set unmendable $name "output port"
        continue
      }
      lappend todo [list $pin $name $hold_margin_ps]
    }
  }
  set inserted 0
  foreach entry $todo {
    lassign $entry pin name slack
    if {[get_property $pin is_port]} {
      dict set unmendable $name "output port"
      continue
    }
    set track [dict exists $track_endpoints $name]
    set margin [expr {$track ? $track_hold_margin_ps : $hold_margin_ps}]
    set guard [expr {$track ? $track_setup_guard_ps : $setup_guard_ps}]
    if {$slack == $hold_margin_ps} {
      set slack $margin
    }
    set before [expr {[dict exists $added $name] ? [dict get $added $name] : 0.0}]
    set need [expr {max($margin - $slack, [listed_need $listed $name $before $margin])}]
    if {$need <= 0} continue
    set budget [expr {([dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $::eco_setup_list_ps)
                      - $guard - ([dict exists $spent $name] ? [dict get $spent $name] : 0.0)}]
    lassign [cell_inputs $pin $name] slow fast
    set allowed [expr {$track ? $delay_cost::track_cells : $delay_cost::cells}]
    set choice [delay_cost::choose $need $budget $slow $fast $allowed]
    if {$choice eq ""} {
      dict set unmendable $name [format "needs %.1f ps, setup affords %.1f ps at the slow corner" $need $budget]
      continue
    }
    lassign $choice cell delay cost slow_out
    dict set touched [insert_delay_cell $pin $cell eco_hold_[incr cells]] 1
    set cell_name [driver_name $pin]
    dict set spent $name [expr {([dict exists $spent $name] ? [dict get $spent $name] : 0.0) + $cost}]
    dict set added $name [expr {$before + $delay}]
    dict set slow_slew_after $name $slow_out
    puts $priced [format "%s %s %s %s %.1f %.2f %.1f %.1f %.1f" $cell_name $cell $name $name {*}$slow $delay $cost [expr {$budget - $cost}]]
    lappend new_cells [list $cell_name $cell $name {*}$slow $cost [expr {$budget - $cost}]]
    incr inserted
  }
  utl::info FLW 997 "Round $round: [llength $paths] endpoints under $hold_margin_ps ps of hold slack at the fast corner, [expr {[llength $todo] - [llength $paths]}] more listed, $inserted delay cells added."
  if {$inserted == 0} break
}
# -----------------------------------------------------------------------------
# Delay cells off the setup path
# -----------------------------------------------------------------------------

# An endpoint that misses hold and whose setup slack affords no delay cell
# at its pin can still take one in front of the last cell of its hold path,
# on the input that the hold path enters, where the setup path runs
# through another input. On the top of run top-eco-ports the east merge's
# u_east.out_data[5] missed hold by 7.7 ps through a four-cell bypass from
# a concentrator while its setup path had 20 levels. The setup slack
# through that input at the slow corner is taken as the endpoint's own
# plus 1.5 times the difference that this session finds at the fast corner
# (the slow corner's cell delays are 1.6 to 2 times the fast ones).
set side_ratio 1.5
set side_cells 0
dict for {name reason} $unmendable {
  if {$reason eq "output port"} continue
  set pin [sta::find_pin $name]
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} continue
  set need [expr {$hold_margin_ps - [get_property $path slack]}]
  if {$need <= $hold_margin_ps} continue
  set points [get_property $path points]
  if {[llength $points] < 4} continue
  set side [get_property [lindex $points end-2] pin]
  if {[get_property $side is_port] || [get_property $side direction] ne "input"} continue
  # Each search frees the paths of the one before.
  set own [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $own]} continue
  set own_slack [get_property [lindex $own 0] slack]
  set through [find_timing_paths -through $side -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $through]} continue
  set gain [expr {[get_property [lindex $through 0] slack] - $own_slack}]
  # Delay cells that the rounds put on the endpoint's pin lie on both paths.
  set setup [expr {([dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $::eco_setup_list_ps)
                   - ([dict exists $spent $name] ? [dict get $spent $name] : 0.0)}]
  set budget [expr {$setup + $side_ratio * $gain - $setup_guard_ps}]
  set side_name [get_full_name $side]
  lassign [cell_inputs $side $side_name] slow fast
  set allowed [expr {[dict exists $track_endpoints $name] ? $delay_cost::track_cells : $delay_cost::cells}]
  set choice [delay_cost::choose $need $budget $slow $fast $allowed]
  if {$choice eq ""} {
    dict set unmendable $name "$reason; off the setup path at $side_name, [format %.1f $budget] ps"
    continue
  }
  lassign $choice cell delay cost
  dict set touched [insert_delay_cell $side $cell eco_hold_side_[incr side_cells]] 1
  set cell_name [driver_name $side]
  puts $priced [format "%s %s %s %s %.1f %.2f %.1f %.1f %.1f" $cell_name $cell $side_name $name {*}$slow $delay $cost [expr {$budget - $cost}]]
  lappend new_cells [list $cell_name $cell $name {*}$slow $cost [expr {$budget - $cost}]]
  incr cells
  set after [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set now [expr {[llength $after] ? [format %.2f [get_property [lindex $after 0] slack]] : "none"}]
  dict set unmendable $name "$reason; [lindex $choice 0] at [get_full_name $side] (setup there about [format %.1f [expr {$budget + $setup_guard_ps}]] ps; hold slack now $now ps, new net unrouted)"
}
utl::info FLW 1173 "$side_cells delay cells off the setup path."
close $priced
utl::info FLW 1180 "$slew_unlisted delay cells priced at the slew limit, their pin not in the slow session's list."
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max $hold_margin_ps]

set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
foreach path [lrange $paths 0 9] {
  utl::info FLW 1174 "Under the margin: [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]] ps."
}
utl::info FLW 998 "$cells delay cells added; [dict size $unmendable] endpoints left; worst hold slack $worst ps before legalization."

set out [open $dir/unmended.txt w]
puts $out "# endpoints that keep a hold miss after the ECO, and why"
dict for {name reason} $unmendable {
  puts $out "$name $reason"
}
close $out

# -----------------------------------------------------------------------------
# V1 blockages at the DRC markers
# -----------------------------------------------------------------------------

# flow/top/eco_drc.tcl lays V1 blockages round the own pin cuts of the cell
# at each listed marker; the router's repair passes move the access via
# that breaks the deck's corner rule there. No wire is taken off.
source [file dirname [info script]]/eco_drc.tcl
set drc_nets [eco_drc::mend $block [file dirname [info script]]/drc_markers.txt $dir/drc_blockages.txt]
foreach name $drc_nets {
  dict set touched $name 1
}
utl::info FLW 1187 "[llength [$block getObstructions]] blockages in the database after the DRC marker step."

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

# Each new cell priced again with the wire to its loads as legalized in
# place of the allowance, for the log: the endpoints whose budget the
# legalized wires would overrun are listed in ECO_DIR/eco_reprice.txt.
set left_of [dict create]
set excess_of [dict create]
foreach entry $new_cells {
  lassign $entry cell_name master endpoint slew load cost left
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1181 "Delay cell $cell_name is not in the database."
  }
  set out [$inst findITerm Y]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length 0
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    set length [expr {max($length, abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x)
                                 + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y))}]
  }
  set um [ord::dbu_to_microns $length]
  set wire [expr {$um * 0.173}]
  set cost_now [lindex [delay_cost::cell_delay slow $master $slew [expr {$load + $wire - $delay_cost::wire_ff}]] 0]
  dict set left_of $endpoint $left
  dict set excess_of $endpoint [expr {([dict exists $excess_of $endpoint] ? [dict get $excess_of $endpoint] : 0.0) + $cost_now - $cost}]
}
set out [open $dir/eco_reprice.txt w]
puts $out "# endpoints whose delay cells, priced again with their legalized wires, take more than the budget and guard left: endpoint, extra setup (ps), budget left (ps)"
set over 0
dict for {endpoint excess} $excess_of {
  set guard [expr {[dict exists $track_endpoints $endpoint] ? $track_setup_guard_ps : $setup_guard_ps}]
  if {$excess > [dict get $left_of $endpoint] + $guard} {
    puts $out [format "%s %.1f %.1f" $endpoint $excess [dict get $left_of $endpoint]]
    incr over
  }
}
close $out
utl::info FLW 1182 "[llength $new_cells] delay cells priced again with their legalized wires: $over endpoints over their budget and guard."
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

# Shift mode on the same wires, for the log
eco_switch_mode shift $dir/extracted.spef
utl::info FLW 1146 "Timing in shift mode at the fast corner after the ECO, the new nets without wires:"
report_worst_slack -min
report_tns -min
