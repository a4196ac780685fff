# =============================================================================
# tile.mk : physical flow of the sector tile
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow

TILE_WORK    := $(CURDIR)/build/ptt_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/ptt_tile/base

# The platform assigns DONT_USE_CELLS with '=', so the list must be given on
# the command line. DFFHQx4 is left out because it has no scan twin, and
# SDFH stays free, so that placement repair can size the scan flops.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile synth-tile floorplan-tile gpl-tile place-tile cts-tile route-tile gds-tile \
  eco-tile views-tile check-tile-floorplan

tile: views-tile

# Inputs of every tile stage, and the stamp arguments of each stage
TILE_COMMON := flow/tile.mk flow/tile/config.mk flow/common flow/sdc flow/tile/wire_rc.tcl
TILE_ENV    := --env "FLOW_HOME=$(FLOW_HOME)" "DONT_USE=$(TILE_DONT_USE)"

TILE_SYNTH_STAMP = tile-synth --inputs $(TILE_COMMON) rtl/tile $(TILE_ENV) \
  --outputs $(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc $(TILE_WORK)/synth.v
TILE_FLOORPLAN_STAMP = tile-floorplan --after tile-synth \
  --inputs $(TILE_COMMON) flow/tile/floorplan.py flow/tile/pdn.tcl $(TILE_ENV) \
  --outputs $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc
TILE_GPL_STAMP = tile-gpl --after tile-floorplan --inputs $(TILE_COMMON) $(TILE_ENV) \
  --outputs $(TILE_WORK)/global_placed.odb
TILE_PLACE_STAMP = tile-place --after tile-floorplan --inputs $(TILE_COMMON) $(TILE_ENV) \
  --outputs $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_WORK)/scan_chains.txt
TILE_CTS_STAMP = tile-cts --after tile-place \
  --inputs $(TILE_COMMON) flow/tile/cts_repair.tcl $(TILE_ENV) \
  --outputs $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc
TILE_ROUTE_STAMP = tile-route --after tile-cts \
  --inputs $(TILE_COMMON) flow/tile/fastroute.tcl $(TILE_ENV) \
  --outputs $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc
TILE_GDS_STAMP = tile-gds --after tile-route --inputs $(TILE_COMMON) $(TILE_ENV) \
  --outputs $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc
TILE_ECO_STAMP = tile-eco --after tile-gds --inputs $(TILE_COMMON) flow/tile/eco.tcl $(TILE_ENV) \
  --outputs $(TILE_WORK)/final.odb $(TILE_WORK)/final.gds $(TILE_WORK)/final.v
TILE_VIEWS_STAMP = tile-views --after tile-eco --inputs $(TILE_COMMON) flow/tile/views.tcl $(TILE_ENV) \
  --outputs $(TILE_WORK)/ptt_tile.lef $(TILE_WORK)/ptt_tile_slow.lib \
  $(TILE_WORK)/ptt_tile_fast.lib $(TILE_WORK)/ptt_tile_typ.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Synthesis starts the level afresh: the stock flow's folders are emptied,
# so that none of its files is judged by its date.
synth-tile:
	$(STAGE) check $(TILE_SYNTH_STAMP) || { \
	  rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects && \
	  $(TILE_ORFS) synth && \
	  cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_WORK)/synth.v && \
	  $(STAGE) done $(TILE_SYNTH_STAMP); }

# -----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# -----------------------------------------------------------------------------

# From here on the stock flow's steps are called by their do- targets,
# which run the step without looking at file dates.
floorplan-tile: synth-tile
	$(STAGE) check $(TILE_FLOORPLAN_STAMP) || { \
	  openroad -python -exit flow/tile/floorplan.py $(TILE_RESULTS)/1_synth.odb $(TILE_WORK) && \
	  $(TILE_ORFS) do-floorplan && \
	  cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_WORK)/floorplan.odb && \
	  $(STAGE) done $(TILE_FLOORPLAN_STAMP); }

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

gpl-tile: floorplan-tile
	$(STAGE) check $(TILE_GPL_STAMP) || { \
	  $(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  cp $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_WORK)/global_placed.odb && \
	  $(STAGE) done $(TILE_GPL_STAMP); }

place-tile: floorplan-tile
	$(STAGE) check $(TILE_PLACE_STAMP) || { \
	  $(TILE_ORFS) do-place && \
	  cp $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/placed.odb && \
	  cp $(TILE_RESULTS)/scan_chains.txt $(TILE_WORK)/scan_chains.txt && \
	  $(STAGE) done $(TILE_PLACE_STAMP); }

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

cts-tile: place-tile
	$(STAGE) check $(TILE_CTS_STAMP) || { \
	  $(TILE_ORFS) do-cts && \
	  cp $(TILE_RESULTS)/4_cts.odb $(TILE_WORK)/cts.odb && \
	  $(STAGE) done $(TILE_CTS_STAMP); }

route-tile: cts-tile
	$(STAGE) check $(TILE_ROUTE_STAMP) || { \
	  $(TILE_ORFS) do-route && \
	  cp $(TILE_RESULTS)/5_1_grt.odb $(TILE_WORK)/global_routed.odb && \
	  cp $(TILE_RESULTS)/5_route.odb $(TILE_WORK)/routed.odb && \
	  $(STAGE) done $(TILE_ROUTE_STAMP); }

# -----------------------------------------------------------------------------
# Final database, GDS and views
# -----------------------------------------------------------------------------

gds-tile: route-tile
	$(STAGE) check $(TILE_GDS_STAMP) || { \
	  $(TILE_ORFS) do-finish && $(TILE_ORFS) do-gds && \
	  cp $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/final.odb && \
	  cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/final.gds && \
	  cp $(TILE_RESULTS)/6_final.v $(TILE_WORK)/final.v && \
	  $(STAGE) done $(TILE_GDS_STAMP); }

# -----------------------------------------------------------------------------
# ECO on the routed database
# -----------------------------------------------------------------------------

TILE_ECO := $(TILE_WORK)/results/asap7/ptt_tile/eco

eco-tile: gds-tile
	$(STAGE) check $(TILE_ECO_STAMP) || { \
	  mkdir -p $(TILE_ECO) && \
	  cp $(TILE_RESULTS)/6_1_fill.odb $(TILE_ECO)/6_0_eco.odb && \
	  cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_ECO)/6_0_eco.sdc && \
	  cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_ECO)/6_1_fill.sdc && \
	  $(TILE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	  $(TILE_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  cp $(TILE_ECO)/6_final.odb $(TILE_WORK)/final.odb && \
	  cp $(TILE_ECO)/6_final.gds $(TILE_WORK)/final.gds && \
	  cp $(TILE_ECO)/6_final.v $(TILE_WORK)/final.v && \
	  $(STAGE) done $(TILE_ECO_STAMP); }

# Each corner is written in a session of its own, from the ECO database.
TILE_VIEW_RUN = TILE_VIEW_DIR=$(TILE_WORK) $(TILE_ORFS) FLOW_VARIANT=eco run \
  RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl

views-tile: eco-tile
	$(STAGE) check $(TILE_VIEWS_STAMP) || { \
	  TILE_VIEW_CORNER=slow $(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=views_slow && \
	  TILE_VIEW_CORNER=fast $(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=views_fast && \
	  TILE_VIEW_CORNER=typ $(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=views_typ && \
	  $(STAGE) done $(TILE_VIEWS_STAMP); }

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

# The chain is stitched after detailed placement, so it is traced only from
# the placed database on.
TILE_CHECK_ODB  ?= $(TILE_WORK)/placed.odb
TILE_CHECK_ARGS ?= $(if $(filter %global_placed.odb %floorplan.odb,$(TILE_CHECK_ODB)),,--chain)

check-tile-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(TILE_CHECK_ARGS) $(TILE_CHECK_ODB)
