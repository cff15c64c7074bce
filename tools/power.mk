# ============================================================================
# power.mk : simulator and power tool commands of the power runs
# ============================================================================

POWER_THREADS := 4

# Simulation: poppy compiles and runs in one call. Cell timing is off, so the
# netlist runs clock by clock as the RTL does. One simulation thread keeps
# a run repeatable.
POWER_SIM = poppy sim --threads 1 --build-threads $(POWER_THREADS) --seed 1 \
            --timescale 1ns/1ps -nospecify --top power_tb -I$(POWER_BENCH)/tb

# Activity of the row from a start time in ps to the end of the run, which
# the wrapper ends at the window's close under +power_stop
power_activity = --activity $(1) --activity-scope power_tb.bench.dut --activity-from $(2)

# Power analysis: laypnr runs the OpenROAD script
POWER_PNR := laypnr -no_init -no_splash -threads $(POWER_THREADS) -exit

# Files whose change means new activity or new reports
POWER_TOOL_FILES := tools/power.mk
