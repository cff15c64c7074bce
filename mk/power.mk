# ============================================================================
# power.mk : workload activity, routed power and SRAM enables
# ============================================================================

# Each grade has its own runs: the bench clocks the netlists at the grade's
# period, and the analysis times them at it.
POWER_DIR       := $(BUILD)/power$(GRADE_SUFFIX)
POWER_SIM_DIR   := $(POWER_DIR)/sim
POWER_WORKLOADS := full partial idle
POWER_TILES     := 0 1 2 3 4 5 6 7

# The verdict's clock period and an SRAM's power at full load
POWER_GRADE_FLAGS := --period-ns $(GRADE_PERIOD_NS) --sram-full-mw $(GRADE_SRAM_MW)

.PHONY: power power-inputs power-report power-bad power-breakdown-bad power-sim sram-enables sram-enables-report sram-enables-bad power-clean

.PRECIOUS: $(POWER_SIM_DIR)/%.log $(POWER_SIM_DIR)/%.saif $(POWER_DIR)/activity/%/row.saif \
           $(POWER_DIR)/SS/%/row.rpt $(POWER_DIR)/TT/%/row.rpt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed netlists, parasitics and tile view come from the release tile
# and the judged row (OWN_ROW). They are read through copies, renewed only
# when the text changes, and are never prerequisites of a target here, so
# that no make call of this file remakes a layout.
POWER_RELEASE_TILE_NETLIST ?= $(BUILD)/tile/final.v
POWER_RELEASE_TILE_SPEF    ?= $(BUILD)/tile/final.spef
POWER_RELEASE_TILE_LIB_SS  ?= $(BUILD)/tile/views/xbar_tile_SS.lib
POWER_RELEASE_TILE_LIB_TT  ?= $(BUILD)/tile/views/xbar_tile_TT.lib
POWER_RELEASE_ROW_NETLIST  ?= $(OWN_ROW)/final.v
POWER_RELEASE_ROW_SPEF     ?= $(OWN_ROW)/final.spef

POWER_INPUTS       := $(POWER_DIR)/inputs
POWER_TILE_NETLIST := $(POWER_INPUTS)/xbar_tile.v
POWER_TILE_SPEF    := $(POWER_INPUTS)/xbar_tile.spef
POWER_TILE_LIB_SS  := $(POWER_INPUTS)/xbar_tile_SS.lib
POWER_TILE_LIB_TT  := $(POWER_INPUTS)/xbar_tile_TT.lib
POWER_ROW_NETLIST  := $(POWER_INPUTS)/xbar_row.v
POWER_ROW_SPEF     := $(POWER_INPUTS)/xbar_row.spef

# power-inputs renews the copies. Each target below takes them as plain files,
# so that it reruns only when a copy changed.
POWER_COPIES := $(POWER_RELEASE_TILE_NETLIST):$(POWER_TILE_NETLIST) $(POWER_RELEASE_TILE_SPEF):$(POWER_TILE_SPEF) \
                $(POWER_RELEASE_TILE_LIB_SS):$(POWER_TILE_LIB_SS) $(POWER_RELEASE_TILE_LIB_TT):$(POWER_TILE_LIB_TT) \
                $(POWER_RELEASE_ROW_NETLIST):$(POWER_ROW_NETLIST) \
                $(POWER_RELEASE_ROW_SPEF):$(POWER_ROW_SPEF)

power-inputs:
	@mkdir -p $(POWER_INPUTS)
	@for pair in $(POWER_COPIES); do \
	    source=$${pair%%:*}; copy=$${pair#*:}; \
	    test -f $$source || { echo "power: missing release input $$source"; exit 1; }; \
	    cmp -s $$source $$copy || { cp $$source $$copy.new && mv $$copy.new $$copy && echo "power: $$copy from $$source"; }; \
	done

$(POWER_INPUTS)/%:
	@echo "power: no $@, which make power-inputs copies"; exit 1

POWER_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
POWER_TT_LIBS   = $(sort $(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_*VT_TT_nldm_2*.lib*))
POWER_SRAM_LIB := $(POWER_LIB_DIR)/fakeregfile_128x64.lib

# The tile's timing ECO may swap cells to SLVT, so every flavour is read.
POWER_FLAVOURS := R L SL

POWER_KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
POWER_CELLS      := $(POWER_DIR)/cells/asap7sc7p5t.v

POWER_BENCH := .
POWER_BENCH_STAMP :=

POWER_SOURCES := $(POWER_ROW_NETLIST) $(POWER_TILE_NETLIST) $(POWER_CELLS) \
                 $(addprefix $(POWER_BENCH)/,$(BENCH_MODELS) $(BENCH_TB)) tb/power/power_tb.sv

$(POWER_CELLS): $(POWER_KIT_MODELS) scripts/power_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_cells.py --out $@ $(POWER_KIT_MODELS)

# ----------------------------------------------------------------------------
# Simulation of the routed netlists
# ----------------------------------------------------------------------------
# Whole bench run: verdict, window and SRAM counts
$(POWER_SIM_DIR)/%.log: $(POWER_SOURCES) $(addprefix $(POWER_BENCH)/,$(BENCH_HEADERS)) $(POWER_TOOL_FILES)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POWER_SIM) $(POWER_SOURCES) +test=$* +period_ns=$(GRADE_PERIOD_NS) > $@.run 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -q "BENCH FAIL" $@.run || ! grep -qx "BENCH PASS" $@.run; then \
	    grep -E "BENCH|error" $@.run | head -20; echo "power: netlist run $* failed (exit $$status): $@.run"; exit 1; \
	fi; \
	echo "power sim $*: $$(( $$(date +%s) - start )) s"
	@mv $@.run $@

# Window run: the same run up to the window's close, with the row's activity
# from its start. Both runs must report the same window.
$(POWER_SIM_DIR)/%.saif: $(POWER_SIM_DIR)/%.log
	@window=$$(grep "^POWER window $* cycles" $<); \
	test -n "$$window" || { echo "power: no window in $<"; exit 1; }; \
	start_ps=$$(echo "$$window" | awk '{ printf "%d", $$(NF-3) * 1000 + 0.5 }'); \
	start=$$(date +%s); \
	if ! $(POWER_SIM) $(POWER_SOURCES) +test=$* +period_ns=$(GRADE_PERIOD_NS) +power_stop \
	        $(call power_activity,$@.run,$$start_ps) > $(POWER_SIM_DIR)/$*_window.log 2>&1; then \
	    tail -20 $(POWER_SIM_DIR)/$*_window.log; echo "power: window run $* failed"; exit 1; \
	fi; \
	! grep -m5 "BENCH FAIL" $(POWER_SIM_DIR)/$*_window.log || { echo "power: window run $* failed"; exit 1; }; \
	grep -qxF "$$window" $(POWER_SIM_DIR)/$*_window.log || \
	    { echo "power: window run $* saw another window than $<"; exit 1; }; \
	echo "power activity $*: $$(( $$(date +%s) - start )) s, from $$start_ps ps"
	@mv $@.run $@

power-sim: power-inputs
	@$(MAKE) --no-print-directory $(foreach workload,$(POWER_WORKLOADS),$(POWER_SIM_DIR)/$(workload).saif)

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# The bad case of the enable and power checks is clocked at the grade's
# period: the committed one at 900 MHz, and one that its generator writes at
# any other grade.
POWER_BAD := $(POWER_DIR)/bad
ifeq ($(GRADE),900)
POWER_CASE := tests/cases/power_bad
else
POWER_CASE := $(POWER_BAD)/source/power_bad
endif
POWER_CASE_CUT   := $(dir $(POWER_CASE))power_bad_cut.rpt
POWER_BAD_PERIOD := $(if $(filter 900,$(GRADE)),1.000,1.111)

$(POWER_BAD)/source/power_bad/sim/full.log: scripts/power_case.py
	@rm -rf $(POWER_BAD)/source; mkdir -p $(POWER_BAD)/source
	$(PYTHON) scripts/power_case.py --out $(POWER_BAD)/source/power_bad --period-ns $(GRADE_PERIOD_NS)

# ----------------------------------------------------------------------------
# SRAM enables
# ----------------------------------------------------------------------------
sram-enables: power-inputs
	@$(MAKE) --no-print-directory sram-enables-report

sram-enables-report: $(foreach workload,$(POWER_WORKLOADS),$(POWER_SIM_DIR)/$(workload).log) scripts/power_report.py
	$(PYTHON) scripts/power_report.py enables --logs $(POWER_SIM_DIR) --period-ns $(GRADE_PERIOD_NS) \
	    --out $(POWER_DIR)/sram_enables.json

# The bad case's idle run enables SRAM 5 and clocks SRAM 9 with its enable low.
sram-enables-bad: scripts/power_report.py $(POWER_CASE)/sim/full.log
	@mkdir -p $(POWER_DIR)/bad
	@if $(PYTHON) scripts/power_report.py enables --logs $(POWER_CASE)/sim --period-ns $(GRADE_PERIOD_NS) \
	        --out $(POWER_DIR)/bad/sram_enables.json > $(POWER_DIR)/bad/enables.log 2>&1; then \
	    cat $(POWER_DIR)/bad/enables.log; echo "power_report passed an idle run with SRAM enables"; exit 1; \
	fi
	@cat $(POWER_DIR)/bad/enables.log
	@grep -q "^FAIL: idle: 3 read and 2 write enables" $(POWER_DIR)/bad/enables.log && \
	 grep -q "^FAIL: idle: SRAMs clocked with the enable low 1 times" $(POWER_DIR)/bad/enables.log || \
	    { echo "power_report failed the bad case for another reason"; exit 1; }
	@echo "sram enables check failed the bad case on both faults"

# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------
# The specification's limits stand at SS (0.63 V, 100 C), which decides the
# verdict. TT (0.7 V, 25 C) is analysed on the same activity as a record.
POWER_CORNERS := SS TT
POWER_JUDGED  := SS
POWER_ACTIVITY := $(POWER_DIR)/activity

# Tile instances in index order, as the row netlist names them
power_tile_name = $(PYTHON) scripts/power_saif.py --list $(POWER_ROW_NETLIST) --top xbar_row --cell xbar_tile --index $(1)

# Activity of each tile and of the row's own cells, the same at every corner
$(POWER_ACTIVITY)/%/row.saif: $(POWER_SIM_DIR)/%.saif $(POWER_TILE_NETLIST) $(POWER_ROW_NETLIST) scripts/power_saif.py
	@mkdir -p $(@D)
	@for tile in $(POWER_TILES); do \
	    name=$$($(call power_tile_name,$$tile)) || exit 1; \
	    $(PYTHON) scripts/power_saif.py --saif $< --scope "power_tb/bench/dut/$$name" \
	        --netlist $(POWER_TILE_NETLIST) --top xbar_tile --liberty $(POWER_TT_LIBS) \
	        --out $(@D)/tile_$$tile.saif --summary $(@D)/tile_$${tile}_annotation.json || exit 1; \
	done
	@$(PYTHON) scripts/power_saif.py --saif $< --scope power_tb/bench/dut \
	    --netlist $(POWER_ROW_NETLIST) --top xbar_row --liberty $(POWER_TT_LIBS) $(POWER_SRAM_LIB) $(POWER_TILE_LIB_TT) \
	    --out $@.run --summary $(@D)/row_annotation.json
	@mv $@.run $@

# power_corner CORNER: one analysis session a tile and one for the row
define power_corner
$(POWER_DIR)/$(1)/%/row.rpt: $(POWER_ACTIVITY)/%/row.saif $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_TILE_LIB_$(1)) \
                        $(POWER_ROW_NETLIST) $(POWER_ROW_SPEF) scripts/power_analysis.tcl \
                        constraints/xbar_tile.sdc constraints/xbar_row.sdc flow/common/platform.tcl $(POWER_TOOL_FILES)
	@mkdir -p $$(@D)
	@cp $(POWER_ACTIVITY)/$$*/*_annotation.json $$(@D)/
	@for tile in $(POWER_TILES); do \
	    $(GRADE_ENV) TILE_VT="$(POWER_FLAVOURS)" POWER_LEVEL=tile POWER_CORNER=$(1) POWER_THREADS=$(POWER_THREADS) \
	    POWER_NETLIST=$(POWER_TILE_NETLIST) POWER_SPEF=$(POWER_TILE_SPEF) POWER_SAIF=$(POWER_ACTIVITY)/$$*/tile_$$$$tile.saif \
	    POWER_REPORT=$$(@D)/tile_$$$$tile.rpt POWER_CELLS_REPORT=$$(@D)/tile_$$$${tile}_cells.rpt \
	        $(POWER_PNR) scripts/power_analysis.tcl > $$(@D)/tile_$$$$tile.log 2>&1 || \
	        { tail -20 $$(@D)/tile_$$$$tile.log; echo "power: $(1) analysis of tile $$$$tile failed"; exit 1; }; \
	done
	@$(GRADE_ENV) TILE_VT="$(POWER_FLAVOURS)" POWER_LEVEL=row POWER_CORNER=$(1) POWER_THREADS=$(POWER_THREADS) \
	POWER_NETLIST=$(POWER_ROW_NETLIST) POWER_TILE_LIB=$(POWER_TILE_LIB_$(1)) POWER_SPEF=$(POWER_ROW_SPEF) \
	POWER_SAIF=$(POWER_ACTIVITY)/$$*/row.saif POWER_REPORT=$$@.run POWER_CELLS_REPORT=$$(@D)/row_cells.rpt \
	    $(POWER_PNR) scripts/power_analysis.tcl > $$(@D)/row.log 2>&1 || \
	    { tail -20 $$(@D)/row.log; echo "power: $(1) analysis of the row failed"; exit 1; }
	@mv $$@.run $$@
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_corner,$(corner))))

POWER_REPORTS := $(foreach corner,$(POWER_CORNERS),$(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(corner)/$(workload)/row.rpt))

power: power-inputs
	@$(MAKE) --no-print-directory power-report

# The TT verdict is a record and fails the target only when its inputs do.
power-report: $(POWER_REPORTS) scripts/power_report.py scripts/power_breakdown.py
	@for corner in $(POWER_CORNERS); do \
	    $(PYTHON) scripts/power_breakdown.py --dir $(POWER_DIR)/$$corner --corner $$corner \
	        --tile-netlist $(POWER_TILE_NETLIST) --row-netlist $(POWER_ROW_NETLIST) \
	        --out $(POWER_DIR)/$$corner/breakdown.json > $(POWER_DIR)/$$corner/breakdown.txt || \
	        { cat $(POWER_DIR)/$$corner/breakdown.txt; echo "power: breakdown at $$corner failed"; exit 1; }; \
	done
	@$(PYTHON) scripts/power_report.py power --aim --corner $(POWER_JUDGED) --logs $(POWER_SIM_DIR) $(POWER_GRADE_FLAGS) \
	    --dir $(POWER_DIR)/$(POWER_JUDGED) --summary $(POWER_DIR)/$(POWER_JUDGED)/summary.txt; status=$$?; \
	[ $$status -le 1 ] || exit $$status; \
	for corner in $(filter-out $(POWER_JUDGED),$(POWER_CORNERS)); do \
	    echo "record at $$corner:"; \
	    $(PYTHON) scripts/power_report.py power --corner $$corner --logs $(POWER_SIM_DIR) $(POWER_GRADE_FLAGS) \
	        --dir $(POWER_DIR)/$$corner \
	        --summary $(POWER_DIR)/$$corner/summary.txt | sed 's/^/  /'; \
	    [ $${PIPESTATUS[0]} -le 1 ] || exit 2; \
	done; \
	for workload in $(POWER_WORKLOADS); do cp $(POWER_DIR)/$(POWER_JUDGED)/power_$$workload.json $(POWER_DIR)/; done; \
	{ echo "make power at $(OWN_COMMIT), grade $(GRADE) ($(GRADE_PERIOD_NS) ns), row $(POWER_RELEASE_ROW_NETLIST)"; \
	  cat $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(corner)/summary.txt $(POWER_DIR)/$(corner)/breakdown.txt); } \
	    > $(POWER_DIR)/summary.txt; \
	exit $$status

# The bad case's idle standard cells take about 22% of full load, and a second
# copy has a tile report cut off before its Total line. Both are taken as SS
# reports, so each gets the corner line that the analysis writes. Judged at
# the other grade's period, the case must be refused.
power-bad: scripts/power_report.py $(POWER_CASE)/sim/full.log
	@rm -rf $(POWER_BAD)/case $(POWER_BAD)/cut; mkdir -p $(POWER_BAD)
	@cp -r $(POWER_CASE) $(POWER_BAD)/case; cp -r $(POWER_CASE) $(POWER_BAD)/cut
	@cp $(POWER_CASE_CUT) $(POWER_BAD)/cut/partial/tile_3.rpt
	@sed -i '1a corner SS' $(POWER_BAD)/case/*/*.rpt $(POWER_BAD)/cut/*/*.rpt
	@if $(PYTHON) scripts/power_report.py power --corner SS --logs $(POWER_BAD)/case/sim --dir $(POWER_BAD)/case \
	        $(POWER_GRADE_FLAGS) --summary $(POWER_BAD)/case/summary.txt > $(POWER_BAD)/power.log 2>&1; then \
	    cat $(POWER_BAD)/power.log; echo "power_report passed idle standard cells at 22% of full load"; exit 1; \
	fi
	@cat $(POWER_BAD)/power.log
	@grep -q "^FAIL: idle std cell .* (limit 15%)" $(POWER_BAD)/power.log || \
	    { echo "power_report failed the bad case for another reason"; exit 1; }
	@$(PYTHON) scripts/power_report.py power --corner SS --logs $(POWER_BAD)/cut/sim --dir $(POWER_BAD)/cut \
	    $(POWER_GRADE_FLAGS) --summary $(POWER_BAD)/cut/summary.txt > $(POWER_BAD)/cut.log 2>&1; status=$$?; \
	cat $(POWER_BAD)/cut.log; \
	[ $$status -eq 2 ] && grep -q "tile_3.rpt: no single parsed Total line" $(POWER_BAD)/cut.log || \
	    { echo "power_report did not refuse the cut report (exit $$status)"; exit 1; }
	@$(PYTHON) scripts/power_report.py power --corner SS --logs $(POWER_BAD)/case/sim --dir $(POWER_BAD)/case \
	    --period-ns $(POWER_BAD_PERIOD) --sram-full-mw $(GRADE_SRAM_MW) --summary $(POWER_BAD)/case/grade.txt \
	    > $(POWER_BAD)/grade.log 2>&1; status=$$?; \
	cat $(POWER_BAD)/grade.log; \
	[ $$status -eq 2 ] && grep -q "full.log: the window runs at [0-9.]* ns a cycle, not the grade's $(POWER_BAD_PERIOD) ns" \
	        $(POWER_BAD)/grade.log || \
	    { echo "power_report judged runs at $(GRADE_PERIOD_NS) ns as $(POWER_BAD_PERIOD) ns (exit $$status)"; exit 1; }
	@rm -rf $(POWER_BAD)/aim; cp -r $(POWER_BAD)/case $(POWER_BAD)/aim
	@sed -i 's/^Total  *1.500000e-03 9.750000e-04 2.500000e-05 2.500000e-03/Total                9.000000e-04 5.850000e-04 1.500000e-05 1.500000e-03/' \
	    $(POWER_BAD)/aim/idle/tile_*.rpt
	@if $(PYTHON) scripts/power_report.py power --aim --corner SS --logs $(POWER_BAD)/aim/sim --dir $(POWER_BAD)/aim \
	        $(POWER_GRADE_FLAGS) --summary $(POWER_BAD)/aim/summary.txt > $(POWER_BAD)/aim.log 2>&1; then \
	    cat $(POWER_BAD)/aim.log; echo "power_report passed an idle share over the aim"; exit 1; \
	fi
	@cat $(POWER_BAD)/aim.log
	@grep -q "^PASS: idle std cell .* (limit 15%)" $(POWER_BAD)/aim.log && grep -q "^FAIL: idle std cell .* (aim 12%)" $(POWER_BAD)/aim.log || \
	    { echo "power_report failed the aim case for another reason"; exit 1; }
	@echo "power check failed the bad case and the aim case, refused the cut report and the runs of the other grade"
	@$(MAKE) --no-print-directory power-breakdown-bad

# The breakdown refuses a copy of the SS idle reports that lacks one
# instance of tile 0, which the full reports of make power must hold.
power-breakdown-bad: scripts/power_breakdown.py
	@test -f $(POWER_DIR)/SS/idle/tile_0_cells.rpt || { echo "power-breakdown-bad needs make power first"; exit 1; }
	@rm -rf $(POWER_BAD)/breakdown; mkdir -p $(POWER_BAD)/breakdown
	@cp -r $(POWER_DIR)/SS/full $(POWER_DIR)/SS/partial $(POWER_DIR)/SS/idle $(POWER_BAD)/breakdown/
	@sed -i '/ clkbuf_leaf_1_clk$$/d' $(POWER_BAD)/breakdown/idle/tile_0_cells.rpt
	@$(PYTHON) scripts/power_breakdown.py --dir $(POWER_BAD)/breakdown --corner SS \
	    --tile-netlist $(POWER_TILE_NETLIST) --row-netlist $(POWER_ROW_NETLIST) \
	    --out $(POWER_BAD)/breakdown/breakdown.json > $(POWER_BAD)/breakdown.log 2>&1; status=$$?; \
	cat $(POWER_BAD)/breakdown.log; \
	[ $$status -eq 2 ] && grep -q "idle/tile_0_cells.rpt: 1 netlist instances without a line" $(POWER_BAD)/breakdown.log || \
	    { echo "power_breakdown did not refuse the report without clkbuf_leaf_1_clk (exit $$status)"; exit 1; }
	@echo "power breakdown refused the report with an instance missing"

power-clean:
	rm -rf $(POWER_DIR)
