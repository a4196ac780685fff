# =============================================================================
# ci.mk : stand-in top synthesis and the checks of CI
# =============================================================================

CI_TOP_WORK := $(CURDIR)/build/ptt_top_ci
CI_TOP_RESULTS := $(CI_TOP_WORK)/results/asap7/ptt_top/base

.PHONY: synth-top-ci check-reset-view ci

# The tile is not routed in CI, so its views are stand-ins made from the
# interface datasheet with the tile's port budgets.
synth-top-ci:
	python3 scripts/tile_standin.py $(CI_TOP_WORK)/standin
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(CI_TOP_WORK) \
	  TILE_VIEWS=$(CI_TOP_WORK)/standin \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" synth
	cp $(CI_TOP_RESULTS)/1_2_yosys.v $(CI_TOP_WORK)/synth.v

# -----------------------------------------------------------------------------
# Core reset view
# -----------------------------------------------------------------------------

check-reset-view:
	python3 scripts/check_reset_view.py

ci:
	bash scripts/ci.sh
