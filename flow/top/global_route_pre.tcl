# =============================================================================
# global_route_pre.tcl : scan enable fan-out, routing layers and capacity
# =============================================================================

# -----------------------------------------------------------------------------
# Scan enable fan-out
# -----------------------------------------------------------------------------

# The flow's SDC holds scan_en and test_mode at 0, so no repair before this
# point buffered their nets, and scan_en reached all 16,304 of its pins
# straight from the port. The case analysis is lifted for one repair of the
# design rules, which builds buffer trees on both nets, and the new cells are
# legalized.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

# The case analysis goes back on at once. Left off, the repairs on the global
# routes chased test-mode paths such as rst_n to trk_ready[3] through the
# reset bypass (-614.2 ps, run eco-both-modes).
set_case_analysis 0 [get_ports {scan_en test_mode}]

set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
if {$scan_enable_loads > 64} {
  utl::error FLW 971 "scan_en still drives $scan_enable_loads pins from its port."
}
utl::info FLW 972 "scan_en drives $scan_enable_loads pins from its port after repair."

# -----------------------------------------------------------------------------
# Routing layers and capacity
# -----------------------------------------------------------------------------

# The floorplan stores the platform's routing adjustment in the database, so
# the top's own is set again here. Horizontal demand peaks in the 11 um
# between the upper banks and the upper tiles, where the broadcast runs along
# the tiles' pin edges, while the die as a whole uses about a tenth of its
# tracks. On the top built on the stand-in views, the platform's 25%
# adjustment took all 30 extra rounds and an hour to clear that strip, and 15%
# took 8 rounds and 21 minutes. The adjustment is 15%, as in the tile.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
