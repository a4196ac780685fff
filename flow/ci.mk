# =============================================================================
# ci.mk : stand-in top synthesis and the checks of CI
# =============================================================================

CI_TOP_WORK := $(CURDIR)/build/ptt_top_ci
CI_TOP_RESULTS := $(CI_TOP_WORK)/results/asap7/ptt_top/base

.PHONY: synth-top-ci check-reset-view check-capture check-capture-ci ci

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
# Core reset view and AXI clock in capture
# -----------------------------------------------------------------------------

check-reset-view:
	python3 scripts/check_reset_view.py

# NETLIST is a top netlist written after the floorplan's scan swap, such as
# build/ptt_top/eco/final.v.
check-capture:
	@test -n "$(NETLIST)" || { echo "usage: make check-capture NETLIST=top_netlist.v"; exit 2; }
	bash scripts/scan_shift/capture.sh $(NETLIST)

# CI has no top floorplan, so the scan swap runs alone on the CI synthesis.
check-capture-ci:
	SWAP_ODB=$(CI_TOP_RESULTS)/1_synth.odb SWAP_NETLIST=$(CI_TOP_WORK)/scan_swapped.v \
	  openroad -threads 1 -no_init -no_splash -exit scripts/scan_shift/swap_standin.tcl \
	  > $(CI_TOP_WORK)/scan_swap.log 2>&1 || { cat $(CI_TOP_WORK)/scan_swap.log; exit 1; }
	grep FLW-090 $(CI_TOP_WORK)/scan_swap.log
	CAPTURE_WORK=$(CI_TOP_WORK)/capture bash scripts/scan_shift/capture.sh $(CI_TOP_WORK)/scan_swapped.v

ci:
	bash scripts/ci.sh
