# ============================================================================
# ci.mk : landing checks
# ============================================================================

.PHONY: ci ci-flow ci-early-tile ci-early-row

# README's test command
ci:
	BUILD=$(BUILD) scripts/run_ci.sh

# Tile flow through placement with its checks, then the early sign-off runs
ci-flow: tile-ci ci-early-tile ci-early-row

ci-early-tile: tile-place
	signoff run signoff/xbar_tile.toml --early $(BUILD)/tile/placed.def --out $(BUILD)/ci/signoff_tile_early -j 4

ci-early-row: row-synth
	signoff run signoff/xbar_row.toml --early $(ROW_DIR)/synth.v --out $(BUILD)/ci/signoff_row_early -j 4
