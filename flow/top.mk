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

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth-top: top-views
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# -----------------------------------------------------------------------------
# Floorplan, macros, pins, scan flops and power grid
# -----------------------------------------------------------------------------

floorplan-top: synth-top
	openroad -threads 4 -python -exit flow/top/floorplan.py $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)
	$(TOP_ORFS) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

gpl-top: floorplan-top
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/global_placed.odb

place-top: floorplan-top
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/global_placed.odb
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_WORK)/scan_chains.txt

check-top-floorplan:
	openroad -threads 4 -python -exit scripts/check_top_floorplan.py $(TOP_WORK)/placed.odb

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

.PHONY: cts-top route-top gds-top

cts-top: place-top
	$(TOP_ORFS) cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/cts.odb

# Detailed routing runs in a script of its own on a pinned thread count, and
# stops after the router's pass number TOP_DRT_END_ITER (counted from 0, so
# 1 runs two passes). Its first pass on the top took about two hours and
# left 43,254 markers (run top-route-second); a whole search did not
# fit a session, so the first full pass ends after two passes, and the
# markers left stand in the sign-off record.
TOP_DRT_THREADS  ?= 12
TOP_DRT_END_ITER ?= 1

route-top: cts-top
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/global_routed.odb
	mkdir -p $(TOP_WORK)/drt
	cd $(TOP_WORK)/drt && DRT_IN=$(TOP_RESULTS)/5_1_grt.odb DRT_OUT=$(TOP_RESULTS)/5_2_route.odb \
	  DRT_END_ITER=$(TOP_DRT_END_ITER) DRT_REPORT=$(TOP_WORK)/drt/route_drc.rpt \
	  openroad -threads $(TOP_DRT_THREADS) -no_init -exit $(CURDIR)/flow/top/detail_route.tcl \
	  > $(TOP_WORK)/drt/route.log 2>&1
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/routed.odb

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
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	RESULTS_DIR=$(TOP_RESULTS) FLOW_HOME=$(FLOW_HOME) TILE_VIEWS=$(TILE_VIEWS) \
	  openroad -threads 4 -no_init -exit flow/top/finish.tcl > $(TOP_WORK)/finish.log 2>&1
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_WORK)/final.v
