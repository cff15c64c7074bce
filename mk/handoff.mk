# ============================================================================
# handoff.mk : hand-off views, timing and reports of tile and row
# ============================================================================

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF_DIR)/xbar_tile
HANDOFF_ROW  := $(HANDOFF_DIR)/xbar_row

# Row that the own checks and the hand-off judge: its folder of final.*
# files and its sign-off results at the grade. Both are named here, since
# this file is read before own_checks.mk and its rules need them. The row is
# that of the post-route timing stage.
OWN_ROW         ?= $(BUILD)/eco
OWN_ROW_SIGNOFF ?= $(BUILD)/signoff/xbar_row$(GRADE_SUFFIX)

# A post-route repair may swap row cells to SLVT, so sessions on the row
# read all three flavours.
OWN_ROW_FLAVOURS := R L SL

# The row's folder and views, named here since row.mk comes later. The SRAM
# abstract stays the release row's.
HANDOFF_ROW_BUILD := $(OWN_ROW)
HANDOFF_VIEW_DIR  := $(TILE_DIR)/views
HANDOFF_SRAM_LEF  := $(BUILD)/row/fakeregfile_128x64.lef

HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift capture
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(mode)_SS $(mode)_FF)
HANDOFF_CHECKS   := power sram-enables ir-drop

.PHONY: handoff handoff-checks handoff-files handoff-reports handoff-manifest handoff-timing-bad pin-table \
        pin-table-bad row-instances own-row-views handoff-clean

# ----------------------------------------------------------------------------
# Whole hand-off
# ----------------------------------------------------------------------------
# Both levels to GDS with their views, then the power, enable and drop runs
# of each grade, then the files. The views serve both grades, and each grade
# has its own constraints, timing and reports. The runs' own verdicts do not
# stop the hand-off: their reports are handed over with them and listed in
# checks.txt.
handoff:
	@$(MAKE) --no-print-directory row-final
	@$(MAKE) --no-print-directory own-row-views ROW_TILE_VIEWS=final
	@$(MAKE) --no-print-directory handoff-checks
	@$(MAKE) --no-print-directory handoff-files ROW_TILE_VIEWS=final
	@$(MAKE) --no-print-directory handoff-manifest ROW_TILE_VIEWS=final

handoff-checks:
	@mkdir -p $(HANDOFF_DIR)/logs
	@touch $(HANDOFF_DIR)/logs/checks.start
	@rm -f $(HANDOFF_DIR)/checks.txt
	@for grade in $(GRADES); do \
	    for check in $(HANDOFF_CHECKS); do \
	        start=$$(date +%s); log=$(HANDOFF_DIR)/logs/$${check}_$$grade.log; \
	        $(MAKE) --no-print-directory $$check GRADE=$$grade > $$log 2>&1; status=$$?; \
	        echo "make $$check GRADE=$$grade: exit $$status, $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_DIR)/checks.txt; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Copies of the tile flow's views and the row's hand-off views. Each SPEF
# is written by the session of its corner's Liberty, which is therefore
# its prerequisite.
HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/,xbar_tile.lef xbar_tile.v \
                      $(foreach corner,$(HANDOFF_CORNERS),xbar_tile_$(corner).lib))
HANDOFF_ROW_VIEWS  := $(addprefix $(HANDOFF_ROW)/,xbar_row.lef xbar_row.v \
                      $(foreach corner,$(HANDOFF_CORNERS),xbar_row_$(corner).lib))
HANDOFF_TILE_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/xbar_tile_$(corner).spef)
HANDOFF_ROW_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROW)/xbar_row_$(corner).spef)

define handoff_copy
@mkdir -p $(@D)
@cp $(1) $@.new && mv $@.new $@
endef

$(HANDOFF_TILE_VIEWS): $(HANDOFF_TILE)/%: $(HANDOFF_VIEW_DIR)/%
	$(call handoff_copy,$<)

$(HANDOFF_TILE)/xbar_tile_%.spef: $(HANDOFF_VIEW_DIR)/xbar_tile_%.lib
	$(call handoff_copy,$(HANDOFF_VIEW_DIR)/xbar_tile_$*.spef)

$(HANDOFF_TILE)/xbar_tile.gds: $(TILE_DIR)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF_ROW_VIEWS): $(HANDOFF_ROW)/%: $(HANDOFF_ROW_BUILD)/handoff/%
	$(call handoff_copy,$<)

$(HANDOFF_ROW)/xbar_row_%.spef: $(HANDOFF_ROW_BUILD)/handoff/xbar_row_%.lib
	$(call handoff_copy,$(HANDOFF_ROW_BUILD)/handoff/xbar_row_$*.spef)

$(HANDOFF_ROW)/xbar_row.gds: $(HANDOFF_ROW_BUILD)/final.gds
	$(call handoff_copy,$<)

# The judged row's own views, one session a corner on its final.odb, as
# row-handoff writes them for the routed row. The routed row keeps the rules
# of row.mk.
OWN_ROW_HANDOFF := $(foreach corner,$(HANDOFF_CORNERS),$(OWN_ROW)/handoff/xbar_row_$(corner).lib)

ifneq ($(abspath $(OWN_ROW)),$(abspath $(BUILD)/row))
$(OWN_ROW)/handoff/xbar_row_%.lib: $(OWN_ROW)/final.odb $(HANDOFF_VIEW_DIR)/xbar_tile_%.lib flow/row/handoff.tcl \
                                   flow/row/settings.tcl flow/row/open.tcl flow/common/platform.tcl \
                                   flow/common/stage.tcl constraints/xbar_row.sdc
	@mkdir -p $(OWN_ROW)/logs
	@if TILE_VT="$(OWN_ROW_FLAVOURS)" ROW_BUILD=$(OWN_ROW) ROW_TILE_VIEW_DIR=$(HANDOFF_VIEW_DIR) ROW_CORNER=$* \
	        ROW_MODE=func SDC_NO_DRIVERS=1 \
	        $(PNR) $(PNR_FLAGS) flow/row/handoff.tcl > $(OWN_ROW)/logs/handoff_$*.log 2>&1; then \
	    grep "^hand-off" $(OWN_ROW)/logs/handoff_$*.log; \
	else \
	    tail -20 $(OWN_ROW)/logs/handoff_$*.log; echo "hand-off views $* failed: $(OWN_ROW)/logs/handoff_$*.log"; exit 1; \
	fi

$(OWN_ROW)/handoff/xbar_row.lef $(OWN_ROW)/handoff/xbar_row.v $(OWN_ROW)/handoff/xbar_row.sdc: \
        $(OWN_ROW)/handoff/xbar_row_SS.lib
endif

own-row-views: $(OWN_ROW_HANDOFF) $(OWN_ROW)/handoff/xbar_row.lef
	@ls $(OWN_ROW)/handoff

# ----------------------------------------------------------------------------
# Timing and constraints by grade and mode
# ----------------------------------------------------------------------------
# One session for each grade, mode and corner: setup at SS, hold at FF, each
# with the corner's parasitics of the hand-off. The slow session also
# writes the mode's constraints as the timer resolved them. The 900 MHz
# grade writes timing/ and sdc/, the 1.0 GHz grade timing_1000/ and sdc_1000/.
HANDOFF_TIMING_FILES := scripts/handoff_timing.tcl flow/common/platform.tcl flow/common/stage.tcl

# handoff_session LEVEL FOLDER SPEF_PREFIX ENV SUFFIX: the session of the stem
# (mode_corner) at the grade of SUFFIX, logged beside its reports
handoff_mode   = $(firstword $(subst _, ,$*))
handoff_corner = $(lastword $(subst _, ,$*))

define handoff_session
@mkdir -p $(2)/timing$(5)
@if $(4) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
        HANDOFF_SPEF=$(3)_$(handoff_corner).spef HANDOFF_OUT=$(2)/timing$(5) \
        HANDOFF_SDC=$(2)/sdc$(5)/xbar_$(1)_$(handoff_mode).sdc \
        $(PNR) $(PNR_FLAGS) scripts/handoff_timing.tcl > $@.run 2>&1; then \
    grep -m2 "^handoff" $@.run; mv $@.run $@; \
else \
    grep "^FAIL" $@.run || tail -20 $@.run; echo "hand-off timing $(1) $* failed: $@.run"; exit 1; \
fi
endef

HANDOFF_TILE_ENV := TILE_DIR=$(TILE_DIR)
HANDOFF_ROW_ENV  := TILE_VT="$(OWN_ROW_FLAVOURS)" ROW_BUILD=$(HANDOFF_ROW_BUILD) ROW_TILE_VIEW_DIR=$(HANDOFF_VIEW_DIR)

# handoff_grade GRADE: the rules of one grade's sessions and constraints
define handoff_grade
$(HANDOFF_TILE)/timing$(call grade_suffix,$(1))/%.log: $(HANDOFF_TILE_SPEFS) $(TILE_DIR)/final.odb $(TILE_SDC) \
        $(HANDOFF_TIMING_FILES) flow/tile/settings.tcl
	$$(call handoff_session,tile,$(HANDOFF_TILE),$(HANDOFF_TILE)/xbar_tile,$$(HANDOFF_TILE_ENV) GRADE_PERIOD_PS=$(call grade_period_ps,$(1)),$(call grade_suffix,$(1)))

$(HANDOFF_ROW)/timing$(call grade_suffix,$(1))/%.log: $(HANDOFF_ROW_SPEFS) $(HANDOFF_ROW_BUILD)/final.odb \
        constraints/xbar_row.sdc $(foreach corner,SS FF,$(HANDOFF_VIEW_DIR)/xbar_tile_$(corner).lib) \
        $(HANDOFF_TIMING_FILES) flow/row/settings.tcl flow/row/open.tcl
	$$(call handoff_session,row,$(HANDOFF_ROW),$(HANDOFF_ROW)/xbar_row,$$(HANDOFF_ROW_ENV) GRADE_PERIOD_PS=$(call grade_period_ps,$(1)),$(call grade_suffix,$(1)))

$(HANDOFF_TILE)/sdc$(call grade_suffix,$(1))/xbar_tile_%.sdc: $(HANDOFF_TILE)/timing$(call grade_suffix,$(1))/%_SS.log ;
$(HANDOFF_ROW)/sdc$(call grade_suffix,$(1))/xbar_row_%.sdc: $(HANDOFF_ROW)/timing$(call grade_suffix,$(1))/%_SS.log ;
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_grade,$(grade))))

# A session without its parasitics must stop before any report.
handoff-timing-bad: scripts/handoff_timing.tcl $(TILE_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)/bad
	@if TILE_DIR=$(TILE_DIR) HANDOFF_LEVEL=tile HANDOFF_MODE=func HANDOFF_CORNER=SS \
	        HANDOFF_SPEF=$(HANDOFF_DIR)/bad/absent.spef HANDOFF_OUT=$(HANDOFF_DIR)/bad/timing \
	        HANDOFF_SDC=$(HANDOFF_DIR)/bad/absent.sdc $(PNR) $(PNR_FLAGS) scripts/handoff_timing.tcl \
	        > $(HANDOFF_DIR)/bad/timing.log 2>&1; then \
	    echo "the hand-off session ran without its parasitics"; exit 1; \
	fi
	@grep -m1 "^FAIL: missing or empty parasitics" $(HANDOFF_DIR)/bad/timing.log || \
	    { tail -5 $(HANDOFF_DIR)/bad/timing.log; echo "the session failed for another reason"; exit 1; }
	@! ls $(HANDOFF_DIR)/bad/timing/*.rpt > /dev/null 2>&1 || { echo "the session wrote reports"; exit 1; }
	@echo "the hand-off session stopped without its parasitics"

# ----------------------------------------------------------------------------
# Pin table and the row's instances
# ----------------------------------------------------------------------------
HANDOFF_PINS := $(HANDOFF_TILE)/xbar_tile_pins.csv

$(HANDOFF_PINS): $(HANDOFF_VIEW_DIR)/xbar_tile.lef scripts/pin_table.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/pin_table.py --lef $< --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

pin-table: $(HANDOFF_PINS)

# An abstract with two flit pins swapped, an output off its column and a pin
# inside the outline must fail on each.
pin-table-bad: scripts/pin_table.py tests/cases/pin_table_bad.lef
	@mkdir -p $(HANDOFF_DIR)/bad
	@if $(PYTHON) scripts/pin_table.py --lef tests/cases/pin_table_bad.lef --out $(HANDOFF_DIR)/bad/pins.csv \
	        > $(HANDOFF_DIR)/bad/pins.log 2>&1; then \
	    cat $(HANDOFF_DIR)/bad/pins.log; echo "pin_table passed a bad abstract"; exit 1; \
	fi
	@cat $(HANDOFF_DIR)/bad/pins.log
	@for expect in "cfg_valid touches no die edge" "not in bit-major order" "egr_data\[33\] .* is not below"; do \
	    grep -q "^FAIL: .*$$expect" $(HANDOFF_DIR)/bad/pins.log || { echo "no failure for: $$expect"; exit 1; }; \
	done
	@echo "pin_table failed the bad abstract on each fault"

HANDOFF_INSTANCES := $(HANDOFF_ROW)/xbar_row_instances.rpt

$(HANDOFF_INSTANCES): $(HANDOFF_ROW_BUILD)/final.def scripts/row_instances.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/row_instances.py --def $< --out $@.new > /dev/null || { rm -f $@.new; exit 1; }
	@mv $@.new $@

row-instances: $(HANDOFF_INSTANCES)
	@cat $<

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(HANDOFF_TILE)/xbar_tile_layout.png: $(TILE_DIR)/final.def scripts/layout_picture.py scripts/row_instances.py
	@mkdir -p $(@D)
	@$(call tile_picture,$<,$@)

$(HANDOFF_ROW)/xbar_row_layout.png: $(HANDOFF_ROW_BUILD)/final.def $(HANDOFF_SRAM_LEF) \
                                    $(HANDOFF_VIEW_DIR)/xbar_tile.lef scripts/layout_picture.py scripts/row_instances.py
	@mkdir -p $(@D)
	@$(call row_picture,$<,$@)

# ----------------------------------------------------------------------------
# Reports of the power, enable and drop runs
# ----------------------------------------------------------------------------
# Each report must be newer than the start of handoff-checks and carry its
# verdict; an older one means that its run stopped before writing it. An
# entry names the run's folder, which carries the grade's suffix, the file
# and its name in reports/ (900 MHz) or reports_1000/ (1.0 GHz).
HANDOFF_REPORTS  := power:summary.txt:power_summary.txt power:power_full.json:power_full.json \
                    power:power_partial.json:power_partial.json power:power_idle.json:power_idle.json \
                    power:sram_enables.json:sram_enables.json ir:ir_drop.rpt:ir_drop.rpt
HANDOFF_SUFFIXES := $(foreach grade,$(GRADES),"$(call grade_suffix,$(grade))")

handoff-reports:
	@test -f $(HANDOFF_DIR)/logs/checks.start || { echo "hand-off: make handoff-checks first"; exit 1; }
	@for suffix in $(HANDOFF_SUFFIXES); do \
	    reports=$(HANDOFF_ROW)/reports$$suffix; mkdir -p $$reports; \
	    for entry in $(HANDOFF_REPORTS); do \
	        IFS=: read -r folder file copy <<< "$$entry"; source=$(BUILD)/$$folder$$suffix/$$file; \
	        test -s $$source || { echo "hand-off: no report $$source"; exit 1; }; \
	        test $$source -nt $(HANDOFF_DIR)/logs/checks.start || \
	            { echo "hand-off: $$source is older than this hand-off's runs"; exit 1; }; \
	        cp $$source $$reports/$$copy; \
	    done; \
	    grep -E "^power( at [A-Z]+)?: (PASS|FAIL)$$" $$reports/power_summary.txt || \
	        { echo "hand-off: no verdict in $$reports/power_summary.txt"; exit 1; }; \
	    grep -E "^ir drop: " $$reports/ir_drop.rpt | tail -1 | grep . || \
	        { echo "hand-off: no verdict in $$reports/ir_drop.rpt"; exit 1; }; \
	    $(PYTHON) -c "import json, sys; json.load(open(sys.argv[1]))" $$reports/sram_enables.json || \
	        { echo "hand-off: the SRAM enable counts in $$reports do not parse"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Files and manifest
# ----------------------------------------------------------------------------
# handoff_grade_files SUFFIX: one grade's timing logs and constraints
handoff_grade_files = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_TILE)/timing$(1)/$(session).log \
                                                            $(HANDOFF_ROW)/timing$(1)/$(session).log) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/sdc$(1)/xbar_tile_$(mode).sdc \
                                                      $(HANDOFF_ROW)/sdc$(1)/xbar_row_$(mode).sdc)

HANDOFF_FILES := $(HANDOFF_TILE)/xbar_tile.gds $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE_SPEFS) \
                 $(HANDOFF_ROW)/xbar_row.gds $(HANDOFF_ROW_VIEWS) $(HANDOFF_ROW_SPEFS) \
                 $(foreach grade,$(GRADES),$(call handoff_grade_files,$(call grade_suffix,$(grade)))) \
                 $(HANDOFF_PINS) $(HANDOFF_INSTANCES) \
                 $(HANDOFF_TILE)/xbar_tile_layout.png $(HANDOFF_ROW)/xbar_row_layout.png

handoff-files: $(HANDOFF_FILES) handoff-reports

# Every file named, with its size and checksum, and the checks' verdicts
handoff-manifest:
	@missing=0; for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "hand-off: missing or empty $$file"; missing=1; }; \
	done; exit $$missing
	@commit="$(OWN_COMMIT)"; cd $(HANDOFF_DIR) && { \
	    echo "make handoff at $$commit, row $(OWN_ROW), grades $(GRADES) MHz"; echo; \
	    cat checks.txt; echo; \
	    find xbar_tile xbar_row -type f ! -name '*.run' | sort | xargs sha256sum | \
	        while read -r sum file; do printf "%-48s %12d  %s\n" $$file $$(stat -c %s $$file) $${sum:0:16}; done; \
	} > manifest.txt
	@cat $(HANDOFF_DIR)/checks.txt
	@echo "hand-off: $$(grep -c '^xbar_' $(HANDOFF_DIR)/manifest.txt) files in $(HANDOFF_DIR), listed in manifest.txt"

handoff-clean:
	rm -rf $(HANDOFF_DIR)
