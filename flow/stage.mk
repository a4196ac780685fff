# =============================================================================
# stage.mk : content stamps of the flow's stages
# =============================================================================

# Each stage of the tile and top flows runs only when its stamp does not
# hold (scripts/stage.py): when the content of its inputs, of the stages
# that it follows or of its own outputs differs from the stamp written when
# it last ended well. File dates do not count, so a checkout laid anew next
# to a kept build folder goes on at the first stage whose inputs changed,
# and an empty build folder rebuilds everything. A stage that fails writes
# no stamp. `make stage-drop STAGE_NAME=name` makes a stage run again.
#
# A stage's recipe reads
#   $(STAGE) check NAME $(ARGS) || { commands && $(STAGE) done NAME $(ARGS); }
# where ARGS names what the stage follows (--after), the files and folders
# that it reads (--inputs), the files that it writes for later stages
# (--outputs) and the settings of the make call (--env). Every stage of a
# level reads its level's make file, config.mk, the common hooks and the
# constraints as well, so a change to any of them runs the level again.

STAGE := python3 $(CURDIR)/scripts/stage.py

.PHONY: stage-drop
stage-drop:
	test -n "$(STAGE_NAME)" || { echo "name the stage: make stage-drop STAGE_NAME=..."; exit 1; }
	$(STAGE) drop $(STAGE_NAME)
