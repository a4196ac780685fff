# =============================================================================
# detail_route.tcl : detailed routing of the top
# =============================================================================
# openroad -threads N -exit flow/top/detail_route.tcl, with
#   DRT_IN        database to start from (the global route)
#   DRT_OUT       database to write
#   DRT_END_ITER  the router's last pass, counted from 0; empty, the router
#                 runs to its own end
#   DRT_REPORT    marker report
#
# The database is written whatever markers remain, and sign-off judges them.
# Liberty files are not needed for routing.

foreach name {DRT_IN DRT_OUT DRT_END_ITER DRT_REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "detail_route.tcl: $name is not set"
    exit 1
  }
}

read_db $::env(DRT_IN)

set last_pass {}
if {$::env(DRT_END_ITER) ne ""} {
  set last_pass [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route -output_drc $::env(DRT_REPORT) {*}$last_pass -verbose 1

write_db $::env(DRT_OUT)
