# ECO 1: VIRTUAL-CHANNEL REMAP ON RELEASE 1.1
# Not included by the Makefile since the remap went into the RTL. These rules build ECO 1 at commit 3f36d75.
# The RTL, testbench and reference-model changes are a patch applied to a copy under the ECO's build folder. The
# ECO itself starts from release 1.1's final database, which the flow above builds unchanged.
ECO1_BUILD ?= build/eco1
ECO1_SOURCE = $(ECO1_BUILD)/src
ECO1_KEYS = $(ECO1_BUILD)/keys
ECO1_CONFIG = signoff/bisque_agg_eco1.toml
# Sign-off flags of the ECO's run alone, such as --record for its first row in runs/signoff.csv
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO1_ENV = env CELLS_DIR=$(CELLS_DIR) BUILD_DIR=$(ECO1_BUILD) FLOW_HOME=$(FLOW_HOME) PYTHONPATH=flow:eco \
	PYTHONHASHSEED=0 TMPDIR=/tmp
ECO1_BASE = design.json $(RTL_FILES) tb/bisque_agg_tb.sv model/reference.py tests/test_reference.py \
	$(wildcard tests/cases/*.json)
ECO1_SCRIPTS = eco/patch.py eco/netlist.py eco/changed.py eco/eco1.tcl flow/extract.tcl flow/checks.tcl flow/rc.tcl \
	$(OPENROAD_COMMON) $(SDC_FILES)

.PHONY: eco1 eco1-source eco1-synth eco1-reference eco1-bench eco1-signoff-run eco1-views

# The synthesis below runs in a make whose build folder is the ECO's, where these rules would stand beside the
# flow's own for the same files, so they are left out there.
ifneq ($(FLOW_BUILD),$(ECO1_BUILD))
eco1: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/estimate.json

# PATCHED COPY
eco1-source: $(ECO1_SOURCE)/design.json

$(ECO1_SOURCE)/design.json: $(call key,$(ECO1_KEYS)/source,eco/eco1.patch eco/relocate.py $(ECO1_BASE))
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp --parents $(ECO1_BASE) $(ECO1_SOURCE)/
	patch -s -p1 -d $(ECO1_SOURCE) < eco/eco1.patch
	python3 eco/relocate.py $(ECO1_SOURCE)

eco1-reference: $(ECO1_SOURCE)/design.json
	python3 $(ECO1_SOURCE)/tests/test_reference.py

eco1-bench: $(ECO1_SOURCE)/design.json
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/eco1_bench

# SYNTHESIS
# The patched RTL goes through the flow's own synthesis rule and settings, in a make of its own whose build
# folder is the ECO's.
eco1-synth: $(ECO1_BUILD)/synth.v

$(ECO1_BUILD)/synth.v: $(ECO1_SOURCE)/design.json $(CELLS_DIR)/dont_use.txt
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_SOURCE)/design.json $@

# Generic netlists of both RTLs, before technology mapping, name the registers whose next state changed.
$(ECO1_BUILD)/generic_old.v: $(call key,$(ECO1_KEYS)/generic_old,eco/generic.tcl design.json $(RTL_FILES))
	@mkdir -p $(ECO1_BUILD)/reports
	$(ECO1_ENV) DESIGN_JSON=design.json GENERIC_OUT=$@ yosys -c eco/generic.tcl > $(ECO1_BUILD)/generic_old.log

$(ECO1_BUILD)/generic_new.v: $(ECO1_SOURCE)/design.json $(call key,$(ECO1_KEYS)/generic_new,eco/generic.tcl)
	@mkdir -p $(ECO1_BUILD)/reports
	$(ECO1_ENV) DESIGN_JSON=$< GENERIC_OUT=$@ yosys -c eco/generic.tcl > $(ECO1_BUILD)/generic_new.log

# The patch's size as synthesis gives it, against which the frozen figures are bounded.
$(ECO1_BUILD)/estimate.json: $(FLOW_BUILD)/synth.v $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/generic_old.v \
		$(ECO1_BUILD)/generic_new.v $(call key,$(ECO1_KEYS)/estimate,eco/estimate.py eco/netlist.py eco/changed.py)
	PYTHONHASHSEED=0 python3 eco/estimate.py $(ECO1_BUILD)/generic_old.v $(ECO1_BUILD)/generic_new.v \
		$(FLOW_BUILD)/synth.v $(ECO1_BUILD)/synth.v $@

# PATCH, PLACEMENT AND ROUTE
$(ECO1_BUILD)/2_route.odb: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.json $(ECO1_BUILD)/synth.v \
		$(ECO1_BUILD)/generic_old.v $(ECO1_BUILD)/generic_new.v $(call key,$(ECO1_KEYS)/patch,$(ECO1_SCRIPTS))
	$(ECO1_ENV) THREADS=$(ROUTE_THREADS) openroad -python -exit eco/patch.py $(FLOW_BUILD)/final.odb \
		$(ECO1_BUILD)/generic_old.v $(ECO1_BUILD)/generic_new.v $(ECO1_BUILD)/synth.v $(FLOW_BUILD)/scan_chains.json \
		$@ $(ECO1_BUILD)/scan_chains.json $(ECO1_BUILD)/patch.json > $(ECO1_BUILD)/patch.log 2>&1 || \
		{ grep -v STA-0349 $(ECO1_BUILD)/patch.log | tail -20; exit 1; }
	@grep "^eco patch:" $(ECO1_BUILD)/patch.log

# REPAIR ON EXTRACTED PARASITICS
# Two rounds, each of one session that extracts as sign-off does and one that repairs and routes the touched
# nets again. The first sizes and buffers the patch's own paths and repairs hold. The second gives weak drivers
# on failing paths a buffer and repairs hold again, on the wires of the first.
$(ECO1_BUILD)/3_repair.odb: $(ECO1_BUILD)/2_route.odb $(call key,$(ECO1_KEYS)/repair,$(ECO1_SCRIPTS))
	$(ECO1_ENV) THREADS=$(THREADS) ECO_STEP=extract openroad -no_init -exit eco/eco1.tcl > $(ECO1_BUILD)/extract.log 2>&1
	$(ECO1_ENV) THREADS=$(ROUTE_THREADS) ECO_STEP=repair openroad -no_init -exit eco/eco1.tcl \
		> $(ECO1_BUILD)/repair.log 2>&1 || { tail -20 $(ECO1_BUILD)/repair.log; exit 1; }
	@grep "^eco:" $(ECO1_BUILD)/repair.log

$(ECO1_BUILD)/4_repair.odb: $(ECO1_BUILD)/3_repair.odb $(call key,$(ECO1_KEYS)/repair2,$(ECO1_SCRIPTS))
	$(ECO1_ENV) THREADS=$(THREADS) ECO_STEP=extract_repair openroad -no_init -exit eco/eco1.tcl \
		> $(ECO1_BUILD)/extract_repair.log 2>&1
	$(ECO1_ENV) THREADS=$(ROUTE_THREADS) ECO_STEP=repair2 openroad -no_init -exit eco/eco1.tcl \
		> $(ECO1_BUILD)/repair2.log 2>&1 || { tail -20 $(ECO1_BUILD)/repair2.log; exit 1; }
	@grep "^eco:" $(ECO1_BUILD)/repair2.log

# FILL, FINAL DATABASE AND GDS
$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/4_repair.odb $(call key,$(ECO1_KEYS)/final,$(ECO1_SCRIPTS) flow/finish.tcl)
	$(ECO1_ENV) THREADS=$(THREADS) ECO_STEP=final ECO_LAST_STAGE=4_repair openroad -no_init -exit eco/eco1.tcl \
		> $(ECO1_BUILD)/final.log 2>&1 || { tail -20 $(ECO1_BUILD)/final.log; exit 1; }
	$(ECO1_ENV) THREADS=$(THREADS) FINISH_STEP=shift openroad -no_init -exit flow/finish.tcl \
		> $(ECO1_BUILD)/final_shift.log 2>&1
	$(ODB_PYTHON) flow/off_list.py $@
	@cat $(ECO1_BUILD)/reports/final_timing.txt $(ECO1_BUILD)/reports/final_shift_timing.txt

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(call key,$(ECO1_KEYS)/gds,flow/gds.py)
	$(ECO1_ENV) klayout -zz -r flow/gds.py > $(ECO1_BUILD)/gds.log 2>&1

# SIGN-OFF OF THE ECO LAYOUT
eco1-signoff-run: $(ECO1_BUILD)/final.gds $(ECO1_SOURCE)/design.json
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(ECO1_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bisque_agg_eco1

# OWN CHECKS OF THE ECO LAYOUT
# Release 1.1's own checks run on the ECO's build folder, with the off-list check added, since the ECO steps do
# not run it. Starting utilization and the placed figures stay release 1.1's, whose databases the ECO does not
# rebuild, and the hold count goes through release 1.1's repair stages before the ECO's repair rounds, each
# database with its log.
ECO1_CHECKS_OUT ?= $(SCRIPTS_OUT)/eco1
ECO1_SPEF ?= $(SIGNOFF_OUT)/bisque_agg_eco1/parasitics
ECO1_POWER_FULL ?= $(SIGNOFF_OUT)/eco1_power_full
ECO1_POWER_IDLE ?= $(SIGNOFF_OUT)/eco1_power_idle
ECO1_HOLD_ROUNDS ?= 3_repair.odb repair.log 4_repair.odb repair2.log
ECO1_CHECK_SETTINGS = SCRIPTS_DESIGN=$(ECO1_BUILD) SCRIPTS_BASE=$(FLOW_BUILD) SCRIPTS_CONFIG=$(ECO1_CONFIG) \
	SCRIPTS_ECO_ROUNDS="$(ECO1_HOLD_ROUNDS)" \
	SCRIPTS_SYNTH_NETLIST=$(ECO1_BUILD)/synth.v SCRIPTS_SCAN_NETLIST=$(ECO1_BUILD)/final.v \
	SCRIPTS_OUT=$(ECO1_CHECKS_OUT) SCRIPTS_SPEF=$(ECO1_SPEF) \
	SCRIPTS_POWER_FULL=$(ECO1_POWER_FULL) SCRIPTS_POWER_IDLE=$(ECO1_POWER_IDLE)

.PHONY: eco1-own-checks eco1-own-faults

eco1-own-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO1_CHECK_SETTINGS) \
		SCRIPTS_CHECKS="$(SCRIPTS_CHECKS) off-list" own-checks

# The fault cases that read the layout, on the ECO's layout
eco1-own-faults:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO1_CHECK_SETTINGS) hold-area-eco-fault \
		reset-xprop-fault scan-shift-fault top-metal2-fault idle-power-fault clock-tree-fault utilization-fault

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The view rules run in a make whose layout folder is the ECO's. Its final database and GDS are made here, so
# that make is told not to remake them.
eco1-views: $(ECO1_BUILD)/final.gds
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) VIEWS_SIGNOFF=$(SIGNOFF_OUT)/bisque_agg_eco1 \
		-o $(ECO1_BUILD)/final.odb -o $(ECO1_BUILD)/final.gds views views-check
endif
