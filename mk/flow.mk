# ============================================================================
# flow.mk : tile synthesis, layout stages and their checks
# ============================================================================

TILE_DIR  := $(BUILD)/tile
TILE_RTL   = $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TILE_SDC  := constraints/xbar_tile.sdc
TILE_TCL  := flow/common/platform.tcl flow/common/stage.tcl
TILE_LOGS := $(TILE_DIR)/logs

# rtl builds the RTL's FLOWLET_ENTRIES; a number overrides it for a study
TILE_FLOWLET ?= rtl
PYTHON    ?= python3

export PLATFORM_DIR

.PHONY: tile-synth tile-flowlet-counts tile-place tile-checks tile-checks-bad tile-floorplan-check \
        tile-floorplan-check-bad tile-equiv tile-equiv-placed tile-equiv-bad tile-ci tile-clean \
        tile-cts tile-route tile-gds tile-views tile-image tile-final tile-eco tile-route-checks-bad

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# Each stage depends on the sections of settings.tcl that it reads, so an
# edit reruns the flow from the first stage that reads the changed section.
# A section's copy is rewritten only when its text changes.
$(TILE_DIR)/settings/%.tcl: flow/tile/settings.tcl
	@mkdir -p $(@D)
	@awk -v want=$* ' \
	    /^# -+$$/ { if (closing) closing = 0; else rule = 1; next } \
	    rule && /^# [A-Z]/ { section = tolower($$2); rule = 0; closing = 1; next } \
	    { rule = 0 } \
	    (section == "" && want == "header") || section == want' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

tile_settings = $(addprefix $(TILE_DIR)/settings/,$(addsuffix .tcl,header stage $(1)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The netlist is replaced only when its text changes, so an edit that leaves
# it alone reruns nothing behind it.
$(TILE_DIR)/synth.stamp: $(TILE_RTL) $(TILE_SDC) flow/common/platform.tcl $(SYNTH_TOOL_FILES)
	@mkdir -p $(TILE_LOGS) $(TILE_DIR)/synth_run
	@rm -rf $(TILE_DIR)/synth_run/synth_stages
	@start=$$(date +%s); before=$$(cat $(TILE_RTL) | sha256sum); \
	if $(SYNTH_TILE) $(TILE_DIR)/synth_run $(TILE_FLOWLET) $(TILE_RTL) > $(TILE_LOGS)/synth.log 2>&1; then \
	    echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(TILE_LOGS)/times.txt; \
	else \
	    tail -30 $(TILE_LOGS)/synth.log; echo "synthesis failed: $(TILE_LOGS)/synth.log"; exit 1; \
	fi; \
	if [ "$$before" != "$$(cat $(TILE_RTL) | sha256sum)" ]; then \
	    echo "the RTL changed during synthesis: run again"; exit 1; \
	fi
	@if ! cmp -s $(TILE_DIR)/synth_run/synth.v $(TILE_DIR)/synth.v; then \
	    rm -rf $(TILE_DIR)/synth_stages; \
	    cp -r $(TILE_DIR)/synth_run/synth_stages $(TILE_DIR)/synth_stages; \
	    cp $(TILE_DIR)/synth_run/synth.v $(TILE_DIR)/synth.v; \
	fi
	@cp $(TILE_DIR)/synth_run/synth.sdc $(TILE_DIR)/synth_run/synth_*.rpt $(TILE_DIR)/
	@touch $@

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp ;

tile-synth: $(TILE_DIR)/synth.stamp
	@grep -m1 -E "^ +[0-9]+ +[0-9.]+ cells" $(TILE_DIR)/synth_cells.rpt

# FLOWLET_ENTRIES at 16, 32 and 64, set at synthesis time, for the sizing
# decision; the RTL's own value is what the flow builds.
FLOWLET_CHOICES := 16 32 64

$(TILE_DIR)/flowlet_%/synth.v: $(TILE_RTL) $(TILE_SDC) flow/common/platform.tcl $(SYNTH_TOOL_FILES)
	@mkdir -p $(@D)
	$(SYNTH_TILE) $(@D) $* $(TILE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

tile-flowlet-counts: $(foreach n,$(FLOWLET_CHOICES),$(TILE_DIR)/flowlet_$(n)/synth.v)
	@printf "%-16s %8s %8s %10s\n" FLOWLET_ENTRIES cells flops "area um2" | tee $(TILE_DIR)/flowlet_counts.txt
	@for n in $(FLOWLET_CHOICES); do \
	    report=$(TILE_DIR)/flowlet_$$n/synth_cells.rpt; \
	    cells=$$(awk '/ cells$$/ { print $$1; exit }' $$report); \
	    area=$$(awk '/ cells$$/ { print $$2; exit }' $$report); \
	    flops=$$(awk '/DFFHQN/ { sum += $$1 } END { print sum + 0 }' $$report); \
	    printf "%-16s %8s %8s %10s\n" $$n $$cells $$flops $$area; \
	done | tee -a $(TILE_DIR)/flowlet_counts.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# run_stage NAME: one layout session on flow/tile/NAME.tcl, logged and timed
define run_stage
	@mkdir -p $(TILE_LOGS)
	@start=$$(date +%s); \
	if TILE_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) flow/tile/$(1).tcl > $(TILE_LOGS)/$(1).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TILE_LOGS)/times.txt; \
	else \
	    tail -30 $(TILE_LOGS)/$(1).log; echo "$(1) failed: $(TILE_LOGS)/$(1).log"; exit 1; \
	fi
endef

$(TILE_DIR)/1_floorplan.odb: $(TILE_DIR)/synth.v flow/tile/floorplan.tcl $(TILE_TCL) \
                             $(call tile_settings,floorplan power routing scan)
	$(call run_stage,floorplan)

$(TILE_DIR)/2_power.odb: $(TILE_DIR)/1_floorplan.odb flow/tile/power.tcl $(TILE_TCL) \
                         $(call tile_settings,power)
	$(call run_stage,power)

$(TILE_DIR)/3_scan_swap.odb: $(TILE_DIR)/2_power.odb flow/tile/scan_swap.tcl $(TILE_TCL) \
                             $(call tile_settings,scan)
	$(call run_stage,scan_swap)

$(TILE_DIR)/4_global_place.odb: $(TILE_DIR)/3_scan_swap.odb flow/tile/global_place.tcl $(TILE_TCL) \
                                $(TILE_SDC) $(call tile_settings,routing placement)
	$(call run_stage,global_place)

$(TILE_DIR)/5_scan_stitch.odb: $(TILE_DIR)/4_global_place.odb flow/tile/scan_stitch.tcl $(TILE_TCL) \
                               $(call tile_settings,scan)
	$(call run_stage,scan_stitch)

$(TILE_DIR)/6_placed.odb $(TILE_DIR)/placed.def $(TILE_DIR)/placed.v &: \
        $(TILE_DIR)/5_scan_stitch.odb flow/tile/place.tcl flow/tile/report.tcl $(TILE_TCL) $(PNR_TOOL_FILES) \
        $(TILE_SDC) $(call tile_settings,routing placement)
	$(call run_stage,place)

tile-place: $(TILE_DIR)/6_placed.odb
	@cat $(TILE_DIR)/reports/placed_summary.rpt

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
TILE_TIMING_TCL := flow/tile/corners.tcl flow/tile/clock_report.tcl flow/tile/port_buffers.tcl \
                   flow/tile/route_checks.tcl flow/tile/useful_skew.tcl flow/tile/vt_swap.tcl

$(TILE_DIR)/7_cts.odb: $(TILE_DIR)/6_placed.odb flow/tile/cts.tcl $(TILE_TIMING_TCL) $(TILE_TCL) \
                       $(CTS_TOOL_FILES) $(HOLD_TOOL_FILES) $(TILE_SDC) $(call tile_settings,routing clock repair)
	$(call run_stage,cts)

$(TILE_DIR)/8_global_route.odb: $(TILE_DIR)/7_cts.odb flow/tile/global_route.tcl $(TILE_TIMING_TCL) \
                                $(HOLD_TOOL_FILES) $(TILE_TCL) $(TILE_SDC) $(call tile_settings,routing clock repair wiring)
	$(call run_stage,global_route)

$(TILE_DIR)/9_routed.odb: $(TILE_DIR)/8_global_route.odb flow/tile/detail_route.tcl $(TILE_TIMING_TCL) \
                          $(TILE_TCL) $(TILE_SDC) $(call tile_settings,routing clock)
	$(call run_stage,detail_route)

$(TILE_DIR)/10_finished.odb $(TILE_DIR)/finished.def $(TILE_DIR)/finished.v &: \
        $(TILE_DIR)/9_routed.odb flow/tile/finish.tcl flow/tile/final_report.tcl $(TILE_TIMING_TCL) \
        $(CHECK_TOOL_FILES) $(TILE_TCL) $(TILE_SDC) $(call tile_settings,routing clock wiring)
	$(call run_stage,finish)

tile-cts: $(TILE_DIR)/7_cts.odb
tile-route: $(TILE_DIR)/10_finished.odb
	@cat $(TILE_DIR)/reports/finished_summary.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The platform's layer table with the LEF paths counted from the DEF's folder,
# as the merge reads them; without them the vias are lost with a warning only.
# SLVT comes in with the ECO.
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt mk/flow.mk
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TILE_LEFS) --reference-dir $(TILE_DIR)

$(TILE_DIR)/%.gds: $(TILE_DIR)/%.def $(TILE_DIR)/klayout.lyt
	@start=$$(date +%s); \
	if klayout -zz -rd design_name=xbar_tile -rd in_def=$< -rd in_files="$(TILE_GDS)" \
	        -rd seal_file="" -rd out_file=$(TILE_DIR)/merging.gds -rd tech_file=$(TILE_DIR)/klayout.lyt -rd layer_map="" \
	        -r $(FLOW_HOME)/util/def2stream.py > $(TILE_LOGS)/gds_$*.log 2>&1; then \
	    echo "gds $*: $$(( $$(date +%s) - start )) s" | tee -a $(TILE_LOGS)/times.txt; \
	else \
	    tail -20 $(TILE_LOGS)/gds_$*.log; echo "gds merge failed: $(TILE_LOGS)/gds_$*.log"; exit 1; \
	fi
	@if grep -iE "warn|error" $(TILE_LOGS)/gds_$*.log | grep -v "DEF UNITS does not match reader DBU"; then \
	    echo "gds merge warned: $(TILE_LOGS)/gds_$*.log"; exit 1; \
	fi
	@mv $(TILE_DIR)/merging.gds $@

tile-gds: $(TILE_DIR)/final.gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One session for each corner, from constraints without port drivers
TILE_VIEW_CORNERS := SS TT FF
TILE_VIEWS := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_DIR)/views/xbar_tile_$(corner).lib)

$(TILE_DIR)/views/xbar_tile_%.lib: $(TILE_DIR)/final.odb flow/tile/views.tcl $(TILE_TCL) $(TILE_SDC) \
                                   $(call tile_settings,routing views)
	@mkdir -p $(TILE_LOGS)
	@start=$$(date +%s); \
	if TILE_CORNER=$* SDC_NO_DRIVERS=1 TILE_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) flow/tile/views.tcl \
	        > $(TILE_LOGS)/views_$*.log 2>&1; then \
	    echo "views $*: $$(( $$(date +%s) - start )) s" | tee -a $(TILE_LOGS)/times.txt; \
	else \
	    tail -20 $(TILE_LOGS)/views_$*.log; echo "views $* failed: $(TILE_LOGS)/views_$*.log"; exit 1; \
	fi

# The slow session also writes the abstract and the netlist.
$(TILE_DIR)/views/xbar_tile.lef $(TILE_DIR)/views/xbar_tile.v: $(TILE_DIR)/views/xbar_tile_SS.lib

tile-views: $(TILE_VIEWS) $(TILE_DIR)/views/xbar_tile.lef
	@ls $(TILE_DIR)/views

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells coloured by the unit that their names or neighbours give, the
# clock nets and the M5 and M6 straps; KLayout draws it.
PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# tile_picture DEF PNG
tile_picture = $(PICTURE_PYTHON) scripts/layout_picture.py --def $(1) --level tile --title "xbar_tile, routed" \
    --lef $(wordlist 2,4,$(TILE_LEFS)) --straps M5 M6 --clock-width 0.08 --width 1600 --out $(2)

tile-image: $(TILE_DIR)/final.def scripts/layout_picture.py scripts/row_instances.py
	@mkdir -p $(TILE_DIR)/reports
	$(call tile_picture,$<,$(TILE_DIR)/reports/layout.png)

tile-final: tile-eco tile-gds tile-views

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Sign-off extracts and times the finished tile at the grade that the flow
# closes (1.0 GHz), and the ECO stage edits it on those parasitics into the
# final one. The rest of sign-off's timing group (clocks, constraints,
# exceptions) takes some 18 minutes more and judges nothing the ECO reads.
# sign-off exits 1 while timing fails, which is what the ECO is for, so only
# its reports decide.
TILE_SIGNOFF_DIR ?= $(BUILD)/signoff/xbar_tile_finished
export TILE_SIGNOFF_DIR

# Room that the row leaves at the tile's pins, as the row's ECO writes it
# (reports/tile_pin_room.txt). Without it the leakage recovery keeps the
# logic of every port as it is.
TILE_PORT_ROOM ?=
export TILE_PORT_ROOM

$(TILE_SIGNOFF_DIR)/parasitics/SS.spef $(TILE_SIGNOFF_DIR)/parasitics/FF.spef &: \
        $(TILE_DIR)/finished.def signoff/xbar_tile_1000.toml signoff/xbar_tile_1000.limits.toml $(TILE_SDC)
	@mkdir -p $(TILE_LOGS)
	@signoff run signoff/xbar_tile_1000.toml -D tile=$(TILE_DIR) -D layout=finished --only parasitics,slack --out $(TILE_SIGNOFF_DIR) -j 4 \
	    > $(TILE_LOGS)/eco_signoff.log 2>&1; status=$$?; \
	tail -3 $(TILE_LOGS)/eco_signoff.log; \
	if [ $$status -gt 1 ]; then echo "sign-off of the finished tile stopped: $(TILE_LOGS)/eco_signoff.log"; exit 1; fi
	@for file in parasitics/SS.spef parasitics/FF.spef timing/func/SS/setup.rpt; do \
	    test -s $(TILE_SIGNOFF_DIR)/$$file || { echo "sign-off wrote no $$file"; exit 1; }; \
	done

$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v &: \
        $(TILE_DIR)/10_finished.odb $(TILE_SIGNOFF_DIR)/parasitics/SS.spef $(TILE_SIGNOFF_DIR)/parasitics/FF.spef \
        flow/tile/eco.tcl flow/tile/final_report.tcl flow/common/vt_recover.tcl $(TILE_TIMING_TCL) $(CHECK_TOOL_FILES) \
        $(ECO_TOOL_FILES) $(HOLD_TOOL_FILES) $(TILE_TCL) $(TILE_SDC) $(call tile_settings,routing clock wiring eco) \
        $(TILE_PORT_ROOM)
	$(call run_stage,eco)

tile-eco: $(TILE_DIR)/final.odb
	@cat $(TILE_DIR)/reports/final_summary.rpt

# ----------------------------------------------------------------------------
# Stage checks on bad databases
# ----------------------------------------------------------------------------
# Each check of the stages after placement must fail on a database with its
# own fault.
ROUTE_FAULTS := window:arrivals.lie.over scan_enable:scan_en.tree.reaches output_buffer:outputs.lack \
                overflow:leaves.an.overflow markers:router.markers.remain

tile-route-checks-bad: $(TILE_DIR)/7_cts.odb $(TILE_DIR)/9_routed.odb tests/cases/route_checks_bad.tcl
	@for entry in $(ROUTE_FAULTS); do \
	    fault=$${entry%%:*}; expect=$${entry#*:}; \
	    log=$(TILE_LOGS)/route_checks_bad_$$fault.log; \
	    if CHECK_FAULT=$$fault TILE_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) tests/cases/route_checks_bad.tcl \
	            > $$log 2>&1; then \
	        tail -5 $$log; echo "the $$fault fault passed the checks"; exit 1; \
	    fi; \
	    grep -m1 "^FAIL: .*$$expect" $$log || { tail -5 $$log; echo "the $$fault fault failed for another reason"; exit 1; }; \
	done
	@echo "each stage check failed on its fault"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Constraints in every mode, supplies and macros of the placed tile
TILE_MODES := flow func shift capture

tile-checks: $(TILE_DIR)/6_placed.odb flow/tile/checks.tcl
	@for mode in $(TILE_MODES); do \
	    if TILE_MODE=$$mode TILE_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) flow/tile/checks.tcl \
	            > $(TILE_LOGS)/checks_$$mode.log 2>&1; then \
	        grep "^checks:" $(TILE_LOGS)/checks_$$mode.log; \
	    else \
	        tail -20 $(TILE_LOGS)/checks_$$mode.log; echo "checks failed in $$mode mode"; exit 1; \
	    fi; \
	done

# Each check must fail on a placed tile with its own fault.
CHECK_FAULTS := unmatched:match.nothing unconstrained:check_setup.found.gaps \
                supply:supply.pins.are.unconnected macro:macro.faults

tile-checks-bad: $(TILE_DIR)/6_placed.odb tests/cases/checks_bad.tcl
	@for entry in $(CHECK_FAULTS); do \
	    fault=$${entry%%:*}; expect=$${entry#*:}; \
	    log=$(TILE_LOGS)/checks_bad_$$fault.log; \
	    if CHECK_FAULT=$$fault TILE_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) tests/cases/checks_bad.tcl \
	            > $$log 2>&1; then \
	        tail -5 $$log; echo "the $$fault fault passed the checks"; exit 1; \
	    fi; \
	    grep -m1 "^FAIL: .*$$expect" $$log || { tail -5 $$log; echo "the $$fault fault failed for another reason"; exit 1; }; \
	done
	@echo "each check failed on its fault"

tile-floorplan-check: $(TILE_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/tile/settings.tcl

# A floorplan that breaks each rule must fail, each rule by name.
tile-floorplan-check-bad:
	@mkdir -p $(TILE_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	        --settings tests/cases/floorplan_bad_settings.tcl > $(TILE_DIR)/floorplan_bad.log 2>&1; then \
	    cat $(TILE_DIR)/floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@cat $(TILE_DIR)/floorplan_bad.log
	@missing=0; while read -r rule; do \
	    grep -q "^FAIL $$rule:" $(TILE_DIR)/floorplan_bad.log || { echo "rule $$rule did not fail"; missing=1; }; \
	done < <(grep -v '^#' tests/cases/floorplan_bad.expect); exit $$missing
	@echo "check_floorplan failed the bad floorplan on every expected rule"

# Synthesized and placed netlists against the RTL
tile-equiv: $(TILE_DIR)/synth.v $(EQUIV_TOOL_FILES)
	$(EQUIV_TILE) $(TILE_DIR)/synth.v $(TILE_DIR)/equiv_synth $(TILE_DIR)/synth_stages \
	    $(EQUIV_BUDGET_S) $(TILE_RTL)

tile-equiv-placed: $(TILE_DIR)/placed.v $(EQUIV_TOOL_FILES)
	$(EQUIV_TILE) $(TILE_DIR)/placed.v $(TILE_DIR)/equiv_placed - $(EQUIV_BUDGET_S) $(TILE_RTL)

# A netlist with one gate changed must fail the same job as not equivalent.
tile-equiv-bad: $(TILE_DIR)/synth.v tests/cases/equiv_bad.sed $(EQUIV_TOOL_FILES)
	@mkdir -p $(TILE_DIR)/equiv_bad
	sed -f tests/cases/equiv_bad.sed $(TILE_DIR)/synth.v > $(TILE_DIR)/equiv_bad/synth_bad.v
	@if cmp -s $(TILE_DIR)/synth.v $(TILE_DIR)/equiv_bad/synth_bad.v; then \
	    echo "equiv_bad.sed changed nothing in the netlist"; exit 1; \
	fi
	@if $(EQUIV_TILE) $(TILE_DIR)/equiv_bad/synth_bad.v $(TILE_DIR)/equiv_bad/work - \
	        $(EQUIV_BUDGET_S) $(TILE_RTL) > $(TILE_DIR)/equiv_bad/equiv.log 2>&1; then \
	    echo "the equivalence job passed a changed netlist"; exit 1; \
	fi
	@grep -q "NOT-EQUIVALENT" $(TILE_DIR)/equiv_bad/equiv.log || \
	    { tail -5 $(TILE_DIR)/equiv_bad/equiv.log; echo "the job failed without finding the difference"; exit 1; }
	@grep -m1 "Found difference" $(TILE_DIR)/equiv_bad/equiv.log | cut -c1-160
	@echo "the equivalence job failed the changed netlist as expected"

tile-ci: tile-place tile-checks tile-checks-bad tile-floorplan-check tile-floorplan-check-bad tile-equiv tile-equiv-placed \
         tile-equiv-bad

tile-clean:
	rm -rf $(TILE_DIR)

# ----------------------------------------------------------------------------
# Row synthesis
# ----------------------------------------------------------------------------
# Tiles stay black boxes and the SRAMs macros. The row's layout takes its
# netlist from here until it has a folder of its own.
ROW_DIR ?= $(BUILD)/flow_scratch/row
ROW_RTL  = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/xbar_tile.sv

.PHONY: row-synth

# The COLLISIONS count's carry network is asked for in less than the period,
# as constraints/xbar_row_synth.sdc gives its reason.
ROW_SYNTH_SDC := constraints/xbar_row_synth.sdc

$(ROW_DIR)/synth.v: $(ROW_RTL) constraints/xbar_row.sdc $(ROW_SYNTH_SDC) flow/common/platform.tcl tools/synth_row.tcl
	@mkdir -p $(ROW_DIR)
	SYNTH_EXTRA_SDC=$(ROW_SYNTH_SDC) $(SYNTH_ROW) $(ROW_DIR) $(ROW_RTL) > $(ROW_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ROW_DIR)/synth.log; exit 1; }

row-synth: $(ROW_DIR)/synth.v
	@grep -m1 -E "^ +[0-9]+ +[0-9.]+ cells" $(ROW_DIR)/synth_cells.rpt
