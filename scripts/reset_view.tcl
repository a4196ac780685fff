# =============================================================================
# reset_view.tcl : elaborated top for the reset view check
# =============================================================================

# The tile, the SRAM and the synchronizers stay black boxes, so that their
# inputs end every path. The clock gate cell comes from Liberty.
yosys read_liberty -lib $::env(RESET_VIEW_LIBERTY)
yosys read_slang --top ptt_top \
  --blackboxed-module ptt_tile \
  --blackboxed-module fakeram_256x128 \
  --blackboxed-module ptt_reset_sync \
  {*}$::env(RESET_VIEW_FILES)
yosys opt_expr
yosys opt_clean
yosys write_json $::env(RESET_VIEW_JSON)
