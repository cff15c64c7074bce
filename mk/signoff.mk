# ============================================================================
# signoff.mk : whole rebuild and sign-off of both levels
# ============================================================================

.PHONY: signoff signoff-tile signoff-row

# Each level to GDS, then its whole sign-off run, tile first
signoff: signoff-tile signoff-row

signoff-tile: tile-final
	signoff run signoff/xbar_tile.toml --out $(BUILD)/signoff/xbar_tile -j 4

signoff-row: signoff-tile row-gds
	signoff run signoff/xbar_row.toml --out $(BUILD)/signoff/xbar_row -j 4
