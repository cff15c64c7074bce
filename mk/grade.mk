# ============================================================================
# grade.mk : clock grade of the own checks and the hand-off
# ============================================================================

# One layout of each level is signed off at both grades. GRADE picks the
# grade of the checks that depend on the period (flat timing, power, SRAM
# enables, drop) and of the hand-off's constraints and reports. The 900 MHz
# grade keeps the folders of release 1.3; the 1.0 GHz grade's folders and
# sign-off configurations carry _1000.
GRADES := 900 1000
GRADE  ?= 900

# An SRAM's power follows its access rate: 2.5 mW at full load at 900 MHz,
# so 2.78 mW at 1.0 GHz.
ifeq ($(GRADE),900)
GRADE_PERIOD_PS := 1111
GRADE_PERIOD_NS := 1.111
GRADE_SRAM_MW   := 2.5
GRADE_SUFFIX    :=
else ifeq ($(GRADE),1000)
GRADE_PERIOD_PS := 1000
GRADE_PERIOD_NS := 1.0
GRADE_SRAM_MW   := 2.78
GRADE_SUFFIX    := _1000
else
$(error GRADE is 900 or 1000, not $(GRADE))
endif

# Layout sessions of the checks take the period from GRADE_PERIOD_PS
# (flow/common/platform.tcl), whose default is the layout flow's 1000 ps, so
# every check session names its grade. It is not exported: the layout stages
# keep the flow's period.
GRADE_ENV := GRADE_PERIOD_PS=$(GRADE_PERIOD_PS)

grade_suffix = $(if $(filter 900,$(1)),,_$(1))
grade_period_ps = $(if $(filter 900,$(1)),1111,$(if $(filter 1000,$(1)),1000,$(error no grade $(1))))
