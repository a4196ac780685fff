# =============================================================================
# eco_route.tcl : the router on the top after its ECO
# =============================================================================
# openroad -threads N -exit flow/top/eco_route.tcl, with
#   ECO_DIR          folder of the ECO stage
#   ROUTE_IN         database with the global routes of the changed nets
#                    (eco_placed.odb of flow/top/eco.tcl, or the clock
#                    tuning's)
#   ECO_OUT          database to write
#   ECO_DRT_END_ITER the router's last pass, counted from 0; unset or empty,
#                    the router runs to its own end
#
# The router leaves routed nets alone for its first three passes, which
# route the ECO's nets; later passes work on the markers that the first
# routing left. Without a last pass it stops once no marker is left, or
# after its 64 passes. An ECO's router can stop with DRT-1231 on a pin without an
# access point, on a net that the ECO did not touch. flow/top/eco.sh then
# lists the pins named in that error in ECO_DIR/access_pins.txt, and the
# wires of their nets are taken off here before the router runs again.

foreach name {ECO_DIR ROUTE_IN ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_route.tcl: $name is not set"
    exit 1
  }
}
set dir $::env(ECO_DIR)
read_db $::env(ROUTE_IN)

set block [ord::get_db_block]
if {[file exists $dir/access_pins.txt]} {
  set file [open $dir/access_pins.txt]
  set cleared 0
  while {[gets $file name] >= 0} {
    if {$name eq "" || [string match "#*" $name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 1001 "Pin $name of access_pins.txt is not in the database."
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  close $file
  utl::info FLW 1002 "$cleared nets on pins without access points lost their wires."
}

set last_pass {}
if {[info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne ""} {
  set last_pass [list -droute_end_iter $::env(ECO_DRT_END_ITER)]
}
detailed_route -output_drc $dir/route_drc.rpt {*}$last_pass -verbose 1
write_db $::env(ECO_OUT)
