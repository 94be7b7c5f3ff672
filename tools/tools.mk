# Tool commands

THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
run_layout = $(PNR) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# Equivalence
EQCHECK := eqcheck
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
check_equivalence = tools/eqcheck.sh

# Pictures
VIEWER := openroad
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# GDS streaming, in the KLayout module
STREAM_PYTHON := $(or $(PYTHON_EXE),python3)
run_stream = $(STREAM_PYTHON) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Message checks on layout logs
layout_log_check = tools/layout_log_check.sh

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQCHECK_VERSION)
