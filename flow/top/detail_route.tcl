# =============================================================================
# detail_route.tcl : detailed routing of the top in steps, one database each
# =============================================================================
# openroad -threads N -exit flow/top/detail_route.tcl, with
#   DRT_IN        database to start from (global route, or an earlier step)
#   DRT_OUT       database to write
#   DRT_END_ITER  the router's last pass, counted from 0
#   DRT_REPORT    marker report of this step
#
# The router's first pass on the top took 2 h 15 min on 8 threads, so the
# number of iterations is the caller's (flow/top.mk), and the database is
# written whatever markers remain. Liberty files are not needed for routing.

foreach name {DRT_IN DRT_OUT DRT_END_ITER DRT_REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "detail_route.tcl: $name is not set"
    exit 1
  }
}

read_db $::env(DRT_IN)

detailed_route \
  -output_drc $::env(DRT_REPORT) \
  -droute_end_iter $::env(DRT_END_ITER) \
  -verbose 1

write_db $::env(DRT_OUT)
