# ============================================================================
# power.mk : workload activity, routed power and SRAM enables
# ============================================================================

POWER_DIR       := $(BUILD)/power
POWER_SIM_DIR   := $(POWER_DIR)/sim
POWER_WORKLOADS := full partial idle
POWER_TILES     := 0 1 2 3 4 5 6 7

.PHONY: power power-inputs power-report power-bad power-sim sram-enables sram-enables-report sram-enables-bad power-clean

.PRECIOUS: $(POWER_SIM_DIR)/%.log $(POWER_SIM_DIR)/%.saif $(POWER_DIR)/%/row.rpt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed netlists, parasitics and tile view come from the release layout
# runs. They are read through copies, renewed only when the text changes,
# and are never prerequisites of a target here, so that no make call of this
# file remakes a layout.
POWER_RELEASE_TILE_NETLIST ?= $(BUILD)/tile/final.v
POWER_RELEASE_TILE_SPEF    ?= $(BUILD)/tile/final.spef
POWER_RELEASE_TILE_LIB     ?= $(BUILD)/tile/views/xbar_tile_TT.lib
POWER_RELEASE_ROW_NETLIST  ?= $(BUILD)/row/final.v
POWER_RELEASE_ROW_SPEF     ?= $(BUILD)/row/final.spef

POWER_INPUTS       := $(POWER_DIR)/inputs
POWER_TILE_NETLIST := $(POWER_INPUTS)/xbar_tile.v
POWER_TILE_SPEF    := $(POWER_INPUTS)/xbar_tile.spef
POWER_TILE_LIB     := $(POWER_INPUTS)/xbar_tile_TT.lib
POWER_ROW_NETLIST  := $(POWER_INPUTS)/xbar_row.v
POWER_ROW_SPEF     := $(POWER_INPUTS)/xbar_row.spef

# power-inputs renews the copies. Each target below takes them as plain files,
# so that it reruns only when a copy changed.
POWER_COPIES := $(POWER_RELEASE_TILE_NETLIST):$(POWER_TILE_NETLIST) $(POWER_RELEASE_TILE_SPEF):$(POWER_TILE_SPEF) \
                $(POWER_RELEASE_TILE_LIB):$(POWER_TILE_LIB) $(POWER_RELEASE_ROW_NETLIST):$(POWER_ROW_NETLIST) \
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

POWER_SOURCES := $(POWER_ROW_NETLIST) $(POWER_TILE_NETLIST) $(POWER_CELLS) \
                 $(BENCH_MODELS) $(BENCH_TB) tb/power/power_tb.sv

$(POWER_CELLS): $(POWER_KIT_MODELS) scripts/power_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_cells.py --out $@ $(POWER_KIT_MODELS)

# ----------------------------------------------------------------------------
# Simulation of the routed netlists
# ----------------------------------------------------------------------------
# Whole bench run: verdict, window and SRAM counts
$(POWER_SIM_DIR)/%.log: $(POWER_SOURCES) $(BENCH_HEADERS) $(POWER_TOOL_FILES)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POWER_SIM) $(POWER_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD) > $@.run 2>&1; status=$$?; \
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
	if ! $(POWER_SIM) $(POWER_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD) +power_stop \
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
# SRAM enables
# ----------------------------------------------------------------------------
sram-enables: power-inputs
	@$(MAKE) --no-print-directory sram-enables-report

sram-enables-report: $(foreach workload,$(POWER_WORKLOADS),$(POWER_SIM_DIR)/$(workload).log) scripts/power_report.py
	$(PYTHON) scripts/power_report.py enables --logs $(POWER_SIM_DIR) --out $(POWER_DIR)/sram_enables.json

# The bad case's idle run enables SRAM 5 and clocks SRAM 9 with its enable low.
sram-enables-bad: scripts/power_report.py
	@mkdir -p $(POWER_DIR)/bad
	@if $(PYTHON) scripts/power_report.py enables --logs tests/cases/power_bad/sim \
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
# Tile instances in index order, as the row netlist names them
power_tile_name = $(PYTHON) scripts/power_saif.py --list $(POWER_ROW_NETLIST) --top xbar_row --cell xbar_tile --index $(1)

# One analysis session a tile and one for the row's own cells
$(POWER_DIR)/%/row.rpt: $(POWER_SIM_DIR)/%.saif $(POWER_TILE_NETLIST) $(POWER_TILE_SPEF) $(POWER_TILE_LIB) \
                        $(POWER_ROW_NETLIST) $(POWER_ROW_SPEF) scripts/power_saif.py scripts/power_analysis.tcl \
                        constraints/xbar_tile.sdc constraints/xbar_row.sdc flow/common/platform.tcl $(POWER_TOOL_FILES)
	@mkdir -p $(@D)
	@for tile in $(POWER_TILES); do \
	    name=$$($(call power_tile_name,$$tile)) || exit 1; \
	    $(PYTHON) scripts/power_saif.py --saif $< --scope "power_tb/bench/dut/$$name" \
	        --netlist $(POWER_TILE_NETLIST) --top xbar_tile --liberty $(POWER_TT_LIBS) \
	        --out $(@D)/tile_$$tile.saif --summary $(@D)/tile_$${tile}_annotation.json || exit 1; \
	    TILE_VT="$(POWER_FLAVOURS)" POWER_LEVEL=tile POWER_THREADS=$(POWER_THREADS) POWER_NETLIST=$(POWER_TILE_NETLIST) \
	    POWER_SPEF=$(POWER_TILE_SPEF) POWER_SAIF=$(@D)/tile_$$tile.saif POWER_REPORT=$(@D)/tile_$$tile.rpt \
	        $(POWER_PNR) scripts/power_analysis.tcl > $(@D)/tile_$$tile.log 2>&1 || \
	        { tail -20 $(@D)/tile_$$tile.log; echo "power: analysis of tile $$tile failed"; exit 1; }; \
	done
	@$(PYTHON) scripts/power_saif.py --saif $< --scope power_tb/bench/dut \
	    --netlist $(POWER_ROW_NETLIST) --top xbar_row --liberty $(POWER_TT_LIBS) $(POWER_SRAM_LIB) $(POWER_TILE_LIB) \
	    --out $(@D)/row.saif --summary $(@D)/row_annotation.json
	@TILE_VT="$(POWER_FLAVOURS)" POWER_LEVEL=row POWER_THREADS=$(POWER_THREADS) POWER_NETLIST=$(POWER_ROW_NETLIST) POWER_TILE_LIB=$(POWER_TILE_LIB) \
	POWER_SPEF=$(POWER_ROW_SPEF) POWER_SAIF=$(@D)/row.saif POWER_REPORT=$@.run \
	    $(POWER_PNR) scripts/power_analysis.tcl > $(@D)/row.log 2>&1 || \
	    { tail -20 $(@D)/row.log; echo "power: analysis of the row failed"; exit 1; }
	@mv $@.run $@

power: power-inputs
	@$(MAKE) --no-print-directory power-report

power-report: $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/$(workload)/row.rpt) scripts/power_report.py
	$(PYTHON) scripts/power_report.py power --logs $(POWER_SIM_DIR) --dir $(POWER_DIR) --summary $(POWER_DIR)/summary.txt

# The bad case's idle standard cells take about 22% of full load, and a second
# copy has a tile report cut off before its Total line.
POWER_BAD := $(POWER_DIR)/bad

power-bad: scripts/power_report.py
	@rm -rf $(POWER_BAD)/case $(POWER_BAD)/cut; mkdir -p $(POWER_BAD)
	@cp -r tests/cases/power_bad $(POWER_BAD)/case; cp -r tests/cases/power_bad $(POWER_BAD)/cut
	@cp tests/cases/power_bad_cut.rpt $(POWER_BAD)/cut/partial/tile_3.rpt
	@if $(PYTHON) scripts/power_report.py power --logs $(POWER_BAD)/case/sim --dir $(POWER_BAD)/case \
	        --summary $(POWER_BAD)/case/summary.txt > $(POWER_BAD)/power.log 2>&1; then \
	    cat $(POWER_BAD)/power.log; echo "power_report passed idle standard cells at 22% of full load"; exit 1; \
	fi
	@cat $(POWER_BAD)/power.log
	@grep -q "^FAIL: idle std cell .* (limit 15%)" $(POWER_BAD)/power.log || \
	    { echo "power_report failed the bad case for another reason"; exit 1; }
	@$(PYTHON) scripts/power_report.py power --logs $(POWER_BAD)/cut/sim --dir $(POWER_BAD)/cut \
	    --summary $(POWER_BAD)/cut/summary.txt > $(POWER_BAD)/cut.log 2>&1; status=$$?; \
	cat $(POWER_BAD)/cut.log; \
	[ $$status -eq 2 ] && grep -q "tile_3.rpt: no single parsed Total line" $(POWER_BAD)/cut.log || \
	    { echo "power_report did not refuse the cut report (exit $$status)"; exit 1; }
	@echo "power check failed the bad case and refused the cut report"

power-clean:
	rm -rf $(POWER_DIR)
