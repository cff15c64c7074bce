# ============================================================================
# gate.mk : gate-level scan shift and reset simulations
# ============================================================================

GATE_DIR          := $(BUILD)/gate
GATE_ROW_NETLIST  ?= $(OWN_ROW)/final.v
GATE_TILE_NETLIST ?= $(BUILD)/tile/final.v
GATE_KIT          := $(PLATFORM_DIR)/verilog/stdcell
GATE_CELLS        := $(GATE_DIR)/cells/asap7_cells.v
GATE_SRAM         := tb/models/sram_monitor_pkg.sv tb/models/fakeregfile_128x64.sv
GATE_CHAINS       := 34
GATE_RESET_ORDERS := together rst_n_released_first presetn_released_first \
                     rst_n_then_presetn presetn_then_rst_n

.PHONY: scan-shift scan-shift-bad scan-enable-bad reset-x reset-x-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(GATE_CELLS): scripts/gate_cells.py $(wildcard $(GATE_KIT)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_cells.py --kit $(GATE_KIT) --out $@

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The runs read copies, renewed only when the text changes, so that no
# layout target is remade behind them.
GATE_ROW_COPY  := $(GATE_DIR)/netlists/xbar_row.v
GATE_TILE_COPY := $(GATE_DIR)/netlists/xbar_tile.v

define gate_copy
	@test -f $(1) || { echo "missing netlist $(1)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || cp $(1) $@
endef

$(GATE_ROW_COPY): GATE_FORCE
	$(call gate_copy,$(GATE_ROW_NETLIST))

$(GATE_TILE_COPY): GATE_FORCE
	$(call gate_copy,$(GATE_TILE_NETLIST))

# ----------------------------------------------------------------------------
# Source lists
# ----------------------------------------------------------------------------
# A list is rewritten only when its text changes, so pointing a variable at
# another netlist reruns the simulation as an edited netlist does.
gate_row_sources = $(GATE_CELLS) $(GATE_SRAM) $(1) $(2)

define gate_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(GATE_DIR)/%/sources.f: GATE_FORCE
	$(call gate_list,$(GATE_SOURCES_$*))

.PRECIOUS: $(GATE_DIR)/%/sources.f
.PHONY: GATE_FORCE
GATE_FORCE:

GATE_SOURCES_scan      = $(call gate_row_sources,$(GATE_ROW_COPY),$(GATE_TILE_COPY))
GATE_SOURCES_scan_bad  = $(call gate_row_sources,$(GATE_ROW_COPY),$(GATE_DIR)/scan_bad/xbar_tile.v)
GATE_SOURCES_reset     = $(call gate_row_sources,$(GATE_ROW_COPY),$(GATE_TILE_COPY))
GATE_SOURCES_reset_bad = $(call gate_row_sources,$(GATE_ROW_COPY),$(GATE_DIR)/reset_bad/xbar_tile.v)

# Each run also depends on what its list names
$(GATE_DIR)/scan/scan_shift.log:      $(GATE_CELLS) $(GATE_ROW_COPY) $(GATE_TILE_COPY) $(GATE_SRAM)
$(GATE_DIR)/scan_bad/scan_shift.log:  $(GATE_CELLS) $(GATE_ROW_COPY) $(GATE_DIR)/scan_bad/xbar_tile.v $(GATE_SRAM)
$(GATE_DIR)/reset/reset_x.log:        $(GATE_CELLS) $(GATE_ROW_COPY) $(GATE_TILE_COPY) $(GATE_SRAM)
$(GATE_DIR)/reset_bad/reset_x.log:    $(GATE_CELLS) $(GATE_ROW_COPY) $(GATE_DIR)/reset_bad/xbar_tile.v $(GATE_SRAM)

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# trace_chains TILE NETLIST, REPORT, INCLUDE
define trace_chains
	$(PYTHON) scripts/scan_chains.py --netlist $(GATE_ROW_COPY) --netlist $(1) \
	    --cells $(GATE_CELLS) --cells tb/models/fakeregfile_128x64.sv \
	    --top xbar_row --chains $(GATE_CHAINS) --clock 33=pclk --report $(2) --include $(3)
endef

$(GATE_DIR)/scan/scan_chains.svh: $(GATE_ROW_COPY) $(GATE_TILE_COPY) $(GATE_CELLS) scripts/scan_chains.py
	@mkdir -p $(@D)
	@$(call trace_chains,$(GATE_TILE_COPY),$(GATE_DIR)/scan/scan_chains.rpt,$@) > $(@D)/trace.log 2>&1 \
	    || { cat $(@D)/trace.log; exit 1; }
	@cat $(@D)/trace.log

# A flit gate whose SE pin reads the reset alone must fail the trace's
# scan enable check, which passes scan_en through an OR gate only.
scan-enable-bad: $(GATE_TILE_COPY) $(GATE_ROW_COPY) $(GATE_CELLS) tests/cases/scan_enable_bad.sed scripts/scan_chains.py
	@mkdir -p $(GATE_DIR)/scan_enable_bad
	sed -f tests/cases/scan_enable_bad.sed $(GATE_TILE_COPY) > $(GATE_DIR)/scan_enable_bad/xbar_tile.v
	@if cmp -s $(GATE_TILE_COPY) $(GATE_DIR)/scan_enable_bad/xbar_tile.v; then \
	    echo "scan_enable_bad.sed changed nothing in $(GATE_TILE_COPY)"; exit 1; \
	fi
	@if $(call trace_chains,$(GATE_DIR)/scan_enable_bad/xbar_tile.v,$(GATE_DIR)/scan_enable_bad/trace.rpt,$(GATE_DIR)/scan_enable_bad/trace.svh) \
	        > $(GATE_DIR)/scan_enable_bad/trace.log 2>&1; then \
	    cat $(GATE_DIR)/scan_enable_bad/trace.log; echo "the trace passed a flit gate without scan_en"; exit 1; \
	fi
	@grep -m1 "without scan_en on SE" $(GATE_DIR)/scan_enable_bad/trace.log \
	    || { cat $(GATE_DIR)/scan_enable_bad/trace.log; echo "the trace failed for another reason"; exit 1; }
	@echo "the scan enable check failed the gate without scan_en"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Pass: the simulator exits 0 and the testbench ends in its PASS line with
# every chain counted.
scan-shift: $(GATE_DIR)/scan/scan_shift.log
	@echo "scan shift of $(GATE_ROW_NETLIST) with $(GATE_TILE_NETLIST) in every tile"
	@grep -E '^chain +[0-9]+ ' $<
	@if [ "$$(cat $(GATE_DIR)/scan/scan_shift.rc)" = 0 ] && grep -q "^SCAN SHIFT PASS: $(GATE_CHAINS) chains" $< \
	        && ! grep -q 'SCAN SHIFT FAIL' $<; then \
	    grep '^SCAN SHIFT PASS' $<; echo "scan shift: $$(cat $(GATE_DIR)/scan/scan_shift.seconds) s"; \
	else \
	    grep -E '^SCAN SHIFT|ERROR|error' $< | head -5; echo "scan shift failed: $<"; exit 1; \
	fi

# The bad tile copy must fail twice: its trace stops at the cut, and its
# simulation against the good trace fails on exactly the chains that hold
# the cut flop.
GATE_SCAN_CUT := g_input[0].u_alloc_accept.move_output[1]$$_DFFE_PP_

$(GATE_DIR)/scan_bad/xbar_tile.v: $(GATE_TILE_COPY) tests/cases/scan_shift_bad.sed
	@mkdir -p $(@D)
	sed -f tests/cases/scan_shift_bad.sed $< > $@
	@if cmp -s $< $@; then echo "scan_shift_bad.sed changed nothing in $<"; rm $@; exit 1; fi

$(GATE_DIR)/scan_bad/scan_chains.svh: $(GATE_DIR)/scan/scan_chains.svh
	@mkdir -p $(@D)
	cp $< $@

scan-shift-bad: $(GATE_DIR)/scan_bad/scan_shift.log $(GATE_DIR)/scan_bad/xbar_tile.v
	@if $(call trace_chains,$(GATE_DIR)/scan_bad/xbar_tile.v,$(GATE_DIR)/scan_bad/trace.rpt,$(GATE_DIR)/scan_bad/trace.svh) \
	        > $(GATE_DIR)/scan_bad/trace.log 2>&1; then \
	    cat $(GATE_DIR)/scan_bad/trace.log; echo "the trace passed the cut tile"; exit 1; \
	fi
	@grep -m1 "FAIL: xbar_tile chain [0-3] stops at net" $(GATE_DIR)/scan_bad/trace.log \
	    || { cat $(GATE_DIR)/scan_bad/trace.log; echo "the trace failed the cut tile for another reason"; exit 1; }
	@expected=$$(awk '/^chain [0-9]+$$/ { chain = $$2 } index($$1, "$(GATE_SCAN_CUT)") { print chain }' \
	        $(GATE_DIR)/scan/scan_chains.rpt | sort -n | paste -sd ' ' -); \
	failed=$$(awk '/^chain +[0-9]+ .* FAIL$$/ { print $$2 }' $< | sort -n | paste -sd ' ' -); \
	grep -E '^chain +[0-9]+ .* FAIL$$' $<; \
	if [ "$$(cat $(GATE_DIR)/scan_bad/scan_shift.rc)" = 0 ] || ! grep -q '^SCAN SHIFT FAIL' $<; then \
	    echo "the simulation passed the cut tile"; exit 1; \
	fi; \
	if [ -z "$$expected" ] || [ "$$expected" != "$$failed" ]; then \
	    echo "chains failed: $$failed; chains holding the cut flop: $$expected"; exit 1; \
	fi; \
	echo "scan-shift-bad: the trace stopped at the cut, and chains $$failed failed in simulation"

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------
# Pass: every order's run exits 0 and ends in its PASS line.
define reset_verdict
	for order in $(GATE_RESET_ORDERS); do \
	    log=$(1)/reset_x_$$order.log; \
	    if [ "$$(cat $(1)/reset_x_$$order.rc 2>/dev/null)" = 0 ] && grep -q "^RESET X PASS: order $$order," $$log; then \
	        verdict=PASS; else verdict=FAIL; fi; \
	    printf '%-24s %s %6s s  %s\n' $$order $$verdict "$$(cat $(1)/reset_x_$$order.seconds)" \
	        "$$(grep -m1 '^order ' $$log | cut -d: -f2-)"; \
	done
endef

reset-x: $(GATE_DIR)/reset/reset_x.log
	@echo "reset from X of $(GATE_ROW_NETLIST) with $(GATE_TILE_NETLIST) in every tile"
	@grep -h -E '^(ing_|egr_|apb_)[a-z_]+ +[0-9]+ bits' $(GATE_DIR)/reset/reset_x_together.log
	@$(call reset_verdict,$(GATE_DIR)/reset) | tee $(GATE_DIR)/reset/summary.txt
	@! grep -q ' FAIL ' $(GATE_DIR)/reset/summary.txt || { echo "reset-x failed: $(GATE_DIR)/reset"; exit 1; }

$(GATE_DIR)/reset_bad/xbar_tile.v: $(GATE_TILE_COPY) tests/cases/reset_x_bad.sed
	@mkdir -p $(@D)
	sed -f tests/cases/reset_x_bad.sed $< > $@
	@if cmp -s $< $@; then echo "reset_x_bad.sed changed nothing in $<"; rm $@; exit 1; fi

# Every order must fail, and on egr_valid alone.
reset-x-bad: $(GATE_DIR)/reset_bad/reset_x.log
	@$(call reset_verdict,$(GATE_DIR)/reset_bad) | tee $(GATE_DIR)/reset_bad/summary.txt
	@! grep -q ' PASS ' $(GATE_DIR)/reset_bad/summary.txt || { echo "reset-x passed a flop without reset"; exit 1; }
	@for order in $(GATE_RESET_ORDERS); do \
	    failed=$$(awk '/^[a-z_]+ +[0-9]+ bits .* FAIL$$/ { print $$1 }' $(GATE_DIR)/reset_bad/reset_x_$$order.log | paste -sd ' ' -); \
	    [ "$$failed" = "egr_valid" ] || { echo "order $$order failed on '$$failed', not on egr_valid alone"; exit 1; }; \
	done
	@echo "reset-x-bad: every order failed on egr_valid"
