# ============================================================================
# signoff.mk : whole rebuild and sign-off of every level at both grades
# ============================================================================

.PHONY: signoff signoff-tile signoff-tile-1000 signoff-row signoff-row-1000 row-final \
        signoff-scripts signoff-scripts-layout $(addprefix signoff-scripts-,$(GRADES))

# Own checks of the layout, which are the same at every grade, and those of
# one grade (GRADE, grade.mk)
SIGNOFF_LAYOUT_SCRIPTS := scan-shift reset-x floorplan-metrics row-hold-buffers tile-hold-buffers
SIGNOFF_GRADE_SCRIPTS  := flat-timing power sram-enables ir-drop

# Runs side by side in make signoff; 1 runs every step alone
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS := $(BUILD)/signoff/logs

# Checks that one sign-off run keeps going at once (its -j). A tile's run
# shares the machine with the other tile's; a row's runs alone, or beside
# one grade's own checks. A row's run held about 9 GB in its own process
# and at most four simulator builds of up to 3.7 GB each.
SIGNOFF_TILE_CHECKS ?= 6
SIGNOFF_ROW_CHECKS  ?= 8

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both layouts first. Then both tiles' sign-offs beside the layout's own
# checks, and only then the rows': a row's levels check looks, as the row's
# run starts, for a passing run of the tile on the same GDS, so a row that
# starts beside its tile fails levels. A row's sign-off takes some 9 GB in
# its own process and more in its tools; two rows beside two tiles used all
# of the machine's 47 GB within ten minutes, so the rows run one at a time:
# the 1.0 GHz row alone, then the 900 MHz row beside the 1.0 GHz grade's
# checks, then the 900 MHz grade's, since flat timing reads each grade's
# sign-off of the row. Every step runs even when one before it fails, since
# each failure is listed work; the exit status still reports any of them.
signoff:
	@$(MAKE) --no-print-directory row-final || { echo "make signoff: no layout, so nothing was signed off"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-tile signoff-tile-1000 \
	    signoff-scripts-layout || status=1; \
	$(MAKE) --no-print-directory -k signoff-row-1000 || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-row signoff-scripts-1000 || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts-900 || status=1; \
	echo "make signoff: exit $$status; verdicts in $(BUILD)/signoff/*/report.json, logs in $(SIGNOFF_LOGS)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# signoff_run CONFIG NAME CHECKS: one whole sign-off into build/signoff/NAME,
# CHECKS at once, logged apart, since two may run at once
define signoff_run
@mkdir -p $(SIGNOFF_LOGS)
@echo "sign-off $(2) from $$(date -u +%H:%M), log $(SIGNOFF_LOGS)/$(2).log"
@signoff run $(1) --record --out $(BUILD)/signoff/$(2) -j $(3) > $(SIGNOFF_LOGS)/$(2).log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' $(SIGNOFF_LOGS)/$(2).log | tail -40; \
echo "sign-off $(2): exit $$status at $$(date -u +%H:%M)"; exit $$status
endef

# The tile to GDS through its ECO, then its sign-off at each grade
signoff-tile: tile-final
	$(call signoff_run,signoff/xbar_tile.toml,xbar_tile,$(SIGNOFF_TILE_CHECKS))

signoff-tile-1000: tile-final
	$(call signoff_run,signoff/xbar_tile_1000.toml,xbar_tile_1000,$(SIGNOFF_TILE_CHECKS))

# The row on the tile's final views, which the row's own make reads at
# start, through its post-route timing stage
row-final: tile-final
	@$(MAKE) --no-print-directory row-gds ROW_TILE_VIEWS=final
	@$(MAKE) --no-print-directory eco-final ROW_TILE_VIEWS=final

signoff-row: row-final
	$(call signoff_run,signoff/xbar_row.toml,xbar_row,$(SIGNOFF_ROW_CHECKS))

signoff-row-1000: row-final
	$(call signoff_run,signoff/xbar_row_1000.toml,xbar_row_1000,$(SIGNOFF_ROW_CHECKS))

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The own scripts run in a make of their own, which reads the tile's final
# views: a make that started before the tile had views takes the early ones.
# Flat timing reads the grade's sign-off of the row.
signoff-scripts: row-final
	@status=0; \
	$(MAKE) --no-print-directory signoff-scripts-layout || status=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-scripts-$$grade || status=1; done; \
	exit $$status

# Each make runs its checks one at a time (-j1), also under make signoff's
# -j: drop reads the figures of the power check before it, and side by side
# it started before them.
signoff-scripts-layout: row-final
	@$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_LAYOUT_SCRIPTS) ROW_TILE_VIEWS=final

$(addprefix signoff-scripts-,$(GRADES)): signoff-scripts-%: row-final
	@$(MAKE) --no-print-directory -j1 -k $(SIGNOFF_GRADE_SCRIPTS) GRADE=$* ROW_TILE_VIEWS=final
