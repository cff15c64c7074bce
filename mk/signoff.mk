# ============================================================================
# signoff.mk : whole rebuild and sign-off of every level
# ============================================================================

.PHONY: signoff signoff-tile signoff-row signoff-scripts row-final

SIGNOFF_SCRIPTS := scan-shift reset-x flat-timing floorplan-metrics power sram-enables ir-drop

# Every level and script runs even when one before it fails, since each
# failure is listed work; the exit status still reports any of them.
signoff:
	@$(MAKE) --no-print-directory -k signoff-tile signoff-row signoff-scripts; status=$$?; \
	echo "make signoff: exit $$status; verdicts in $(BUILD)/signoff/*/report.json"; \
	exit $$status

# The tile to GDS through its ECO, then its whole sign-off run
signoff-tile: tile-final
	signoff run signoff/xbar_tile.toml --record --out $(BUILD)/signoff/xbar_tile -j 4

# The row on the tile's final views, which the row's own make reads at
# start, through its post-route timing stage
row-final: tile-final
	@$(MAKE) --no-print-directory row-gds ROW_TILE_VIEWS=final
	@$(MAKE) --no-print-directory eco-final ROW_TILE_VIEWS=final

signoff-row: row-final
	signoff run signoff/xbar_row.toml --record --out $(BUILD)/signoff/xbar_row -j 4

# The own scripts run in a make of their own, which reads the tile's final
# views: a make that started before the tile had views takes the early ones.
signoff-scripts: row-final
	@$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) row-hold-buffers tile-hold-buffers ROW_TILE_VIEWS=final
