# ============================================================================
# signoff.mk : whole rebuild and sign-off of every level
# ============================================================================

.PHONY: signoff signoff-tile signoff-row signoff-rows signoff-row-run signoff-eco-run signoff-scripts row-final

SIGNOFF_SCRIPTS := scan-shift reset-x flat-timing floorplan-metrics power sram-enables ir-drop

# Every level and script runs even when one before it fails, since each
# failure is listed work; the exit status still reports any of them.
signoff:
	@$(MAKE) --no-print-directory -k signoff-tile signoff-rows signoff-scripts; status=$$?; \
	echo "make signoff: exit $$status; verdicts in $(BUILD)/signoff/*/report.json"; \
	exit $$status

# The tile to GDS through its ECO, then its whole sign-off run
signoff-tile: tile-final
	signoff run signoff/xbar_tile.toml --record --out $(BUILD)/signoff/xbar_tile -j 4

# The row on the tile's final views, which the row's own make reads at start
row-final: tile-final
	@$(MAKE) --no-print-directory row-gds row-handoff ROW_TILE_VIEWS=final

signoff-row: row-final
	signoff run signoff/xbar_row.toml --record --out $(BUILD)/signoff/xbar_row -j 4

# The release row and the row after ECO 1 are built one after the other and
# signed off side by side.
signoff-rows: row-final
	@$(MAKE) --no-print-directory eco-final
	@$(MAKE) --no-print-directory -k -j 2 signoff-row-run signoff-eco-run

signoff-row-run:
	signoff run signoff/xbar_row.toml --record --out $(BUILD)/signoff/xbar_row -j 4

signoff-eco-run:
	signoff run $(ECO_CONFIG) --record --out $(BUILD)/signoff/xbar_row_eco1 -j 4

# The own scripts judge the row that is handed off, the one after ECO 1.
# They run in a make of their own, which reads the tile's final views: a
# make that started before the tile had views takes the early ones, and as
# a prerequisite here the ECO row then rebuilt the row on them.
signoff-scripts:
	@$(MAKE) --no-print-directory eco-final ROW_TILE_VIEWS=final
	@$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) row-hold-buffers ROW_TILE_VIEWS=final
