# OPENROAD FLOW THROUGH DETAILED PLACEMENT
FLOW_BUILD ?= build/bisque_agg
CELLS_DIR ?= build/cells
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow

FLOW_ENV = env CELLS_DIR=$(CELLS_DIR) BUILD_DIR=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) PYTHONPATH=flow TMPDIR=/tmp
OPENROAD = $(FLOW_ENV) openroad -no_init -exit
ODB_PYTHON = $(FLOW_ENV) openroad -python -exit
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc)
REPORTS = $(FLOW_BUILD)/reports
KEYS = $(FLOW_BUILD)/keys

# A stage log is refused when the SDC named an object that the design lacks.
define check_log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(1); then echo "$(1): constraint matches nothing"; exit 1; fi
endef

define timed
	@mkdir -p $(REPORTS)
	@start=$$(date +%s); $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt
endef

# STAGE KEYS
# A stage is keyed to the content of the files that it reads, not to their dates, so that a checkout laid anew
# over a build folder rebuilds nothing. The hash is taken as the makefile is read, and the key file is rewritten
# only when it changes, so make -n plans what make would run. Outputs of earlier stages still chain by date.
# The function takes the key's path without its suffix, the files, and any setting that the stage gets on its
# command line.
# A new key takes the date of its newest file, so that a build folder made before the keys is judged by dates
# once more rather than rebuilt from synthesis.
# Makes that run side by side (make signoff) each hash into a file of their own, named by the shell's process.
key = $(shell mkdir -p $(dir $(1)) && next=$(1).next.$$$$ && { echo "$(3)"; sha256sum $(2); } > $$next && \
	if [ ! -f $(1).sha256 ]; then mv $$next $(1).sha256 && touch -r "$$(ls -t $(2) | head -1)" $(1).sha256; \
	elif cmp -s $$next $(1).sha256; then rm $$next; else mv $$next $(1).sha256; fi || \
	rm -f $$next $(1).sha256)$(1).sha256

# A key is missing when one of its files could not be read, and the stage then stops here.
%.sha256:
	@echo "$@: a file that this stage reads is missing"; exit 1

OPENROAD_COMMON = flow/libraries.tcl flow/dont_use.tcl

.PHONY: cells synth floorplan global_place place place_report

# CELL LIST
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt: $(call key,$(CELLS_DIR)/cell_list,flow/cell_list.py)
	@mkdir -p $(CELLS_DIR)
	python3 flow/cell_list.py $(CELLS_DIR) > $(CELLS_DIR)/cell_list.log
	@tail -1 $(CELLS_DIR)/cell_list.log

# SYNTHESIS
synth: $(FLOW_BUILD)/1_synth.odb

SYNTH_PERIOD_NS = 8.51

$(FLOW_BUILD)/synth.v: $(CELLS_DIR)/dont_use.txt \
		$(call key,$(KEYS)/synth_yosys,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl,CORE_PERIOD_NS=$(SYNTH_PERIOD_NS))
	@mkdir -p $(REPORTS)
	$(call timed,synth_yosys,$(FLOW_ENV) DESIGN_JSON=$(DESIGN_JSON) CORE_PERIOD_NS=$(SYNTH_PERIOD_NS) yosys -c flow/synth.tcl)
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth.v \
		$(call key,$(KEYS)/synth_db,flow/synth_db.tcl flow/checks.tcl $(OPENROAD_COMMON) $(SDC_FILES))
	$(call timed,synth_db,$(OPENROAD) flow/synth_db.tcl)
	$(call check_log,$(FLOW_BUILD)/synth_db.log)
	$(ODB_PYTHON) flow/off_list.py $@

# FLOORPLAN
floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(call key,$(KEYS)/floorplan_macros,flow/floorplan.py flow/settings.py)
	$(call timed,floorplan_macros,$(ODB_PYTHON) flow/floorplan.py $< $@ $(FLOW_BUILD)/floorplan.json)
	@cat $(FLOW_BUILD)/floorplan.json | head -12

$(FLOW_BUILD)/2_2_pins.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call key,$(KEYS)/floorplan_pins,flow/pins.py flow/settings.py)
	$(call timed,floorplan_pins,$(ODB_PYTHON) flow/pins.py $< $@ $(REPORTS)/pins.txt)

$(FLOW_BUILD)/2_3_scan.odb: $(FLOW_BUILD)/2_2_pins.odb $(call key,$(KEYS)/floorplan_scan,flow/scan.py flow/settings.py)
	$(call timed,floorplan_scan,$(ODB_PYTHON) flow/scan.py swap $< $@)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_3_scan.odb \
		$(call key,$(KEYS)/floorplan_grid,flow/grid.tcl flow/pdn.tcl flow/checks.tcl $(OPENROAD_COMMON))
	$(call timed,floorplan_grid,$(OPENROAD) flow/grid.tcl)

# GLOBAL PLACEMENT
# CI stops here, with the scan chains stitched and the ties placed. Detailed placement and repair follow in the
# full flow only.
global_place: $(FLOW_BUILD)/3_3_ties.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb \
		$(call key,$(KEYS)/global_place,flow/global_place.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))
	$(call timed,global_place,$(OPENROAD) flow/global_place.tcl)
	$(call check_log,$(FLOW_BUILD)/global_place.log)

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb \
		$(call key,$(KEYS)/scan_stitch,flow/scan.py flow/settings.py)
	$(call timed,scan_stitch,$(ODB_PYTHON) flow/scan.py stitch $< $@ $(FLOW_BUILD)/scan_chains.json)

$(FLOW_BUILD)/3_3_ties.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb \
		$(call key,$(KEYS)/ties,flow/ties.py flow/checks.tcl $(OPENROAD_COMMON) $(SDC_FILES))
	$(call timed,ties,$(ODB_PYTHON) flow/ties.py $< $@)
	$(ODB_PYTHON) flow/off_list.py $@
	@printf '%s\n' "$$GLOBAL_PLACE_CHECKS" > $(FLOW_BUILD)/global_place_checks.tcl
	$(call timed,global_place_checks,$(FLOW_ENV) CHECK_DB=$@ openroad -no_init -exit $(FLOW_BUILD)/global_place_checks.tcl)
	$(call check_log,$(FLOW_BUILD)/global_place_checks.log)

# CHECKS AFTER GLOBAL PLACEMENT
# Standard cells are legalized and joined to the rails only in detailed placement, so check_placement and
# check_power_grid fail on every globally placed design. They are stubbed out in this session, which leaves
# check_macros to judge the macros against each other, the core and the grid, and check_supplies every supply
# pin. tests/flow_checks_fail.sh runs the same session on its broken databases.
define GLOBAL_PLACE_CHECKS
set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
read_db $$::env(CHECK_DB)
source flow/dont_use.tcl
set ::scan_enable_free 1
read_sdc constraints/func.sdc
check_constraints
proc check_placement {args} {}
proc check_power_grid {args} {}
check_macros
global_connect
check_supplies
puts "constraints, macros and supplies pass"
endef
export GLOBAL_PLACE_CHECKS

# DETAILED PLACEMENT AND REPAIR
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_3_ties.odb \
		$(call key,$(KEYS)/detail_place,flow/place.tcl flow/chains.tcl flow/checks.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))
	$(call timed,detail_place,$(OPENROAD) flow/place.tcl)
	$(call check_log,$(FLOW_BUILD)/detail_place.log)
	$(ODB_PYTHON) flow/off_list.py $@
	$(ODB_PYTHON) flow/check_floorplan.py $@

# PLACED REPORTS
place_report: $(REPORTS)/placed.png

REPORT_KEY := $(call key,$(KEYS)/report,flow/report.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))

$(REPORTS)/place_func.txt: $(FLOW_BUILD)/3_place.odb $(REPORT_KEY)
	$(call timed,report_func,$(FLOW_ENV) MODE=func STAGE_DB=3_place.odb openroad -no_init -exit flow/report.tcl)

$(REPORTS)/place_shift.txt: $(FLOW_BUILD)/3_place.odb $(REPORT_KEY)
	$(call timed,report_shift,$(FLOW_ENV) MODE=shift STAGE_DB=3_place.odb openroad -no_init -exit flow/report.tcl)

$(REPORTS)/placed.png: $(REPORTS)/place_func.txt $(REPORTS)/place_shift.txt \
		$(call key,$(KEYS)/placed_image,flow/write_def.tcl flow/image.py)
	$(OPENROAD) flow/write_def.tcl > $(FLOW_BUILD)/write_def.log
	$(FLOW_ENV) klayout -zz -r flow/image.py -rd layout_file=$(FLOW_BUILD)/3_place.def -rd image=$@
	@cat $(REPORTS)/place_func.txt $(REPORTS)/place_shift.txt
