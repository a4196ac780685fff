# =============================================================================
# Makefile : Tulle-PTT build
# =============================================================================

.DEFAULT_GOAL := help

include flow/tile.mk
include flow/top.mk
include flow/ci.mk
include flow/signoff.mk
include flow/release.mk

.PHONY: help
help:
	@echo "tile: tile synth-tile floorplan-tile gpl-tile place-tile cts-tile route-tile gds-tile views-tile check-tile-floorplan"
	@echo "top:  synth-top floorplan-top gpl-top place-top cts-top route-top gds-top check-top-floorplan"
	@echo "own sign-off scripts: signoff-scripts flat-timing check-targets"
	@echo "release: signoff (clean rebuild of both levels to GDS, signoff run on each, own scripts)"
