# ============================================================================
# Makefile : Lodgepole-XBAR build, test and sign-off
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := all

# Tool-specific commands and options
-include tools/*.mk

# Stages, one fragment each
-include mk/*.mk

.PHONY: all
all: signoff
