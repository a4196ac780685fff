# =============================================================================
# top_eco.mk : ECO stage of the routed top, and its final database and GDS
# =============================================================================

# The ECO works on the router's output (flow/top/eco.sh): it extracts the
# routed wires, adds delay cells where hold misses in either mode as far as
# functional setup at the slow corner affords, and routes the changed nets
# again. Fill, the final database and the GDS are then made from the ECO's
# database in a flow variant of their own (results/.../eco), as gds-top
# makes them from the router's, and copied to build/ptt_top/eco/final.*,
# which sign-off reads. The stage lies in a make file of its own, so that
# the stamps of the stages before it do not depend on it.
#
# The router runs to its own end unless TOP_ECO_END_ITER names its last
# pass (counted from 0). Its first three passes leave routed nets alone and
# route the ECO's nets, and the later ones work on the markers left, which
# one pass alone left at 8,704 (run top-eco-rebuild). The first pass visits
# the whole die and took 27 minutes on 12 threads there, so the stage can
# take hours.
TOP_ECO_END_ITER ?=
TOP_ECO_WORK     := $(TOP_WORK)/eco
TOP_ECO_RESULTS  := $(TOP_WORK)/results/asap7/ptt_top/eco

TOP_ECO_STAMP = top-eco --after top-drt \
  --inputs $(TOP_COMMON) flow/top_eco.mk flow/top/eco.sh flow/top/eco_common.tcl \
  flow/top/clock_tune.tcl flow/top/clock_leaves.tcl flow/top/eco_extract.tcl flow/top/eco_vt.tcl flow/top/eco.tcl flow/top/eco_route.tcl flow/top/hold_cells.tcl flow/top/delay_cost.tcl \
  flow/top/eco_drc.tcl flow/top/drc_markers.txt \
  scripts/asap7_sta.tcl \
  flow/top/finish.tcl $(TILE_VIEWS)/final.gds $(TOP_ENV) \
  --env "TOP_DRT_THREADS=$(TOP_DRT_THREADS)" "TOP_ECO_END_ITER=$(TOP_ECO_END_ITER)" \
  --outputs $(TOP_ECO_WORK)/final.odb $(TOP_ECO_WORK)/final.gds $(TOP_ECO_WORK)/final.v

.PHONY: eco-top

eco-top: drt-top
	test -f $(TILE_VIEWS)/final.gds || { echo "missing tile GDS $(TILE_VIEWS)/final.gds"; exit 1; }
	$(STAGE) check $(TOP_ECO_STAMP) || { \
	  rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_WORK) && mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_WORK) && \
	  cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ECO_RESULTS)/5_1_grt.sdc && \
	  ECO_IN=$(TOP_RESULTS)/5_2_route.odb ECO_DIR=$(TOP_ECO_WORK) \
	    ECO_OUT=$(TOP_ECO_RESULTS)/5_2_route.odb ECO_SDC=$(CURDIR)/flow/sdc/ptt_top_func.sdc \
	    ECO_SHIFT_SDC=$(CURDIR)/flow/sdc/ptt_top_shift.sdc \
	    ECO_THREADS=$(TOP_DRT_THREADS) ECO_DRT_END_ITER=$(TOP_ECO_END_ITER) \
	    FLOW_HOME=$(FLOW_HOME) TILE_VIEWS=$(TILE_VIEWS) flow/top/eco.sh && \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc && \
	  RESULTS_DIR=$(TOP_ECO_RESULTS) FLOW_HOME=$(FLOW_HOME) TILE_VIEWS=$(TILE_VIEWS) \
	    openroad -threads 4 -no_init -exit flow/top/finish.tcl > $(TOP_ECO_WORK)/finish.log 2>&1 && \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-gds && \
	  cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_WORK)/final.odb && \
	  cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_WORK)/final.gds && \
	  cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_WORK)/final.v && \
	  $(STAGE) done $(TOP_ECO_STAMP); }
