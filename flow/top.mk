# =============================================================================
# top.mk : physical flow of the top level
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow

TOP_WORK    := $(CURDIR)/build/ptt_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ptt_top/base

# The tile views are read from the tile flow unless another folder is named.
TILE_VIEWS ?= $(CURDIR)/build/ptt_tile

# The platform assigns DONT_USE_CELLS with '=', so the list must be given on
# the command line. DFFHQx4 is left out because it has no scan twin. The scan
# flops stay out of repair at the top, because each resize of one recomputes
# the 8,800-pin clock net before the tree, and repair_design then made no
# progress in 40 minutes.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  TILE_VIEWS=$(TILE_VIEWS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_VIEW_FILES = $(TILE_VIEWS)/ptt_tile.lef $(TILE_VIEWS)/ptt_tile_slow.lib \
  $(TILE_VIEWS)/ptt_tile_fast.lib

.PHONY: top-views synth-top floorplan-top gpl-top place-top check-top-floorplan

top-views:
	@for view in $(TOP_VIEW_FILES); do \
	  test -f $$view || { echo "missing tile view $$view"; exit 1; }; \
	done

# Inputs of every top stage, and the stamp arguments of each stage
# (flow/stage.mk). The tile views count by their content, wherever they lie.
TOP_COMMON := flow/top.mk flow/top/config.mk flow/common flow/sdc flow/tile/wire_rc.tcl \
  $(TOP_VIEW_FILES)
TOP_ENV    := --env "FLOW_HOME=$(FLOW_HOME)" "DONT_USE=$(TOP_DONT_USE)"

TOP_SYNTH_STAMP = top-synth --inputs $(TOP_COMMON) rtl/lib rtl/top $(TOP_ENV) \
  --outputs $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_WORK)/synth.v
TOP_FLOORPLAN_STAMP = top-floorplan --after top-synth \
  --inputs $(TOP_COMMON) flow/top/floorplan.py flow/top/pdn.tcl $(TOP_ENV) \
  --outputs $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc
TOP_PLACE_HOOKS := flow/top/global_place_pre.tcl flow/top/global_place.tcl \
  flow/top/detail_place.tcl flow/top/place_repair.tcl
TOP_GPL_STAMP = top-gpl --after top-floorplan --inputs $(TOP_COMMON) $(TOP_PLACE_HOOKS) $(TOP_ENV) \
  --outputs $(TOP_WORK)/global_placed.odb
TOP_PLACE_STAMP = top-place --after top-floorplan --inputs $(TOP_COMMON) $(TOP_PLACE_HOOKS) $(TOP_ENV) \
  --outputs $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Synthesis starts the level afresh: the stock flow's folders are emptied,
# so that none of its files is judged by its date. From the floorplan on,
# the stock flow's steps are called by their do- targets, which run the
# step without looking at file dates.
synth-top: top-views
	$(STAGE) check $(TOP_SYNTH_STAMP) || { \
	  rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects && \
	  $(TOP_ORFS) synth && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v && \
	  $(STAGE) done $(TOP_SYNTH_STAMP); }

# -----------------------------------------------------------------------------
# Floorplan, macros, pins, scan flops and power grid
# -----------------------------------------------------------------------------

floorplan-top: synth-top
	$(STAGE) check $(TOP_FLOORPLAN_STAMP) || { \
	  openroad -threads 4 -python -exit flow/top/floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_WORK) && \
	  $(TOP_ORFS) do-floorplan && \
	  cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb && \
	  $(STAGE) done $(TOP_FLOORPLAN_STAMP); }

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

gpl-top: floorplan-top
	$(STAGE) check $(TOP_GPL_STAMP) || { \
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/global_placed.odb && \
	  $(STAGE) done $(TOP_GPL_STAMP); }

place-top: floorplan-top
	$(STAGE) check $(TOP_PLACE_STAMP) || { \
	  $(TOP_ORFS) do-place && \
	  cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/global_placed.odb && \
	  cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb && \
	  $(STAGE) done $(TOP_PLACE_STAMP); }

check-top-floorplan:
	openroad -threads 4 -python -exit scripts/check_top_floorplan.py $(TOP_WORK)/placed.odb

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

.PHONY: cts-top grt-top drt-top route-top gds-top

# Detailed routing runs in a script of its own on a pinned thread count.
# It runs to the router's own end (no marker left, or its 64 passes) unless
# TOP_DRT_END_ITER names a last pass (counted from 0). On the placement of
# the frozen RTL it ended with no marker after eight passes in 39 minutes on
# 6 threads (run top-route-freeze); on the old placement the first pass
# alone took two hours. The router cannot go on from a routed database, so
# it is a stage of its own: a session that stops during it starts it again
# from the global route.
TOP_DRT_THREADS  ?= 12
TOP_DRT_END_ITER ?=

TOP_CTS_STAMP = top-cts --after top-place \
  --inputs $(TOP_COMMON) flow/top/cts.tcl flow/top/clock_tree.tcl flow/top/scan_order.tcl \
  flow/top/clock_repair.tcl scripts/check_scan_chains.py $(TOP_ENV) \
  --outputs $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_WORK)/scan_chains.txt
TOP_GRT_STAMP = top-grt --after top-cts \
  --inputs $(TOP_COMMON) flow/top/global_route_pre.tcl flow/top/global_route_post.tcl \
  flow/top/hold_cells.tcl scripts/asap7_sta.tcl $(TOP_ENV) \
  --outputs $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/route.guide
TOP_DRT_STAMP = top-drt --after top-grt --inputs $(TOP_COMMON) flow/top/detail_route.tcl $(TOP_ENV) \
  --env "TOP_DRT_THREADS=$(TOP_DRT_THREADS)" "TOP_DRT_END_ITER=$(TOP_DRT_END_ITER)" \
  --outputs $(TOP_RESULTS)/5_2_route.odb
TOP_ROUTE_STAMP = top-route --after top-drt --inputs $(TOP_COMMON) $(TOP_ENV) \
  --outputs $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
TOP_GDS_STAMP = top-gds --after top-route \
  --inputs $(TOP_COMMON) flow/top/finish.tcl flow/top/final_report.tcl flow/top/final_timing.tcl \
  $(TILE_VIEWS)/final.gds $(TOP_ENV) \
  --outputs $(TOP_WORK)/final.odb $(TOP_WORK)/final.gds $(TOP_WORK)/final.v

# The tree is built by the project's own script (flow/top/clock_tree.tcl),
# in place of the stock step.
cts-top: place-top
	$(STAGE) check $(TOP_CTS_STAMP) || { \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/cts.tcl RUN_LOG_NAME_STEM=4_1_cts && \
	  cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb && \
	  cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb && \
	  openroad -threads 1 -python -exit scripts/check_scan_chains.py $(TOP_RESULTS)/4_cts.odb \
	    $(TOP_RESULTS)/scan_chains.txt && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_WORK)/scan_chains.txt && \
	  $(STAGE) done $(TOP_CTS_STAMP); }

grt-top: cts-top
	$(STAGE) check $(TOP_GRT_STAMP) || { \
	  $(TOP_ORFS) do-5_1_grt && \
	  cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/global_routed.odb && \
	  $(STAGE) done $(TOP_GRT_STAMP); }

drt-top: grt-top
	$(STAGE) check $(TOP_DRT_STAMP) || { \
	  mkdir -p $(TOP_WORK)/drt && \
	  cd $(TOP_WORK)/drt && DRT_IN=$(TOP_RESULTS)/5_1_grt.odb DRT_OUT=$(TOP_RESULTS)/5_2_route.odb \
	    DRT_END_ITER=$(TOP_DRT_END_ITER) DRT_REPORT=$(TOP_WORK)/drt/route_drc.rpt \
	    openroad -threads $(TOP_DRT_THREADS) -no_init -exit $(CURDIR)/flow/top/detail_route.tcl \
	    > $(TOP_WORK)/drt/route.log 2>&1 && \
	  cd $(CURDIR) && $(STAGE) done $(TOP_DRT_STAMP); }

route-top: drt-top
	$(STAGE) check $(TOP_ROUTE_STAMP) || { \
	  $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/routed.odb && \
	  $(STAGE) done $(TOP_ROUTE_STAMP); }

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------

# The tile's GDS lies next to its views and is merged into the top's.
# flow/top/finish.tcl writes the final database, DEF and netlist in place of
# the stock final report, whose whole-die extraction and drop analysis
# sign-off does again. On the tile's database it wrote the same DEF and
# netlist as the stock report (diff, run top-route-second).
gds-top: route-top
	test -f $(TILE_VIEWS)/final.gds || { echo "missing tile GDS $(TILE_VIEWS)/final.gds"; exit 1; }
	$(STAGE) check $(TOP_GDS_STAMP) || { \
	  $(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  RESULTS_DIR=$(TOP_RESULTS) FLOW_HOME=$(FLOW_HOME) TILE_VIEWS=$(TILE_VIEWS) \
	    openroad -threads 4 -no_init -exit flow/top/finish.tcl > $(TOP_WORK)/finish.log 2>&1 && \
	  $(TOP_ORFS) do-gds && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb && \
	  cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds && \
	  cp $(TOP_RESULTS)/6_final.v $(TOP_WORK)/final.v && \
	  $(STAGE) done $(TOP_GDS_STAMP); }
