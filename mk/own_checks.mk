# ============================================================================
# own_checks.mk : flat timing, floorplan figures and drop of the row
# ============================================================================

.PHONY: flat-timing flat-timing-bad floorplan-metrics floorplan-metrics-bad ir-drop ir-drop-bad \
        row-hold-buffers row-hold-buffers-bad tile-hold-buffers

# The judged row, OWN_ROW and OWN_ROW_SIGNOFF, is set in handoff.mk, and the
# grade in grade.mk.
OWN_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow scripts constraints mk tools || echo ' with edits')

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
FLAT_DIR          := $(BUILD)/flat$(GRADE_SUFFIX)
FLAT_MODES        := func shift capture
FLAT_CORNERS      := SS FF
FLAT_ROW_NETLIST  := $(OWN_ROW)/final.v
FLAT_TILE_NETLIST := $(BUILD)/tile/final.v
FLAT_TILE_SPEF    := $(BUILD)/tile/final.spef
FLAT_SDC          := constraints/xbar_row.sdc
FLAT_FILES        := flow/flat/timing.tcl flow/flat/common.tcl scripts/flat_timing.py $(FLAT_SDC)

# The row's wires are timed on sign-off's own extraction, and each session is
# held to sign-off's worst paths of its mode and corner. The router's
# extraction (FLAT_ROW_EXTRACTION=router) reads long wires up to 50 ps
# faster, so it is timed without that comparison. Each grade is held to its
# own sign-off of the row.
FLAT_SIGNOFF_DIR    ?= $(OWN_ROW_SIGNOFF)
FLAT_ROW_EXTRACTION ?= signoff
ifeq ($(FLAT_ROW_EXTRACTION),signoff)
flat_row_spef = $(FLAT_SIGNOFF_DIR)/parasitics/$(1).spef
flat_compare  = $(FLAT_SIGNOFF_DIR)/timing/$(1)/$(2)/sta.tsv
FLAT_VERDICT_FLAGS := --compare
else ifeq ($(FLAT_ROW_EXTRACTION),router)
flat_row_spef = $(OWN_ROW)/final.spef
flat_compare  =
FLAT_VERDICT_FLAGS :=
else
$(error FLAT_ROW_EXTRACTION is signoff or router, not $(FLAT_ROW_EXTRACTION))
endif

# flat_session FOLDER MODE CORNER SDC TILE_SPEFS ROW_SPEF COMPARE: one session, logged in FOLDER
define flat_session
mkdir -p $(1) && $(GRADE_ENV) FLAT_DIR=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_TILE_SPEFS="$(5)" \
    FLAT_ROW_NETLIST=$(FLAT_ROW_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_ROW_SPEF=$(6) \
    FLAT_COMPARE=$(7) FLAT_THREADS=$(FLAT_THREADS) $(PNR) $(FLAT_PNR_FLAGS) flow/flat/timing.tcl > $(1)/session.log 2>&1
endef
FLAT_TILE_SPEFS := $(foreach k,0 1 2 3 4 5 6 7,$(FLAT_TILE_SPEF))

# Every session runs, one after the other, so that the verdict covers them
# all; one that fails leaves no summary, which the verdict counts.
flat-timing: $(FLAT_FILES)
	@rm -rf $(FLAT_DIR)/sessions
	@for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        folder=$(FLAT_DIR)/sessions/$${mode}_$${corner}; start=$$(date +%s); \
	        if $(call flat_session,$$folder,$$mode,$$corner,$(FLAT_SDC),$(FLAT_TILE_SPEFS),$(call flat_row_spef,$$corner),$(call flat_compare,$$mode,$$corner)); then \
	            echo "flat $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	        else \
	            tail -5 $$folder/session.log; echo "flat $$mode $$corner failed: $$folder/session.log"; \
	        fi; \
	    done; \
	done
	@echo "make flat-timing at $(OWN_COMMIT), grade $(GRADE) ($(GRADE_PERIOD_PS) ps), row $(OWN_ROW)," \
	    "row extraction $(FLAT_ROW_EXTRACTION)" > $(FLAT_DIR)/flat_timing.rpt
	@$(PYTHON) scripts/flat_timing.py --dir $(FLAT_DIR)/sessions --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	    --period-ps $(GRADE_PERIOD_PS) $(FLAT_VERDICT_FLAGS) | tee -a $(FLAT_DIR)/flat_timing.rpt; exit $${PIPESTATUS[0]}

# Four bad inputs: clk timed 300 ps short must fail the allocator paths,
# and the same session must be refused as a verdict of the other grade. A
# tile copy without its parasitics or sign-off's table missing must end the
# session before timing.
FLAT_SS_SPEF    := $(FLAT_SIGNOFF_DIR)/parasitics/SS.spef
FLAT_SS_COMPARE := $(FLAT_SIGNOFF_DIR)/timing/func/SS/sta.tsv
FLAT_BAD_PERIOD := $(if $(filter 1111,$(GRADE_PERIOD_PS)),1000,1111)

flat-timing-bad: $(FLAT_FILES) tests/cases/flat_timing_bad.sdc
	@rm -rf $(FLAT_DIR)/bad
	@$(call flat_session,$(FLAT_DIR)/bad/tight/func_SS,func,SS,tests/cases/flat_timing_bad.sdc,$(FLAT_TILE_SPEFS),$(FLAT_SS_SPEF),) \
	    || { tail -5 $(FLAT_DIR)/bad/tight/func_SS/session.log; echo "the tight session did not finish"; exit 1; }
	@if $(PYTHON) scripts/flat_timing.py --dir $(FLAT_DIR)/bad/tight --modes func --corners SS \
	        --period-ps $(GRADE_PERIOD_PS) > $(FLAT_DIR)/bad/tight.log 2>&1; then \
	    cat $(FLAT_DIR)/bad/tight.log; echo "flat timing passed clk 300 ps short"; exit 1; \
	fi
	@grep -m3 "^FAIL func SS: allocator" $(FLAT_DIR)/bad/tight.log || \
	    { cat $(FLAT_DIR)/bad/tight.log; echo "flat timing failed the tight clock for another reason"; exit 1; }
	@$(PYTHON) scripts/flat_timing.py --dir $(FLAT_DIR)/bad/tight --modes func --corners SS \
	    --period-ps $(FLAT_BAD_PERIOD) > $(FLAT_DIR)/bad/grade.log 2>&1; status=$$?; \
	[ $$status -eq 2 ] && grep -m1 "^ERROR: .*clk period $(GRADE_PERIOD_PS) ps, not $(FLAT_BAD_PERIOD)" $(FLAT_DIR)/bad/grade.log || \
	    { cat $(FLAT_DIR)/bad/grade.log; echo "flat timing judged a $(GRADE_PERIOD_PS) ps session at $(FLAT_BAD_PERIOD) ps (exit $$status)"; exit 1; }
	@if $(call flat_session,$(FLAT_DIR)/bad/missing/func_SS,func,SS,$(FLAT_SDC),$(foreach k,0 1 2 3 4,$(FLAT_TILE_SPEF)) $(FLAT_DIR)/bad/absent.spef $(FLAT_TILE_SPEF) $(FLAT_TILE_SPEF),$(FLAT_SS_SPEF),); then \
	    echo "the session ran with tile 5's parasitics missing"; exit 1; \
	fi
	@grep -m1 "^FAIL: missing or empty input .*absent.spef" $(FLAT_DIR)/bad/missing/func_SS/session.log || \
	    { tail -5 $(FLAT_DIR)/bad/missing/func_SS/session.log; echo "the session failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/flat_timing.py --dir $(FLAT_DIR)/bad/missing --modes func --corners SS \
	        --period-ps $(GRADE_PERIOD_PS); then \
	    echo "flat timing passed without a summary"; exit 1; \
	fi
	@if $(call flat_session,$(FLAT_DIR)/bad/unread/func_SS,func,SS,$(FLAT_SDC),$(FLAT_TILE_SPEFS),$(FLAT_SS_SPEF),$(FLAT_DIR)/bad/absent_sta.tsv); then \
	    echo "the session ran without sign-off's table"; exit 1; \
	fi
	@grep -m1 "^FAIL: missing or empty input .*absent_sta.tsv" $(FLAT_DIR)/bad/unread/func_SS/session.log || \
	    { tail -5 $(FLAT_DIR)/bad/unread/func_SS/session.log; echo "the session failed for another reason"; exit 1; }
	@echo "flat timing failed the tight clock, refused it as the other grade, and stopped on the missing" \
	    "parasitics and the missing table as expected"

# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------
FLOORPLAN_DIR := $(BUILD)/flat/floorplan

floorplan_metrics = $(PYTHON) scripts/floorplan_metrics.py --tile-def $(1) --tile-netlist $(2) --row-def $(3) \
    --tile-lef $(4) --tile-settings flow/tile/settings.tcl --row-settings flow/row/settings.tcl

floorplan-metrics: scripts/floorplan_metrics.py
	@mkdir -p $(FLOORPLAN_DIR)
	@echo "make floorplan-metrics at $(OWN_COMMIT), row $(OWN_ROW)" > $(FLOORPLAN_DIR)/floorplan_metrics.rpt
	@$(call floorplan_metrics,$(BUILD)/tile/final.def,$(BUILD)/tile/final.v,$(OWN_ROW)/final.def,$(BUILD)/tile/views/xbar_tile.lef) \
	    | tee -a $(FLOORPLAN_DIR)/floorplan_metrics.rpt; exit $${PIPESTATUS[0]}

# The bad floorplan must fail each limit by name.
floorplan-metrics-bad: scripts/floorplan_metrics.py tests/cases/floorplan_metrics_bad.expect
	@mkdir -p $(FLOORPLAN_DIR)
	@if $(call floorplan_metrics,tests/cases/floorplan_metrics_bad_tile.def,tests/cases/floorplan_metrics_bad_tile.v,tests/cases/floorplan_metrics_bad_row.def,tests/cases/floorplan_metrics_bad.lef) \
	        > $(FLOORPLAN_DIR)/bad.log 2>&1; then \
	    cat $(FLOORPLAN_DIR)/bad.log; echo "floorplan_metrics passed a bad floorplan"; exit 1; \
	fi
	@cat $(FLOORPLAN_DIR)/bad.log
	@missing=0; while read -r limit; do \
	    grep -q "^FAIL $$limit:" $(FLOORPLAN_DIR)/bad.log || { echo "limit $$limit did not fail"; missing=1; }; \
	done < <(grep -v '^#' tests/cases/floorplan_metrics_bad.expect); exit $$missing
	@echo "floorplan_metrics failed the bad floorplan on every expected limit"

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
IR_DIR      := $(BUILD)/ir$(GRADE_SUFFIX)
IR_POWER    := $(BUILD)/power$(GRADE_SUFFIX)/power_full.json
IR_POWER_TT := $(BUILD)/power$(GRADE_SUFFIX)/TT/power_full.json
IR_BUMPS    := signoff/xbar_row_bumps.toml
IR_FILES    := flow/flat/ir_row.tcl flow/flat/ir_tile.tcl flow/flat/ir_flat.tcl flow/flat/ir_common.tcl \
               flow/flat/common.tcl scripts/ir_drop.py scripts/ir_flat_def.py

# ir_run FOLDER POWER CORNER: bumps of the routed row, loads, the row's
# analysis, the tile's at each position, and the row with the tiles merged
# into it
define ir_run
rm -rf $(1) && mkdir -p $(1) && \
$(PYTHON) scripts/row_bumps.py --def $(OWN_ROW)/final.def --settings flow/row/settings.tcl --out $(1)/bumps.toml \
    > $(1)/bumps.log && \
{ diff -q <(grep '^ ' $(1)/bumps.toml) <(grep '^ ' $(IR_BUMPS)) > /dev/null || \
    echo "note: $(IR_BUMPS) differs from the bumps of the routed row, which the analysis takes"; } && \
$(PYTHON) scripts/ir_drop.py prepare --power $(2) --corner $(3) --bumps $(1)/bumps.toml \
    --row-settings flow/row/settings.tcl --libs $(PLATFORM_DIR)/lib/NLDM --out $(1) && \
{ $(GRADE_ENV) IR_DIR=$(1) IR_LOADS=$(1)/loads.tcl IR_ROW_DEF=$(OWN_ROW)/final.def IR_ROW_SPEF=$(OWN_ROW)/final.spef \
    IR_SRAM_LEF=$(BUILD)/row/fakeregfile_128x64.lef IR_TILE_LEF=$(BUILD)/tile/views/xbar_tile.lef \
    IR_TILE_LIB=$(BUILD)/tile/views/xbar_tile_SS.lib IR_THREADS=$(FLAT_THREADS) \
    $(PNR) $(FLAT_PNR_FLAGS) flow/flat/ir_row.tcl > $(1)/row.log 2>&1 || \
    { tail -5 $(1)/row.log; echo "row drop analysis failed: $(1)/row.log"; false; }; } && \
{ $(GRADE_ENV) IR_DIR=$(1) IR_LOADS=$(1)/loads.tcl IR_TILE_DEF=$(BUILD)/tile/final.def IR_TILE_SPEF=$(BUILD)/tile/final.spef \
    IR_FEED_DIR=$(1)/feeds IR_THREADS=$(FLAT_THREADS) \
    $(PNR) $(FLAT_PNR_FLAGS) flow/flat/ir_tile.tcl > $(1)/tile.log 2>&1 || \
    { tail -5 $(1)/tile.log; echo "tile drop analysis failed: $(1)/tile.log"; false; }; } && \
$(PYTHON) scripts/ir_flat_def.py --row-def $(OWN_ROW)/final.def --tile-def $(BUILD)/tile/final.def \
    --out $(1)/merged.def > $(1)/merged_def.log && \
{ $(GRADE_ENV) IR_DIR=$(1) IR_LOADS=$(1)/loads.tcl IR_FLAT_DEF=$(1)/merged.def IR_SRAM_LEF=$(BUILD)/row/fakeregfile_128x64.lef \
    IR_THREADS=$(FLAT_THREADS) $(PNR) $(FLAT_PNR_FLAGS) flow/flat/ir_flat.tcl > $(1)/merged.log 2>&1 || \
    { tail -5 $(1)/merged.log; echo "merged drop analysis failed: $(1)/merged.log"; false; }; }
endef

# The verdict is taken at SS, where the specification's targets and the power
# figures stand, on the grade's full load. TT runs on its own power figures
# as a record, and fails the target only when its inputs do.
ir-drop: $(IR_FILES)
	@$(call ir_run,$(IR_DIR)/run,$(IR_POWER),SS)
	@echo "make ir-drop at $(OWN_COMMIT), grade $(GRADE) ($(GRADE_PERIOD_PS) ps), row $(OWN_ROW)" > $(IR_DIR)/ir_drop.rpt
	@$(PYTHON) scripts/ir_drop.py judge --dir $(IR_DIR)/run | tee -a $(IR_DIR)/ir_drop.rpt; status=$${PIPESTATUS[0]}; \
	[ $$status -le 1 ] || exit $$status; \
	$(call ir_run,$(IR_DIR)/TT,$(IR_POWER_TT),TT) || exit 2; \
	echo "record at TT:" | tee -a $(IR_DIR)/ir_drop.rpt; \
	$(PYTHON) scripts/ir_drop.py judge --dir $(IR_DIR)/TT | sed 's/^/  /' | tee -a $(IR_DIR)/ir_drop.rpt; \
	[ $${PIPESTATUS[0]} -le 1 ] || exit 2; \
	exit $$status

# 204 mW a tile, about twenty times its full load, must fail at the tiles,
# and the verdict must stop without the row's cells, which name the loads
# beside the worst nodes. A missing power file, or one that names no
# corner, must stop the run before any analysis.
ir-drop-bad: $(IR_FILES) tests/cases/ir_power_bad.json
	@$(call ir_run,$(IR_DIR)/bad,tests/cases/ir_power_bad.json,SS)
	@if $(PYTHON) scripts/ir_drop.py judge --dir $(IR_DIR)/bad > $(IR_DIR)/bad.log 2>&1; then \
	    cat $(IR_DIR)/bad.log; echo "ir_drop passed ten times the tile power"; exit 1; \
	fi
	@grep -m2 "^FAIL tile [0-7] V" $(IR_DIR)/bad.log || \
	    { cat $(IR_DIR)/bad.log; echo "ir_drop failed the heavy tiles for another reason"; exit 1; }
	@rm $(IR_DIR)/bad/row_cells.txt
	@$(PYTHON) scripts/ir_drop.py judge --dir $(IR_DIR)/bad > $(IR_DIR)/bad_cells.log 2>&1; status=$$?; \
	[ $$status -eq 2 ] && grep -m1 "row_cells.txt is missing" $(IR_DIR)/bad_cells.log || \
	    { cat $(IR_DIR)/bad_cells.log; echo "ir_drop judged without the row's cells (exit $$status)"; exit 1; }
	@if $(PYTHON) scripts/ir_drop.py prepare --power $(IR_DIR)/absent.json --corner SS --bumps $(IR_BUMPS) \
	        --row-settings flow/row/settings.tcl --libs $(PLATFORM_DIR)/lib/NLDM \
	        --out $(IR_DIR)/absent > $(IR_DIR)/absent.log 2>&1; then \
	    echo "ir_drop prepared loads without a power file"; exit 1; \
	fi
	@grep -m1 "absent.json is missing" $(IR_DIR)/absent.log || { cat $(IR_DIR)/absent.log; exit 1; }
	@$(PYTHON) -c 'import json, sys; power = json.load(open(sys.argv[1])); del power["corner"]; \
	    json.dump(power, open(sys.argv[2], "w"))' tests/cases/ir_power_bad.json $(IR_DIR)/no_corner.json
	@if $(PYTHON) scripts/ir_drop.py prepare --power $(IR_DIR)/no_corner.json --corner SS --bumps $(IR_BUMPS) \
	        --row-settings flow/row/settings.tcl --libs $(PLATFORM_DIR)/lib/NLDM \
	        --out $(IR_DIR)/no_corner > $(IR_DIR)/no_corner.log 2>&1; then \
	    echo "ir_drop prepared loads from power figures without a corner"; exit 1; \
	fi
	@grep -m1 "no_corner.json names no corner" $(IR_DIR)/no_corner.log || { cat $(IR_DIR)/no_corner.log; exit 1; }
	@echo "ir_drop failed the heavy tiles, the missing cell list, the missing power file and the missing corner as expected"

# ----------------------------------------------------------------------------
# Hold buffers of the row
# ----------------------------------------------------------------------------
HOLD_DIR  := $(BUILD)/flat/hold
HOLD_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

row_hold_buffers = $(PYTHON) scripts/row_hold_buffers.py --netlist $(1) --def $(2) $(addprefix --lef ,$(3))

# Release 1.3's bound on the row's hold buffers (release 1.2 held 3,452)
HOLD_MAX := 1000

row-hold-buffers: scripts/row_hold_buffers.py
	@mkdir -p $(HOLD_DIR)
	@echo "make row-hold-buffers at $(OWN_COMMIT), row $(OWN_ROW)" > $(HOLD_DIR)/row_hold_buffers.rpt
	@$(call row_hold_buffers,$(OWN_ROW)/final.v,$(OWN_ROW)/final.def,$(HOLD_LEFS) $(BUILD)/row/fakeregfile_128x64.lef \
	    $(BUILD)/tile/views/xbar_tile.lef) --max $(HOLD_MAX) | tee -a $(HOLD_DIR)/row_hold_buffers.rpt; exit $${PIPESTATUS[0]}

# The tile's count may not rise above release 1.2's (tile R18). Its classes
# are named as the row's, with the tile's ports for the row's.
TILE_HOLD_MAX := 1775

tile-hold-buffers: scripts/row_hold_buffers.py
	@mkdir -p $(HOLD_DIR)
	@echo "make tile-hold-buffers at $(OWN_COMMIT), tile $(BUILD)/tile" > $(HOLD_DIR)/tile_hold_buffers.rpt
	@$(call row_hold_buffers,$(BUILD)/tile/final.v,$(BUILD)/tile/final.def,$(HOLD_LEFS)) --max $(TILE_HOLD_MAX) \
	    | tee -a $(HOLD_DIR)/tile_hold_buffers.rpt; exit $${PIPESTATUS[0]}

# The bad netlist carries an attribute line, and its DEF lacks hold2 and
# the ECO pad eco_hold2. Each must stop the count, as must a missing netlist.
HOLD_BAD := tests/cases/row_hold_buffers_bad

row-hold-buffers-bad: scripts/row_hold_buffers.py $(HOLD_BAD).v $(HOLD_BAD).def
	@rm -rf $(HOLD_DIR)/bad; mkdir -p $(HOLD_DIR)/bad
	@sed '/(\* keep \*)/d' $(HOLD_BAD).v > $(HOLD_DIR)/bad/plain.v
	@cmp -s $(HOLD_BAD).v $(HOLD_DIR)/bad/plain.v && { echo "$(HOLD_BAD).v has no attribute line"; exit 1; } || true
	@sed 's/hold2/eco_hold2/' $(HOLD_DIR)/bad/plain.v > $(HOLD_DIR)/bad/pad.v
	@for case in "$(HOLD_BAD).v:unparsed text '\* keep" "$(HOLD_DIR)/bad/plain.v:hold2 of the netlist is not in" \
	        "$(HOLD_DIR)/bad/pad.v:eco_hold2 of the netlist is not in" "$(HOLD_DIR)/bad/absent.v:absent.v is missing"; do \
	    netlist=$${case%%:*}; expect=$${case#*:}; \
	    $(call row_hold_buffers,$$netlist,$(HOLD_BAD).def,$(HOLD_LEFS)) > $(HOLD_DIR)/bad/run.log 2>&1; status=$$?; \
	    cat $(HOLD_DIR)/bad/run.log; \
	    [ $$status -eq 2 ] && grep -q "^ERROR: .*$$expect" $(HOLD_DIR)/bad/run.log || \
	        { echo "row_hold_buffers did not stop on $$netlist (exit $$status)"; exit 1; }; \
	done
	@sed 's/^COMPONENTS 2 ;/COMPONENTS 3 ;\n    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1080 ) N ;/' \
	    $(HOLD_BAD).def > $(HOLD_DIR)/bad/both.def
	@$(call row_hold_buffers,$(HOLD_DIR)/bad/plain.v,$(HOLD_DIR)/bad/both.def,$(HOLD_LEFS)) --max 1 \
	    > $(HOLD_DIR)/bad/max.log 2>&1; status=$$?; \
	cat $(HOLD_DIR)/bad/max.log; \
	[ $$status -eq 1 ] && grep -q "^FAIL: .* hold buffers in xbar_row (at most 1)" $(HOLD_DIR)/bad/max.log || \
	    { echo "row_hold_buffers did not fail a count over its bound (exit $$status)"; exit 1; }
	@echo "row_hold_buffers stopped on the attribute line, the buffer and the ECO pad missing from the DEF and the missing netlist, and failed a count over its bound"

# ----------------------------------------------------------------------------
# Gated registers of a tile
# ----------------------------------------------------------------------------
# The table of gated registers in doc/plan.rst, counted on the synthesized
# tile; the count stops with exit 2 on a register or gate that does not
# trace to the clock port.
.PHONY: tile-clock-gates tile-clock-gates-bad

tile-clock-gates: $(TILE_DIR)/synth.v scripts/tile_clock_gates.py
	$(PYTHON) scripts/tile_clock_gates.py $(TILE_DIR)/synth.v

tile-clock-gates-bad: scripts/tile_clock_gates.py tests/cases/tile_clock_gates_bad.v
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/tile_clock_gates.py tests/cases/tile_clock_gates_bad.v > $(BUILD)/tile_clock_gates_bad.log 2>&1; status=$$?; \
	cat $(BUILD)/tile_clock_gates_bad.log; \
	if [ $$status -ne 2 ]; then echo "tile_clock_gates exited $$status on a bad netlist, not 2"; exit 1; fi; \
	if ! grep -q "u_xbar_slice.out_q\[0\]: net loose_clk does not reach clk" $(BUILD)/tile_clock_gates_bad.log; then \
	    echo "tile_clock_gates failed the bad netlist for another reason"; exit 1; fi; \
	echo "tile_clock_gates stopped on the register whose clock does not trace"
