# ============================================================================
# row.mk : row layout stages, tile views and their checks
# ============================================================================

ROW_BUILD := $(BUILD)/row
ROW_LOGS  := $(ROW_BUILD)/logs
ROW_TCL   := flow/common/platform.tcl flow/common/stage.tcl flow/row/open.tcl

# Tile views: final from the tile flow once it has written them, early ones
# from the placed tile before that. ROW_TILE_VIEWS=early or final forces one.
TILE_VIEW_DIR  := $(BUILD)/tile/views
ROW_TILE_VIEWS ?= $(if $(wildcard $(TILE_VIEW_DIR)/xbar_tile.lef),final,early)
ifeq ($(ROW_TILE_VIEWS),final)
ROW_VIEW_DIR := $(TILE_VIEW_DIR)
else ifeq ($(ROW_TILE_VIEWS),early)
ROW_VIEW_DIR := $(ROW_BUILD)/tile_early
else
$(error ROW_TILE_VIEWS is early or final, not $(ROW_TILE_VIEWS))
endif
ROW_VIEWS := $(ROW_VIEW_DIR)/xbar_tile.lef $(ROW_VIEW_DIR)/xbar_tile_SS.lib

export ROW_BUILD
export ROW_TILE_VIEW_DIR := $(ROW_VIEW_DIR)

.PHONY: row-views row-place row-cts row-groute row-route row-gds row-handoff row-checks row-checks-bad row-floorplan-check row-floorplan-check-bad \
        row-bumps row-bumps-check row-bumps-bad row-picture row-early row-ci row-clean

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# As in the tile flow: a stage reruns when a section that it reads changes.
$(ROW_BUILD)/settings/%.tcl: flow/row/settings.tcl
	@mkdir -p $(@D)
	@awk -v want=$* ' \
	    /^# -+$$/ { if (closing) closing = 0; else rule = 1; next } \
	    rule && /^# [A-Z]/ { section = tolower($$2); rule = 0; closing = 1; next } \
	    { rule = 0 } \
	    (section == "" && want == "header") || section == want' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

row_settings = $(addprefix $(ROW_BUILD)/settings/,$(addsuffix .tcl,header stage tile $(1)))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Row synthesis writes to its own folder; the layout takes a copy, renewed
# only when the text changes.
$(ROW_BUILD)/synth.stamp: $(ROW_DIR)/synth.v
	@mkdir -p $(ROW_BUILD)
	@if ! cmp -s $< $(ROW_BUILD)/synth.v; then cp $< $(ROW_BUILD)/synth.v; fi
	@touch $@

$(ROW_BUILD)/synth.v: $(ROW_BUILD)/synth.stamp ;

# ----------------------------------------------------------------------------
# SRAM abstract
# ----------------------------------------------------------------------------
$(ROW_BUILD)/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef scripts/row_sram_lef.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/row_sram_lef.py --lef $< --out $@

# ----------------------------------------------------------------------------
# Early tile views
# ----------------------------------------------------------------------------
# One session a corner from the placed tile; the slow one writes the LEF.
ROW_EARLY := $(ROW_BUILD)/tile_early

$(ROW_EARLY)/xbar_tile.lef $(ROW_EARLY)/xbar_tile_SS.lib $(ROW_EARLY)/xbar_tile_TT.lib $(ROW_EARLY)/xbar_tile_FF.lib &: \
        $(TILE_DIR)/6_placed.odb flow/row/tile_views.tcl constraints/xbar_tile.sdc $(ROW_TCL) \
        $(call row_settings,)
	@mkdir -p $(ROW_LOGS) $(ROW_EARLY)
	@start=$$(date +%s); \
	for corner in SS TT FF; do \
	    if ! ROW_VIEW_CORNER=$$corner ROW_TILE_DB=$(TILE_DIR)/6_placed.odb ROW_VIEW_DIR=$(ROW_EARLY) \
	            $(PNR) $(PNR_FLAGS) flow/row/tile_views.tcl > $(ROW_LOGS)/tile_views_$$corner.log 2>&1; then \
	        tail -20 $(ROW_LOGS)/tile_views_$$corner.log; echo "tile views failed: $(ROW_LOGS)/tile_views_$$corner.log"; exit 1; \
	    fi; \
	done; \
	echo "tile views: $$(( $$(date +%s) - start )) s" | tee -a $(ROW_LOGS)/times.txt

row-views: $(ROW_VIEWS)
	@echo "row: tile views from $(ROW_VIEW_DIR) ($(ROW_TILE_VIEWS))"

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# run_row_stage NAME: one layout session on flow/row/NAME.tcl, logged and timed
define run_row_stage
	@mkdir -p $(ROW_LOGS)
	@start=$$(date +%s); \
	if $(PNR) $(PNR_FLAGS) flow/row/$(1).tcl > $(ROW_LOGS)/$(1).log 2>&1; then \
	    echo "row $(1): $$(( $$(date +%s) - start )) s" | tee -a $(ROW_LOGS)/times.txt; \
	else \
	    tail -30 $(ROW_LOGS)/$(1).log; echo "row $(1) failed: $(ROW_LOGS)/$(1).log"; exit 1; \
	fi
endef

$(ROW_BUILD)/1_floorplan.odb: $(ROW_BUILD)/synth.v $(ROW_VIEWS) $(ROW_BUILD)/fakeregfile_128x64.lef \
                              flow/row/floorplan.tcl $(ROW_TCL) \
                              $(call row_settings,floorplan routing)
	$(call run_row_stage,floorplan)

$(ROW_BUILD)/2_power.odb: $(ROW_BUILD)/1_floorplan.odb flow/row/power.tcl $(ROW_TCL) $(call row_settings,power)
	$(call run_row_stage,power)

$(ROW_BUILD)/3_scan_swap.odb: $(ROW_BUILD)/2_power.odb flow/row/scan_swap.tcl $(ROW_TCL) $(call row_settings,scan)
	$(call run_row_stage,scan_swap)

$(ROW_BUILD)/4_global_place.odb: $(ROW_BUILD)/3_scan_swap.odb flow/row/global_place.tcl $(ROW_TCL) \
                                 constraints/xbar_row.sdc $(call row_settings,routing placement)
	$(call run_row_stage,global_place)

$(ROW_BUILD)/5_scan_stitch.odb: $(ROW_BUILD)/4_global_place.odb flow/row/scan_stitch.tcl $(ROW_TCL) \
                                $(call row_settings,scan)
	$(call run_row_stage,scan_stitch)

$(ROW_BUILD)/6_placed.odb $(ROW_BUILD)/placed.def $(ROW_BUILD)/placed.v &: \
        $(ROW_BUILD)/5_scan_stitch.odb flow/row/place.tcl flow/row/report.tcl $(ROW_TCL) $(PNR_TOOL_FILES) \
        constraints/xbar_row.sdc $(call row_settings,routing placement)
	$(call run_row_stage,place)

row-place: $(ROW_BUILD)/6_placed.odb
	@cat $(ROW_BUILD)/reports/placed_summary.rpt

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
# The clock tree needs the tile's final views: an early model's clock pin
# carries the placed tile's whole unbuffered clock net.
ROW_TIMING_TCL := flow/row/clock_report.tcl

$(ROW_BUILD)/7_cts.odb: $(ROW_BUILD)/6_placed.odb flow/row/cts.tcl $(ROW_TIMING_TCL) $(ROW_TCL) $(PNR_REPAIR_HOOK) $(HOLD_TOOL_FILES) \
                        constraints/xbar_row.sdc $(call row_settings,routing clock repair)
	@if [ "$(ROW_TILE_VIEWS)" != final ]; then echo "the row's clock tree needs the tile's final views"; exit 1; fi
	$(call run_row_stage,cts)

$(ROW_BUILD)/8_global_route.odb: $(ROW_BUILD)/7_cts.odb flow/row/global_route.tcl $(ROW_TIMING_TCL) $(ROW_TCL) $(PNR_REPAIR_HOOK) $(HOLD_TOOL_FILES) \
                                 constraints/xbar_row.sdc $(call row_settings,routing clock repair wiring placement)
	$(call run_row_stage,global_route)

$(ROW_BUILD)/9_routed.odb: $(ROW_BUILD)/8_global_route.odb flow/row/detail_route.tcl $(ROW_TCL) \
                           constraints/xbar_row.sdc $(call row_settings,routing clock)
	$(call run_row_stage,detail_route)

$(ROW_BUILD)/final.odb $(ROW_BUILD)/final.def $(ROW_BUILD)/final.v &: \
        $(ROW_BUILD)/9_routed.odb flow/row/finish.tcl $(ROW_TIMING_TCL) $(ROW_TCL) \
        constraints/xbar_row.sdc $(call row_settings,routing clock wiring)
	$(call run_row_stage,finish)

row-cts: $(ROW_BUILD)/7_cts.odb
row-groute: $(ROW_BUILD)/8_global_route.odb
row-route: $(ROW_BUILD)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The row's cells, the tiles' own GDS and the SRAMs, which have no layout in
# the platform (GDS_ALLOW_EMPTY); the merge's note of each SRAM is expected.
ROW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(ROW_BUILD)/fakeregfile_128x64.lef $(ROW_VIEW_DIR)/xbar_tile.lef
ROW_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(BUILD)/tile/final.gds

$(ROW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ROW_BUILD)/fakeregfile_128x64.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(ROW_LEFS) --reference-dir $(ROW_BUILD)

$(ROW_BUILD)/final.gds: $(ROW_BUILD)/final.def $(ROW_BUILD)/klayout.lyt $(BUILD)/tile/final.gds
	@start=$$(date +%s); \
	if GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=xbar_row -rd in_def=$(ROW_BUILD)/final.def \
	        -rd in_files="$(ROW_GDS)" -rd seal_file="" -rd out_file=$(ROW_BUILD)/merging.gds \
	        -rd tech_file=$(ROW_BUILD)/klayout.lyt -rd layer_map="" \
	        -r $(FLOW_HOME)/util/def2stream.py > $(ROW_LOGS)/gds.log 2>&1; then \
	    echo "row gds: $$(( $$(date +%s) - start )) s" | tee -a $(ROW_LOGS)/times.txt; \
	else \
	    tail -20 $(ROW_LOGS)/gds.log; echo "row gds merge failed: $(ROW_LOGS)/gds.log"; exit 1; \
	fi
	@if grep -iE "warn|error" $(ROW_LOGS)/gds.log | grep -v "DEF UNITS does not match reader DBU" \
	        | grep -v "LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY"; then \
	    echo "row gds merge warned: $(ROW_LOGS)/gds.log"; exit 1; \
	fi
	@mv $(ROW_BUILD)/merging.gds $@

row-gds: $(ROW_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One session for each corner, in func mode, from constraints without port
# drivers
ROW_HANDOFF := $(foreach corner,SS TT FF,$(ROW_BUILD)/handoff/xbar_row_$(corner).lib)

$(ROW_BUILD)/handoff/xbar_row_%.lib: $(ROW_BUILD)/final.odb flow/row/handoff.tcl $(ROW_TCL) constraints/xbar_row.sdc \
                                     $(ROW_VIEW_DIR)/xbar_tile_%.lib
	@mkdir -p $(ROW_LOGS)
	@if ROW_CORNER=$* ROW_MODE=func SDC_NO_DRIVERS=1 $(PNR) $(PNR_FLAGS) flow/row/handoff.tcl \
	        > $(ROW_LOGS)/handoff_$*.log 2>&1; then \
	    grep "^hand-off" $(ROW_LOGS)/handoff_$*.log; \
	else \
	    tail -20 $(ROW_LOGS)/handoff_$*.log; echo "hand-off views $* failed: $(ROW_LOGS)/handoff_$*.log"; exit 1; \
	fi

# The slow session also writes the abstract, netlist and constraints.
$(ROW_BUILD)/handoff/xbar_row.lef $(ROW_BUILD)/handoff/xbar_row.v $(ROW_BUILD)/handoff/xbar_row.sdc: \
        $(ROW_BUILD)/handoff/xbar_row_SS.lib

row-handoff: $(ROW_HANDOFF) $(ROW_BUILD)/handoff/xbar_row.lef
	@ls $(ROW_BUILD)/handoff

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
ROW_MODES := flow func shift capture

row-checks: $(ROW_BUILD)/6_placed.odb flow/row/checks.tcl
	@for mode in $(ROW_MODES); do \
	    if ROW_MODE=$$mode $(PNR) $(PNR_FLAGS) flow/row/checks.tcl > $(ROW_LOGS)/checks_$$mode.log 2>&1; then \
	        grep "^checks:" $(ROW_LOGS)/checks_$$mode.log; \
	    else \
	        tail -20 $(ROW_LOGS)/checks_$$mode.log; echo "row checks failed in $$mode mode"; exit 1; \
	    fi; \
	done

# Each check must fail on the placed row with its own fault.
ROW_CHECK_FAULTS := unmatched:match.nothing unconstrained:check_setup.found.gaps \
                    supply:supply.pins.are.unconnected macro:macro.faults

row-checks-bad: $(ROW_BUILD)/6_placed.odb tests/cases/row_checks_bad.tcl flow/row/checks.tcl
	@for entry in $(ROW_CHECK_FAULTS); do \
	    fault=$${entry%%:*}; expect=$${entry#*:}; \
	    log=$(ROW_LOGS)/checks_bad_$$fault.log; \
	    if CHECK_FAULT=$$fault $(PNR) $(PNR_FLAGS) tests/cases/row_checks_bad.tcl > $$log 2>&1; then \
	        tail -5 $$log; echo "the $$fault fault passed the row checks"; exit 1; \
	    fi; \
	    grep -m1 "^FAIL: .*$$expect" $$log || { tail -5 $$log; echo "the $$fault fault failed for another reason"; exit 1; }; \
	done
	@echo "each row check failed on its fault"

row-floorplan-check: $(ROW_BUILD)/placed.def scripts/check_row_floorplan.py
	$(PYTHON) scripts/check_row_floorplan.py --def $< --settings flow/row/settings.tcl \
	    --tile-lef $(ROW_VIEW_DIR)/xbar_tile.lef

# A floorplan that breaks each rule must fail, each rule by name.
row-floorplan-check-bad: scripts/check_row_floorplan.py tests/cases/row_floorplan_bad.def
	@mkdir -p $(ROW_BUILD)
	@if $(PYTHON) scripts/check_row_floorplan.py --def tests/cases/row_floorplan_bad.def \
	        --settings tests/cases/row_floorplan_bad_settings.tcl --tile-lef tests/cases/row_floorplan_bad.lef \
	        --lef tests/cases/row_floorplan_bad.lef > $(ROW_BUILD)/floorplan_bad.log 2>&1; then \
	    cat $(ROW_BUILD)/floorplan_bad.log; echo "check_row_floorplan passed a bad floorplan"; exit 1; \
	fi
	@cat $(ROW_BUILD)/floorplan_bad.log
	@missing=0; while read -r rule; do \
	    grep -q "^FAIL $$rule:" $(ROW_BUILD)/floorplan_bad.log || { echo "rule $$rule did not fail"; missing=1; }; \
	done < <(grep -v '^#' tests/cases/row_floorplan_bad.expect); exit $$missing
	@echo "check_row_floorplan failed the bad floorplan on every expected rule"

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# The bump list for sign-off follows the die; the committed copy must match.
ROW_BUMPS := signoff/xbar_row_bumps.toml

row-bumps: $(ROW_BUILD)/placed.def scripts/row_bumps.py
	$(PYTHON) scripts/row_bumps.py --def $< --settings flow/row/settings.tcl --out $(ROW_BUMPS)

row-bumps-check: $(ROW_BUILD)/placed.def scripts/row_bumps.py
	@$(PYTHON) scripts/row_bumps.py --def $< --settings flow/row/settings.tcl --out $(ROW_BUILD)/bumps.toml
	@cmp -s $(ROW_BUILD)/bumps.toml $(ROW_BUMPS) || \
	    { diff $(ROW_BUMPS) $(ROW_BUILD)/bumps.toml | head -10; echo "$(ROW_BUMPS) is stale: make row-bumps"; exit 1; }
	@echo "bumps: $(ROW_BUMPS) matches the die"

# The bad floorplan has no M9 straps of VSS, so no bump can feed it.
row-bumps-bad: scripts/row_bumps.py tests/cases/row_floorplan_bad.def
	@mkdir -p $(ROW_BUILD)
	@if $(PYTHON) scripts/row_bumps.py --def tests/cases/row_floorplan_bad.def --settings flow/row/settings.tcl \
	        --out $(ROW_BUILD)/bumps_bad.toml > $(ROW_BUILD)/bumps_bad.log 2>&1; then \
	    echo "row_bumps placed bumps on a grid without VSS straps"; exit 1; \
	fi
	@grep -m1 "VSS has no vertical straps on M9" $(ROW_BUILD)/bumps_bad.log || \
	    { cat $(ROW_BUILD)/bumps_bad.log; echo "row_bumps failed for another reason"; exit 1; }

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------
# The routed row once it exists, else the placed one
ROW_PICTURE_DEF = $(firstword $(wildcard $(ROW_BUILD)/final.def) $(ROW_BUILD)/placed.def)

# Tiles, SRAMs, the row's cells by kind, its clock nets and the M9 straps
# row_picture DEF PNG
row_picture = $(PICTURE_PYTHON) scripts/layout_picture.py --def $(1) --level row \
    --title "xbar_row, $(if $(findstring final,$(1)),routed,placed)" $(if $(findstring final,$(1)),,--placed) \
    --lef $(wordlist 2,5,$(ROW_LEFS)) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --straps M9 --clock-width 0.6 --width 2000 --out $(2)

row-picture: $(ROW_PICTURE_DEF) scripts/layout_picture.py scripts/row_instances.py $(ROW_BUILD)/fakeregfile_128x64.lef
	@mkdir -p $(ROW_BUILD)/reports
	$(call row_picture,$<,$(ROW_BUILD)/reports/layout.png)

row-early: $(ROW_BUILD)/placed.def
	signoff run signoff/xbar_row.toml --early $< --out $(BUILD)/signoff/xbar_row.early

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
row-ci: row-place row-checks row-checks-bad row-floorplan-check row-floorplan-check-bad row-bumps-check row-bumps-bad

row-clean:
	rm -rf $(ROW_BUILD)
