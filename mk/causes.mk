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

# ----------------------------------------------------------------------------
# A tile view's setup arc against the tile's own timing
# ----------------------------------------------------------------------------
# One input path of the final tile, timed with the constraints' 5% OCV and
# without it, beside a model written without it; the view's own arc is in
# build/tile/views/xbar_tile_SS.lib. The default path is flat timing's worst
# at 1.000 ns in release 1.4 (runs/release_8362775.rst, section 6).
VIEW_OCV_DIR ?= $(BUILD)/causes/view_ocv
VIEW_OCV_PIN ?= req_in[17]
VIEW_OCV_END ?= g_output[1].u_egress_ctrl.cong_local[1]$$_SDFF_PP0_/D

.PHONY: view-ocv
# It reads the tile's views and never builds them.
view-ocv: flow/causes/view_ocv.tcl
	@test -f $(TILE_DIR)/views/xbar_tile_SS.lib || { echo "view-ocv: no tile views in $(TILE_DIR)/views"; exit 1; }
	@mkdir -p $(VIEW_OCV_DIR)
	VIEW_OCV_DIR=$(VIEW_OCV_DIR) VIEW_OCV_PIN='$(VIEW_OCV_PIN)' VIEW_OCV_END='$(VIEW_OCV_END)' \
	    SDC_NO_DRIVERS=1 TILE_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) flow/causes/view_ocv.tcl \
	    > $(VIEW_OCV_DIR)/view_ocv.log 2>&1 \
	    || { tail -20 $(VIEW_OCV_DIR)/view_ocv.log; echo "view-ocv failed: $(VIEW_OCV_DIR)/view_ocv.log"; exit 1; }
	@grep -E "^(===|Startpoint|Endpoint| +[-0-9.]+ +slack)" $(VIEW_OCV_DIR)/view_ocv.log
