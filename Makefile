SHELL := /bin/bash
CONFIG := signoff/bisque_agg.toml
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORES ?= $(THREADS)
SIGNOFF_FLAGS ?=
export PDK_ROOT
export FLOW_HOME
export THREADS

.DELETE_ON_ERROR:
.PHONY: all ci lock bench mutants reference early floorplan-check flow-checks signoff signoff-run clean

all: finish

include flow/flow.mk
include flow/back.mk
include flow/views.mk
include scripts/scripts.mk
include model/model.mk

# FUNCTION
lock:
	signoff lock

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/mutants

reference:
	python3 tests/test_reference.py

# GLOBALLY PLACED DESIGN
# CI judges the database after global placement and scan stitching. Detailed placement and repair run in
# make signoff only.
PLACED_DB = $(FLOW_BUILD)/3_3_ties.odb

early: $(PLACED_DB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DB) --out $(SIGNOFF_OUT)/early

floorplan-check: $(PLACED_DB)
	$(ODB_PYTHON) flow/check_floorplan.py $(PLACED_DB)

flow-checks: $(PLACED_DB)
	BUILD_DIR=$(FLOW_BUILD) CELLS_DIR=$(CELLS_DIR) FLOW_HOME=$(FLOW_HOME) sh tests/flow_checks_fail.sh

# The three judges of the placed database run side by side, with two cores for the early run and one for
# each script, to stay within four.
ci: reference bench mutants global_place
	$(MAKE) --no-print-directory -j 3 -O SIGNOFF_CORES=2 early floorplan-check flow-checks

# SIGN-OFF
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv for the record check of later runs.
signoff-run: finish
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bisque_agg

# The own checks read the sign-off parasitics, so they follow the sign-off run, and run even when it fails.
signoff: finish
	@status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
		$(MAKE) --no-print-directory own-checks || status=1; exit $$status

clean:
	rm -rf $(FLOW_BUILD) $(CELLS_DIR) $(SIGNOFF_OUT)
