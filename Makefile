# ============================================================================
# Makefile : Lodgepole-XBAR build, test and sign-off
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

.DEFAULT_GOAL := all

# Tool-specific commands and options
-include tools/*.mk

# Stages, one fragment each
-include mk/*.mk

.PHONY: all
all: signoff
