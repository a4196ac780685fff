# =============================================================================
# eco_extract.tcl : extraction and endpoint lists of the routed top
# =============================================================================
# openroad -exit flow/top/eco_extract.tcl, with
#   ECO_IN        routed database (the router's output, before fill)
#   ECO_DIR       folder for this stage's files
#   ECO_CORNER    slow or fast, one corner a session
#   ECO_SDC       functional constraints of the top
#   ECO_SHIFT_SDC shift-mode constraints of the top
#   FLOW_HOME, TILE_VIEWS
#   ECO_REUSE_SPEF 1 where the database has the wires of the one that the
#                 last slow session extracted (a threshold swap changes no
#                 wire): the slow session then reads ECO_DIR/extracted.spef
#                 instead of extracting again
#
# First sessions of the ECO on the routed top (flow/top/eco.sh), the slow
# one first. The slow session extracts the routed wires once, writes
# ECO_DIR/extracted.spef, and lists the functional setup slack of every
# endpoint with less than SETUP_LIST_PS of it in ECO_DIR/setup_slack.txt,
# so that the hold ECO, which loads the fast corner alone, knows how much
# delay each endpoint affords. It also lists the endpoints that miss
# functional hold at the slow corner in ECO_DIR/hold_slack.txt: at a port
# path the derates on the tree's insertion can make hold worse at the slow
# corner than at the fast one (run top-rebuild). Each session then lists
# the endpoints that miss hold in shift mode at its corner in
# ECO_DIR/shift_hold_CORNER.txt. The slow session also lists the slew at
# every input pin at the slow corner in ECO_DIR/slow_slew.txt, the input
# slew at which the hold ECO prices a delay cell there. One corner a session: with both loaded,
# the generated axi_clk takes the slow corner's latency at the fast corner
# too (flow/top/clock_repair.tcl).

source [file dirname [info script]]/eco_common.tcl

eco_require ECO_IN ECO_DIR ECO_CORNER ECO_SDC ECO_SHIFT_SDC FLOW_HOME TILE_VIEWS
set dir $::env(ECO_DIR)
set corner $::env(ECO_CORNER)
if {$corner ni {slow fast}} {
  utl::error FLW 1142 "ECO_CORNER is $corner, not slow or fast."
}

eco_read_corner $corner
read_db $::env(ECO_IN)

# -----------------------------------------------------------------------------
# Extraction, slow session
# -----------------------------------------------------------------------------

set reuse [expr {[info exists ::env(ECO_REUSE_SPEF)] && $::env(ECO_REUSE_SPEF) eq "1"}]
if {$corner eq "slow" && !$reuse} {
  # Via resistances of the platform (setRC.tcl, in ohms), which the
  # technology LEF leaves out and the extraction reads from the technology.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $dir/extracted.spef
} elseif {![file readable $dir/extracted.spef]} {
  utl::error FLW 1143 "$dir/extracted.spef cannot be read: run the slow session first."
}
set spef $dir/extracted.spef

# -----------------------------------------------------------------------------
# Functional setup and hold, slow session
# -----------------------------------------------------------------------------

if {$corner eq "slow"} {
  eco_load_timing func $spef

  utl::info FLW 990 "Extracted timing of the routed top at the slow corner before the ECO:"
  report_worst_slack -max
  report_tns

  # An endpoint that is not listed has at least SETUP_LIST_PS of setup slack.
  set count [eco_list_endpoints $dir/setup_slack.txt max $::eco_setup_list_ps \
    "setup slack (ps) at the slow corner, extracted, endpoints under $::eco_setup_list_ps ps"]
  utl::info FLW 991 "$count endpoints under $::eco_setup_list_ps ps of setup slack listed."

  set count [eco_list_endpoints $dir/hold_slack.txt min $::eco_hold_margin_ps \
    "hold slack (ps) at the slow corner, extracted, endpoints under $::eco_hold_margin_ps ps"]
  utl::info FLW 1006 "$count endpoints under $::eco_hold_margin_ps ps of hold slack at the slow corner listed."

  # The slew at every input pin of a cell or macro at the slow corner, for
  # the price of a delay cell in front of it (flow/top/delay_cost.tcl).
  set out [open $dir/slow_slew.txt w]
  puts $out "# slew (ps) at the slow corner, extracted, every input pin of a cell or macro"
  set count 0
  foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} {
        puts $out "[get_full_name $pin] [format %.2f $slew]"
        incr count
      }
    }
  }
  close $out
  utl::info FLW 1175 "Slow-corner slews of $count input pins listed."

  eco_switch_mode shift $spef
} else {
  eco_load_timing shift $spef
}

# -----------------------------------------------------------------------------
# Shift-mode hold, both sessions
# -----------------------------------------------------------------------------

utl::info FLW 1144 "Extracted timing of the routed top in shift mode at the $corner corner before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns -min

set count [eco_list_endpoints $dir/shift_hold_$corner.txt min $::eco_hold_margin_ps \
  "hold slack (ps) in shift mode at the $corner corner, extracted, endpoints under $::eco_hold_margin_ps ps"]
utl::info FLW 1145 "$count endpoints under $::eco_hold_margin_ps ps of hold slack in shift mode at the $corner corner listed."
