# ============================================================================
# causes.mk : setup classes of a released layout at the grade's period
# ============================================================================

CAUSES_RELEASE ?= /var/cache/lodgepole/rel10_build
CAUSES_DIR     ?= $(BUILD)/causes
CAUSES_TCL     := flow/causes/paths.tcl

.PHONY: grade-causes

# The release's databases and sign-off parasitics are only read.
$(CAUSES_DIR)/tile_classes.rpt: flow/causes/tile.tcl $(CAUSES_TCL) $(TILE_TCL) $(TILE_SDC) flow/tile/settings.tcl
	@mkdir -p $(CAUSES_DIR)
	CAUSES_RELEASE=$(CAUSES_RELEASE) CAUSES_DIR=$(CAUSES_DIR) TILE_DIR=$(CAUSES_DIR)/tile TILE_MODE=func \
	    $(PNR) $(PNR_FLAGS) flow/causes/tile.tcl > $(CAUSES_DIR)/tile.log 2>&1 \
	    || { tail -20 $(CAUSES_DIR)/tile.log; echo "tile classes failed: $(CAUSES_DIR)/tile.log"; exit 1; }

$(CAUSES_DIR)/row_classes.rpt: flow/causes/row.tcl $(CAUSES_TCL) flow/row/open.tcl flow/row/settings.tcl \
                               constraints/xbar_row.sdc
	@mkdir -p $(CAUSES_DIR)
	CAUSES_RELEASE=$(CAUSES_RELEASE) CAUSES_DIR=$(CAUSES_DIR) ROW_BUILD=$(CAUSES_DIR)/row ROW_MODE=func \
	    $(PNR) $(PNR_FLAGS) flow/causes/row.tcl > $(CAUSES_DIR)/row.log 2>&1 \
	    || { tail -20 $(CAUSES_DIR)/row.log; echo "row classes failed: $(CAUSES_DIR)/row.log"; exit 1; }

grade-causes: $(CAUSES_DIR)/tile_classes.rpt $(CAUSES_DIR)/row_classes.rpt
	@cat $^ $(CAUSES_DIR)/tile_area.rpt $(CAUSES_DIR)/row_clock.rpt
