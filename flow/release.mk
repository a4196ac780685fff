# =============================================================================
# release.mk : full rebuild and sign-off of every level
# =============================================================================

SIGNOFF_TILE_OUT   := build/signoff/ptt_tile_full
SIGNOFF_TOP_OUT    := build/signoff/ptt_top_full
SIGNOFF_TILE_VIEWS := build/ptt_tile
RELEASE_MAKEFILE   := $(firstword $(MAKEFILE_LIST))

.PHONY: signoff signoff-clean signoff-tile-build signoff-tile signoff-top-build signoff-top

# -----------------------------------------------------------------------------
# Clean start
# -----------------------------------------------------------------------------

# Both levels are built from nothing, so that no database of an earlier run
# stands in for a step of this one.
signoff-clean:
	rm -rf $(TILE_WORK) $(TOP_WORK) $(SIGNOFF_TILE_OUT) $(SIGNOFF_TOP_OUT)
	rm -f $(SIGNOFF_TILE_OUT).status $(SIGNOFF_TOP_OUT).status

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

signoff-tile-build: signoff-clean
	$(MAKE) --no-print-directory -f $(RELEASE_MAKEFILE) tile

# A failed level does not stop the run. Its exit status is kept and checked
# at the end, so that the top is still built and judged.
signoff-tile: signoff-tile-build
	mkdir -p build/signoff
	signoff run signoff/ptt_tile.toml -j 8 --out $(SIGNOFF_TILE_OUT); \
	  echo $$? > $(SIGNOFF_TILE_OUT).status

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

signoff-top-build: signoff-tile
	$(MAKE) --no-print-directory -f $(RELEASE_MAKEFILE) gds-top TILE_VIEWS=$(CURDIR)/$(SIGNOFF_TILE_VIEWS)

signoff-top: signoff-top-build
	signoff run signoff/ptt_top.toml -j 8 --out $(SIGNOFF_TOP_OUT) \
	  -D tile_views=$(SIGNOFF_TILE_VIEWS); \
	  echo $$? > $(SIGNOFF_TOP_OUT).status

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

signoff: signoff-top
	$(MAKE) --no-print-directory -f $(RELEASE_MAKEFILE) signoff-scripts
	@for status in $(SIGNOFF_TILE_OUT).status $(SIGNOFF_TOP_OUT).status; do \
	  code=$$(cat $$status 2>/dev/null || echo missing); \
	  if [ "$$code" != 0 ]; then echo "$$status: sign-off exit status $$code"; exit 1; fi; \
	done
