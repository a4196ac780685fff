# =============================================================================
# views.mk : hand-off views, tile-to-top timing, tile GDS check
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow

# Final databases of both levels (final.odb, final.gds and final.v beside
# each other), their scan chain lists, the tile's timing views that the top
# was built with, and the hand-off folder
VIEWS_TILE_FINAL  ?= $(CURDIR)/build/ptt_tile/final
VIEWS_TOP_FINAL   ?= $(CURDIR)/build/ptt_top/eco/final
VIEWS_TILE_CHAINS ?= $(CURDIR)/build/ptt_tile/scan_chains.txt
VIEWS_TOP_CHAINS  ?= $(CURDIR)/build/ptt_top/scan_chains.txt
VIEWS_TILE_LIBS   ?= $(CURDIR)/build/ptt_tile
HANDOFF           ?= $(CURDIR)/build/handoff
VIEWS_THREADS     ?= 4
KLAYOUT_PYTHON    ?= $(or $(PYTHON_EXE),python3)

# Process corners and the tile's view names for them
VIEWS_CORNERS  := SS TT FF
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typ
VIEW_CORNER_FF := fast
VIEW_MODELS    := $(foreach mode,func shift,$(addprefix $(mode)-,$(VIEWS_CORNERS)))
VIEWS_FOLDERS  := gds verilog lef lib spef sdc scan

VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) HANDOFF=$(HANDOFF) \
  openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit

.PHONY: views views-files views-models check-tile-gds check-model-arcs

views: views-models views-level-tile
	$(MAKE) --no-print-directory check-tile-gds HANDOFF=$(HANDOFF)
	$(MAKE) --no-print-directory check-model-arcs HANDOFF=$(HANDOFF)
	cd $(HANDOFF) && find $(VIEWS_FOLDERS) -type f | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# -----------------------------------------------------------------------------
# GDS, netlists and scan chains
# -----------------------------------------------------------------------------

# The top's GDS already holds the tile's, merged by the top flow.
views-files:
	for file in $(VIEWS_TILE_FINAL).odb $(VIEWS_TILE_FINAL).gds $(VIEWS_TILE_FINAL).v \
	            $(VIEWS_TOP_FINAL).odb $(VIEWS_TOP_FINAL).gds $(VIEWS_TOP_FINAL).v \
	            $(VIEWS_TILE_CHAINS) $(VIEWS_TOP_CHAINS) \
	            $(foreach corner,slow typ fast,$(VIEWS_TILE_LIBS)/ptt_tile_$(corner).lib); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	rm -rf $(addprefix $(HANDOFF)/,$(VIEWS_FOLDERS) MANIFEST)
	mkdir -p $(addprefix $(HANDOFF)/,$(VIEWS_FOLDERS) logs)
	cp $(VIEWS_TILE_FINAL).gds $(HANDOFF)/gds/ptt_tile.gds
	cp $(VIEWS_TOP_FINAL).gds $(HANDOFF)/gds/ptt_top.gds
	cp $(VIEWS_TILE_FINAL).v $(HANDOFF)/verilog/ptt_tile.v
	cp $(VIEWS_TOP_FINAL).v $(HANDOFF)/verilog/ptt_top.v
	cp $(VIEWS_TILE_CHAINS) $(HANDOFF)/scan/ptt_tile_chains.txt
	cp $(VIEWS_TOP_CHAINS) $(HANDOFF)/scan/ptt_top_chains.txt

# -----------------------------------------------------------------------------
# Parasitics and abstracts
# -----------------------------------------------------------------------------

# One extraction a level, copied under the name of each corner
views-level-%: views-files
	VIEW_ODB=$(VIEWS_$(if $(filter tile,$*),TILE,TOP)_FINAL).odb \
	VIEW_SPEF=$(HANDOFF)/spef/ptt_$*_SS.spef VIEW_LEF=$(HANDOFF)/lef/ptt_$*.lef \
	  $(VIEWS_OPENROAD) flow/views/level.tcl > $(HANDOFF)/logs/level_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/level_$*.log; exit 1; }
	cp $(HANDOFF)/spef/ptt_$*_SS.spef $(HANDOFF)/spef/ptt_$*_TT.spef
	cp $(HANDOFF)/spef/ptt_$*_SS.spef $(HANDOFF)/spef/ptt_$*_FF.spef

# -----------------------------------------------------------------------------
# Timing models and constraints of the top
# -----------------------------------------------------------------------------

# One session a corner and mode. The model sessions delete the generated
# clock, so the hand-off SDC of each mode is written by a session of its own.
views-models: $(addprefix views-model-,$(VIEW_MODELS)) views-sdc-func views-sdc-shift

views-model-%: views-level-top
	VIEW_MODE=$(word 1,$(subst -, ,$*)) VIEW_CORNER=$(VIEW_CORNER_$(word 2,$(subst -, ,$*))) \
	VIEW_ODB=$(VIEWS_TOP_FINAL).odb VIEW_TILE_LIBS=$(VIEWS_TILE_LIBS) \
	  $(VIEWS_OPENROAD) flow/views/top_model.tcl > $(HANDOFF)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/model_$*.log; exit 1; }

views-sdc-%: views-level-top
	VIEW_MODE=$* VIEW_CORNER=slow VIEW_ODB=$(VIEWS_TOP_FINAL).odb VIEW_TILE_LIBS=$(VIEWS_TILE_LIBS) \
	  $(VIEWS_OPENROAD) flow/views/top_sdc.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/sdc_$*.log; exit 1; }

# Every port bit timed in shift has the same kinds of arc in func.
check-model-arcs:
	python3 scripts/check_model_arcs.py --lib-dir $(HANDOFF)/lib \
	  > $(HANDOFF)/logs/check_model_arcs.txt 2>&1; \
	  status=$$?; cat $(HANDOFF)/logs/check_model_arcs.txt; exit $$status

# -----------------------------------------------------------------------------
# One tile cell in the top GDS
# -----------------------------------------------------------------------------

# Reads the hand-off GDS, so views come first.
check-tile-gds:
	$(KLAYOUT_PYTHON) scripts/check_tile_gds.py --top-gds $(HANDOFF)/gds/ptt_top.gds \
	  --tile-gds $(HANDOFF)/gds/ptt_tile.gds > $(HANDOFF)/logs/check_tile_gds.txt 2>&1; \
	  status=$$?; cat $(HANDOFF)/logs/check_tile_gds.txt; exit $$status

# -----------------------------------------------------------------------------
# Tile-to-top timing, one mode and corner a session
# -----------------------------------------------------------------------------

# Reads the hand-off netlists and parasitics, so views come first. Each
# session takes about 10 GB, so make -j 2 at most.
TILE_TOP_NETLISTS  ?= $(HANDOFF)/verilog
TILE_TOP_SPEF      ?= $(HANDOFF)/spef
TILE_TOP_OUT       ?= $(HANDOFF)/timing
TILE_TOP_RUNS      := func-slow func-fast shift-slow shift-fast
TILE_TOP_SPEF_slow := SS
TILE_TOP_SPEF_fast := FF

.PHONY: tile-top-timing

# A session that fails leaves no table, and the summary then fails on the
# missing mode and corner.
tile-top-timing: $(addprefix tile-top-timing-,$(TILE_TOP_RUNS))
	python3 scripts/tile_top_summary.py --dir $(TILE_TOP_OUT) --runs $(TILE_TOP_RUNS) \
	  --out $(TILE_TOP_OUT)/tile_top_timing.txt

tile-top-timing-%:
	mkdir -p $(TILE_TOP_OUT)
	rm -f $(TILE_TOP_OUT)/tile_top_$(subst -,_,$*).txt
	-MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	FLOW_HOME=$(FLOW_HOME) OUT=$(TILE_TOP_OUT) \
	TOP_NETLIST=$(TILE_TOP_NETLISTS)/ptt_top.v TILE_NETLIST=$(TILE_TOP_NETLISTS)/ptt_tile.v \
	TOP_SPEF=$(TILE_TOP_SPEF)/ptt_top_$(TILE_TOP_SPEF_$(word 2,$(subst -, ,$*))).spef \
	TILE_SPEF=$(TILE_TOP_SPEF)/ptt_tile_$(TILE_TOP_SPEF_$(word 2,$(subst -, ,$*))).spef \
	  sta -no_splash -exit scripts/tile_top_timing.tcl > $(TILE_TOP_OUT)/tile_top_$(subst -,_,$*).log 2>&1; \
	  grep "^tile_top_timing" $(TILE_TOP_OUT)/tile_top_$(subst -,_,$*).log
