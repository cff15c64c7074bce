# ============================================================================
# eco.mk : post-route ECO and timing stage of the routed row
# ============================================================================

# The stage starts from the routed row and sign-off's parasitics of it, and
# its row is the one that sign-off judges. A timing ECO names nothing more:
# its repair runs on every net as sign-off timed it. A functional ECO also names its patches (to rtl/, tb/ and
# model/, applied to a copy), the registers whose next state they change,
# its own sign-off configuration and its frozen table, for example
#   make signoff-eco ECO_PATCHES="eco/rtl.patch eco/bench.patch" \
#       ECO_REGISTERS='u_reg_file\.count\[\d+\].*' ECO_CONFIG=signoff/xbar_row_eco2.toml \
#       ECO_FROZEN=signoff/xbar_row_eco2_frozen.toml
ECO_BUILD     := $(BUILD)/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   ?=
ECO_REGISTERS ?=
ECO_CONFIG    ?=
ECO_FROZEN    ?=
ECO_SYNTH_SDC ?= $(ROW_SYNTH_SDC)

# The routed row and the tile's final views, which the ECO starts from
ECO_ROW        := $(BUILD)/row
ECO_TILE_VIEWS := $(BUILD)/tile/views

.PHONY: eco-src eco-bench eco-bench-one eco-synth eco-cones eco-edit eco-route eco-gds eco-final eco-frozen \
        eco-frozen-check eco-checks-bad signoff-eco

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A copy of the RTL, bench and model with the patches applied. The copy is
# renewed only when its text changes, so that its dates follow its content.
ECO_ORIGINALS := $(shell find rtl tb model -type f 2>/dev/null | sort)

$(ECO_SRC)/stamp: $(ECO_ORIGINALS) $(ECO_PATCHES)
	@rm -rf $(ECO_BUILD)/src_new
	@mkdir -p $(ECO_BUILD)/src_new
	@cp -r rtl tb model $(ECO_BUILD)/src_new/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_BUILD)/src_new --no-backup-if-mismatch < $$patch \
	        || { echo "$$patch does not apply to the sources"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC)
	@cd $(ECO_BUILD)/src_new && find . -type f | while read -r file; do \
	    if ! cmp -s "$$file" "../src/$$file"; then mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; fi; \
	done
	@rm -rf $(ECO_BUILD)/src_new
	@touch $@

$(ECO_SRC)/rtl/% $(ECO_SRC)/tb/% $(ECO_SRC)/model/%: $(ECO_SRC)/stamp ;

eco-src: $(ECO_SRC)/stamp
	@echo "eco: patched sources in $(ECO_SRC)"

# ----------------------------------------------------------------------------
# Bench on the patched RTL
# ----------------------------------------------------------------------------
# The row's bench rules, run inside the patched copy
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/mk/bench.mk BUILD=$(abspath $(ECO_BUILD))

eco-bench: $(ECO_SRC)/stamp
	@$(ECO_BENCH_MAKE) bench

eco-bench-one: $(ECO_SRC)/stamp
	@$(ECO_BENCH_MAKE) bench-one TEST=$(TEST)

# ----------------------------------------------------------------------------
# Synthesis of the patched row
# ----------------------------------------------------------------------------
# The row's own synthesis, on the patched copy. Its netlist is the ECO's
# reference for equivalence and the source of the new cones.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) \
          $(ECO_SRC)/rtl/tile/xbar_tile.sv

$(ECO_BUILD)/synth/synth.v: $(ECO_SRC)/stamp constraints/xbar_row.sdc $(ECO_SYNTH_SDC) flow/common/platform.tcl \
                           tools/synth_row.tcl
	@mkdir -p $(ECO_BUILD)/synth
	@start=$$(date +%s); \
	if SYNTH_EXTRA_SDC=$(ECO_SYNTH_SDC) $(SYNTH_ROW) $(ECO_BUILD)/synth $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1; then \
	    echo "eco synthesis: $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -30 $(ECO_BUILD)/synth/synth.log; echo "eco synthesis failed: $(ECO_BUILD)/synth/synth.log"; exit 1; \
	fi

eco-synth: $(ECO_BUILD)/synth/synth.v
	@grep -m1 -E "^ +[0-9]+ +[0-9.]+ cells" $(ECO_BUILD)/synth/synth_cells.rpt

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# The registers whose next state the patches change. A cone ends at
# registers, latches, clock gates, macros and the reset bypass cells, which
# keep their names.
ECO_LEAVES    := 'DFF.*' 'SDF.*' 'ICG.*' 'DHL.*' 'DLL.*' 'xbar_tile' 'fakeregfile_128x64' \
                 '.*u_bypass_(inv|mux)' '.*u_icg'
ECO_LEFS       = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(ECO_TILE_VIEWS)/xbar_tile.lef $(ECO_ROW)/fakeregfile_128x64.lef

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/synth/synth.v scripts/eco_cones.py $(ECO_TILE_VIEWS)/xbar_tile.lef \
                        $(ECO_ROW)/fakeregfile_128x64.lef
	@test -n "$(ECO_REGISTERS)" || { echo "eco: patches without ECO_REGISTERS"; exit 1; }
	$(PYTHON) scripts/eco_cones.py --netlist $< --lef $(ECO_LEFS) --registers $(ECO_REGISTERS) \
	    --leaves $(ECO_LEAVES) --prefix eco_ --out $@ | tee $(ECO_BUILD)/cones.log

eco-cones: $(ECO_BUILD)/cones.tcl

# ----------------------------------------------------------------------------
# Sign-off parasitics of the routed row
# ----------------------------------------------------------------------------
# The repair times every net that the routed row had on sign-off's own
# extraction of it.
ECO_START_SIGNOFF := $(ECO_BUILD)/start_signoff
ECO_START_SPEFS   := $(ECO_START_SIGNOFF)/parasitics/SS.spef $(ECO_START_SIGNOFF)/parasitics/FF.spef

$(ECO_START_SPEFS) &: $(ECO_ROW)/final.def signoff/xbar_row.toml
	signoff run signoff/xbar_row.toml -D row=$(ECO_ROW) --only parasitics --out $(ECO_START_SIGNOFF) -j 4

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
ECO_TCL   := flow/eco/settings.tcl flow/row/settings.tcl flow/common/platform.tcl flow/common/stage.tcl \
             flow/row/open.tcl flow/row/clock_report.tcl
ECO_LOGS  := $(ECO_BUILD)/logs
ECO_CONES := $(if $(ECO_PATCHES),$(ECO_BUILD)/cones.tcl)
ECO_ENV    = ECO_BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_ROW)/final.odb ECO_SPEF_DIR=$(ECO_START_SIGNOFF)/parasitics \
             ECO_CONES=$(ECO_CONES) ROW_BUILD=$(ECO_ROW) ROW_TILE_VIEW_DIR=$(ECO_TILE_VIEWS)

# run_eco_stage NAME: one layout session on flow/eco/NAME.tcl, logged and timed
define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s); \
	if $(ECO_ENV) $(PNR) $(PNR_FLAGS) flow/eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1; then \
	    grep -E '^(cones|eco|start|repaired|final)' $(ECO_LOGS)/$(1).log; \
	    echo "eco $(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt; \
	else \
	    tail -30 $(ECO_LOGS)/$(1).log; echo "eco $(1) failed: $(ECO_LOGS)/$(1).log"; exit 1; \
	fi
endef

$(ECO_BUILD)/3_global_route.odb: $(ECO_ROW)/final.odb $(ECO_CONES) $(ECO_START_SPEFS) \
                                 flow/eco/edit.tcl flow/eco/cones.tcl flow/common/vt_recover.tcl $(ECO_TCL) \
                                 $(PNR_REPAIR_HOOK) $(PNR_ECO_HOOK) $(HOLD_TOOL_FILES) \
                                 constraints/xbar_row.sdc
	$(call run_eco_stage,edit)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: \
        $(ECO_BUILD)/3_global_route.odb flow/eco/route.tcl $(ECO_TCL) constraints/xbar_row.sdc
	$(call run_eco_stage,route)

eco-edit: $(ECO_BUILD)/3_global_route.odb
eco-route: $(ECO_BUILD)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The row's merge, on the ECO's DEF, with the SLVT cells that its repair may
# use
ECO_LEFS_GDS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ECO_ROW)/fakeregfile_128x64.lef $(ECO_TILE_VIEWS)/xbar_tile.lef

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_ROW)/fakeregfile_128x64.lef mk/eco.mk
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(ECO_LEFS_GDS) --reference-dir $(ECO_BUILD)

ECO_GDS_INPUTS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/tile/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/klayout.lyt $(BUILD)/tile/final.gds
	@start=$$(date +%s); \
	if GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=xbar_row -rd in_def=$(ECO_BUILD)/final.def \
	        -rd in_files="$(ECO_GDS_INPUTS)" -rd seal_file="" -rd out_file=$(ECO_BUILD)/merging.gds \
	        -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
	        -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/gds.log 2>&1; then \
	    echo "eco gds: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt; \
	else \
	    tail -20 $(ECO_LOGS)/gds.log; echo "eco gds merge failed: $(ECO_LOGS)/gds.log"; exit 1; \
	fi
	@if grep -iE "warn|error" $(ECO_LOGS)/gds.log | grep -v "DEF UNITS does not match reader DBU" \
	        | grep -v "LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY"; then \
	    echo "eco gds merge warned: $(ECO_LOGS)/gds.log"; exit 1; \
	fi
	@mv $(ECO_BUILD)/merging.gds $@

eco-gds: $(ECO_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# The removed cells of the replaced cones are the only exceptions to the
# frozen placement. The ECO's committed table must name exactly those that
# its script removed. A timing ECO removes none.
eco-frozen: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	@test -n "$(ECO_FROZEN)" || { echo "eco: name the frozen table, ECO_FROZEN=signoff/NAME_frozen.toml"; exit 1; }
	$(PYTHON) scripts/eco_frozen.py --cones $(ECO_BUILD)/reports/cones.rpt --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
ifneq ($(ECO_PATCHES),)
	@test -n "$(ECO_FROZEN)" || { echo "eco: name the frozen table, ECO_FROZEN=signoff/NAME_frozen.toml"; exit 1; }
	@$(PYTHON) scripts/eco_frozen.py --cones $(ECO_BUILD)/reports/cones.rpt --out $(ECO_BUILD)/frozen.toml
	@cmp -s $(ECO_BUILD)/frozen.toml $(ECO_FROZEN) || \
	    { diff $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml | head -10; echo "$(ECO_FROZEN) is stale: make eco-frozen"; exit 1; }
	@echo "frozen: $(ECO_FROZEN) names the cells that the ECO removed"
else
	@echo "frozen: a timing ECO, no cell removed"
endif

# A cone that reads an undriven net, and a cone report with a line of an
# unknown kind, must each stop their script.
eco-checks-bad: scripts/eco_cones.py scripts/eco_frozen.py tests/cases/eco_cones_bad.v tests/cases/eco_frozen_bad.rpt
	@mkdir -p $(ECO_BUILD)/bad
	@if $(PYTHON) scripts/eco_cones.py --netlist tests/cases/eco_cones_bad.v \
	        --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --registers 'count\[0\].*' \
	        --leaves 'DFF.*' --out $(ECO_BUILD)/bad/cones.tcl > $(ECO_BUILD)/bad/cones.log 2>&1; then \
	    echo "eco_cones.py took a cone with an undriven net"; exit 1; \
	fi
	@grep -m1 "^FAIL: net n2 in the cone of .* has no driver" $(ECO_BUILD)/bad/cones.log || \
	    { cat $(ECO_BUILD)/bad/cones.log; echo "eco_cones.py failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/eco_frozen.py --cones tests/cases/eco_frozen_bad.rpt --out $(ECO_BUILD)/bad/frozen.toml \
	        > $(ECO_BUILD)/bad/frozen.log 2>&1; then \
	    echo "eco_frozen.py passed a report with an unknown line"; exit 1; \
	fi
	@grep -m1 "^FAIL: .*unparsed line: moved" $(ECO_BUILD)/bad/frozen.log || \
	    { cat $(ECO_BUILD)/bad/frozen.log; echo "eco_frozen.py failed for another reason"; exit 1; }
	@echo "each ECO script stopped on its bad input"

# ----------------------------------------------------------------------------
# Whole ECO and its sign-off
# ----------------------------------------------------------------------------
eco-final: eco-gds eco-frozen-check

signoff-eco: eco-final
	@test -n "$(ECO_CONFIG)" || { echo "eco: name the ECO's configuration, ECO_CONFIG=signoff/NAME.toml"; exit 1; }
	signoff run $(ECO_CONFIG) --record --out $(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG))) -j 4
