# =============================================================================
# Makefile : Tulle-PTT build
# =============================================================================

.DEFAULT_GOAL := help

include flow/stage.mk
include flow/tile.mk
include flow/top.mk
include flow/top_eco.mk
include flow/ci.mk
include flow/signoff.mk
include flow/release.mk
include flow/views.mk

.PHONY: help
help:
	@echo "tile: tile synth-tile floorplan-tile gpl-tile place-tile cts-tile route-tile gds-tile eco-tile views-tile check-tile-floorplan"
	@echo "top:  synth-top floorplan-top gpl-top place-top cts-top grt-top drt-top route-top gds-top eco-top check-top-floorplan"
	@echo "stages run only when the content of their inputs changed (flow/stage.mk); make stage-drop STAGE_NAME=... runs one again"
	@echo "own sign-off scripts: signoff-scripts flat-timing check-targets"
	@echo "hand-off: views (build/handoff), tile-top-timing, check-tile-gds, check-model-arcs"
	@echo "release: signoff (both levels to GDS, stage by stage, signoff run on each, own scripts; signoff-clean empties the build first)"
