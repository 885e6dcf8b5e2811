SCRIPTS_DESIGN ?= build/bisque_agg
SCRIPTS_BASE ?= $(SCRIPTS_DESIGN)
SCRIPTS_ECO_ROUNDS ?=
SCRIPTS_OUT ?= build/scripts
SCRIPTS_CONFIG ?= signoff/bisque_agg.toml
SCRIPTS_SYNTH_NETLIST ?= $(SCRIPTS_DESIGN)/synth.v
SCRIPTS_SCAN_NETLIST ?= $(SCRIPTS_DESIGN)/final.v
SCRIPTS_POWER_FULL ?= build/signoff/power_full
SCRIPTS_POWER_IDLE ?= build/signoff/power_idle
SCRIPTS_SPEF ?= build/signoff/bisque_agg/parasitics
SCRIPTS_OPENROAD := openroad -no_init -threads 4 -exit
SCRIPTS_CHECKS := reset-xprop-synth reset-xprop-final scan-shift hold-area top-metal2 idle-power clock-tree utilization

.PHONY: own-checks $(SCRIPTS_CHECKS) scan-shift-placed off-list hold-area-eco-fault
.PHONY: reset-xprop-fault scan-shift-fault hold-area-fault top-metal2-fault idle-power-fault clock-tree-fault
.PHONY: utilization-fault own-faults

# ALL OWN CHECKS
# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@failed=""; \
	for check in $(SCRIPTS_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-faults: reset-xprop-fault scan-shift-fault hold-area-fault top-metal2-fault idle-power-fault clock-tree-fault \
	utilization-fault

# RESET X-PROPAGATION
reset-xprop-synth:
	python3 scripts/reset_xprop.py $(SCRIPTS_SYNTH_NETLIST) --work $(SCRIPTS_OUT)/reset_xprop_synth

reset-xprop-final:
	python3 scripts/reset_xprop.py $(SCRIPTS_DESIGN)/final.v --work $(SCRIPTS_OUT)/reset_xprop_final

# The register behind port0_valid loses its reset and holds its value
reset-xprop-fault:
	python3 scripts/reset_xprop_fault.py $(SCRIPTS_SYNTH_NETLIST) $(SCRIPTS_OUT)/reset_xprop_fault/synth.v port0_valid
	! python3 scripts/reset_xprop.py $(SCRIPTS_OUT)/reset_xprop_fault/synth.v --work $(SCRIPTS_OUT)/reset_xprop_fault \
		> $(SCRIPTS_OUT)/reset_xprop_fault/result.txt
	cat $(SCRIPTS_OUT)/reset_xprop_fault/result.txt
	grep -q "^UNKNOWN port0_valid" $(SCRIPTS_OUT)/reset_xprop_fault/result.txt
	grep -q "^FAIL reset_xprop" $(SCRIPTS_OUT)/reset_xprop_fault/result.txt

# SCAN SHIFT
scan-shift:
	python3 scripts/scan_shift.py $(SCRIPTS_SCAN_NETLIST) --chains $(SCRIPTS_DESIGN)/scan_chains.json \
		--work $(SCRIPTS_OUT)/scan_shift

# Before the layout is complete, the stitched netlist is written from the placed database
scan-shift-placed:
	mkdir -p $(SCRIPTS_OUT)/scan_shift_placed
	echo "read_db $(SCRIPTS_DESIGN)/3_place.odb; write_verilog $(SCRIPTS_OUT)/scan_shift_placed/placed.v" \
		> $(SCRIPTS_OUT)/scan_shift_placed/write.tcl
	$(SCRIPTS_OPENROAD) $(SCRIPTS_OUT)/scan_shift_placed/write.tcl
	python3 scripts/scan_shift.py $(SCRIPTS_OUT)/scan_shift_placed/placed.v --chains $(SCRIPTS_DESIGN)/scan_chains.json \
		--work $(SCRIPTS_OUT)/scan_shift_placed

# Chain 3 skips its middle register
scan-shift-fault:
	python3 scripts/scan_shift_fault.py $(SCRIPTS_SCAN_NETLIST) $(SCRIPTS_DESIGN)/scan_chains.json \
		$(SCRIPTS_OUT)/scan_shift_fault/final.v
	! python3 scripts/scan_shift.py $(SCRIPTS_OUT)/scan_shift_fault/final.v --chains $(SCRIPTS_DESIGN)/scan_chains.json \
		--work $(SCRIPTS_OUT)/scan_shift_fault > $(SCRIPTS_OUT)/scan_shift_fault/result.txt
	cat $(SCRIPTS_OUT)/scan_shift_fault/result.txt
	grep -q "^scan_shift: chain 3 .* differs" $(SCRIPTS_OUT)/scan_shift_fault/result.txt
	grep -q "^FIGURE scan_chains_failed 1$$" $(SCRIPTS_OUT)/scan_shift_fault/result.txt

# HOLD BUFFER AREA
# The count is held against the repair stages' databases and logs in the base folder. When the design folder is
# an ECO on the base release, the ECO's own repair rounds (SCRIPTS_ECO_ROUNDS, each database with its log) are
# held against the ECO's databases as well.
HOLD_AREA_IS_ECO = $(filter-out $(SCRIPTS_BASE),$(SCRIPTS_DESIGN))
HOLD_AREA_ECO_ENV = $(if $(HOLD_AREA_IS_ECO),HOLD_AREA_ECO=$(SCRIPTS_DESIGN) HOLD_AREA_ECO_ROUNDS="$(SCRIPTS_ECO_ROUNDS)")

hold-area:
	HOLD_AREA_ODB=$(SCRIPTS_DESIGN)/final.odb HOLD_AREA_DESIGN=$(SCRIPTS_BASE) $(HOLD_AREA_ECO_ENV) \
		$(SCRIPTS_OPENROAD) scripts/hold_area.tcl

# Unconnected hold-named buffers of 10% of the cell area are added. Alone they break the area limit, and
# against the repair stages they are buffers that no repair added. A second round's log that reports a count
# other than the buffers it added must fail too.
hold-area-fault:
	mkdir -p $(SCRIPTS_OUT)/hold_area_fault
	HOLD_AREA_ODB=$(SCRIPTS_DESIGN)/final.odb HOLD_AREA_FAULT_ODB=$(SCRIPTS_OUT)/hold_area_fault/final.odb \
		$(SCRIPTS_OPENROAD) scripts/hold_area_fault.tcl
	! HOLD_AREA_ODB=$(SCRIPTS_OUT)/hold_area_fault/final.odb $(SCRIPTS_OPENROAD) scripts/hold_area.tcl \
		> $(SCRIPTS_OUT)/hold_area_fault/result.txt
	cat $(SCRIPTS_OUT)/hold_area_fault/result.txt
	grep -q "^FIGURE hold_area_pct" $(SCRIPTS_OUT)/hold_area_fault/result.txt
	grep -q "^FAIL hold_area" $(SCRIPTS_OUT)/hold_area_fault/result.txt
	! HOLD_AREA_ODB=$(SCRIPTS_OUT)/hold_area_fault/final.odb HOLD_AREA_DESIGN=$(SCRIPTS_DESIGN) \
		$(SCRIPTS_OPENROAD) scripts/hold_area.tcl > $(SCRIPTS_OUT)/hold_area_fault/stages.txt
	cat $(SCRIPTS_OUT)/hold_area_fault/stages.txt
	grep -q "^hold_area: .* hold buffers that no repair stage added" $(SCRIPTS_OUT)/hold_area_fault/stages.txt
	grep -q "^FAIL hold_area" $(SCRIPTS_OUT)/hold_area_fault/stages.txt
	rm -rf $(SCRIPTS_OUT)/hold_area_fault/design && mkdir -p $(SCRIPTS_OUT)/hold_area_fault/design
	for file in 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_clock_1.odb 5_2_clock_2.odb 5_2_clock.odb final.odb cts.log \
		cts_shift.log global_route.log clock_eco_1.log clock_eco_2.log; do \
		ln -s $(abspath $(SCRIPTS_DESIGN))/$$file $(SCRIPTS_OUT)/hold_area_fault/design/; done
	sed -E 's/([0-9]+) hold buffers added$$/1\1 hold buffers added/' $(SCRIPTS_DESIGN)/clock_eco_3.log \
		> $(SCRIPTS_OUT)/hold_area_fault/design/clock_eco_3.log
	! HOLD_AREA_ODB=$(SCRIPTS_DESIGN)/final.odb HOLD_AREA_DESIGN=$(SCRIPTS_OUT)/hold_area_fault/design \
		$(SCRIPTS_OPENROAD) scripts/hold_area.tcl > $(SCRIPTS_OUT)/hold_area_fault/rounds.txt
	cat $(SCRIPTS_OUT)/hold_area_fault/rounds.txt
	grep -q "^hold_area: 5_2_clock.odb gains .* and clock_eco_3.log reports" $(SCRIPTS_OUT)/hold_area_fault/rounds.txt
	grep -q "^FAIL hold_area" $(SCRIPTS_OUT)/hold_area_fault/rounds.txt

# On an ECO layout: an unconnected ECO hold buffer that the last repair round lacks, an ECO hold buffer taken
# out of the final database, and a first round's log whose count gains a leading 1. Last, the unconnected
# buffer stands in the last round's database too and its log counts it, so that only the connection check is
# left to fail.
HOLD_AREA_ECO_FAULT = $(SCRIPTS_OUT)/hold_area_eco_fault
HOLD_AREA_ECO_FIRST_LOG = $(word 2,$(SCRIPTS_ECO_ROUNDS))
HOLD_AREA_ECO_LAST_ODB = $(lastword $(filter-out $(lastword $(SCRIPTS_ECO_ROUNDS)),$(SCRIPTS_ECO_ROUNDS)))
HOLD_AREA_ECO_LAST_LOG = $(lastword $(SCRIPTS_ECO_ROUNDS))
HOLD_AREA_ECO_RUN = HOLD_AREA_DESIGN=$(SCRIPTS_BASE) HOLD_AREA_ECO_ROUNDS="$(SCRIPTS_ECO_ROUNDS)" \
	$(SCRIPTS_OPENROAD) scripts/hold_area.tcl

hold-area-eco-fault:
	test -n "$(HOLD_AREA_IS_ECO)" || { echo "hold-area-eco-fault: SCRIPTS_DESIGN is not an ECO on SCRIPTS_BASE"; exit 1; }
	mkdir -p $(HOLD_AREA_ECO_FAULT)
	HOLD_AREA_ODB=$(SCRIPTS_DESIGN)/final.odb HOLD_AREA_FAULT_OUT=$(HOLD_AREA_ECO_FAULT) \
		$(SCRIPTS_OPENROAD) scripts/hold_area_eco_fault.tcl
	! HOLD_AREA_ODB=$(HOLD_AREA_ECO_FAULT)/extra.odb HOLD_AREA_ECO=$(SCRIPTS_DESIGN) $(HOLD_AREA_ECO_RUN) \
		> $(HOLD_AREA_ECO_FAULT)/extra.txt
	cat $(HOLD_AREA_ECO_FAULT)/extra.txt
	grep -q "^hold_area: .* holds 1 ECO hold buffers that .* does not hold: eco1_hold_900000$$" \
		$(HOLD_AREA_ECO_FAULT)/extra.txt
	grep -q "^FAIL hold_area" $(HOLD_AREA_ECO_FAULT)/extra.txt
	! HOLD_AREA_ODB=$(HOLD_AREA_ECO_FAULT)/missing.odb HOLD_AREA_ECO=$(SCRIPTS_DESIGN) $(HOLD_AREA_ECO_RUN) \
		> $(HOLD_AREA_ECO_FAULT)/missing_result.txt
	cat $(HOLD_AREA_ECO_FAULT)/missing_result.txt
	grep -q "^hold_area: 1 ECO hold buffers of .* are gone from .*: $$(cat $(HOLD_AREA_ECO_FAULT)/missing.txt)$$" \
		$(HOLD_AREA_ECO_FAULT)/missing_result.txt
	grep -q "^FAIL hold_area" $(HOLD_AREA_ECO_FAULT)/missing_result.txt
	rm -rf $(HOLD_AREA_ECO_FAULT)/log && mkdir -p $(HOLD_AREA_ECO_FAULT)/log
	for file in 2_route.odb patch.json $(SCRIPTS_ECO_ROUNDS); do \
		ln -s $(abspath $(SCRIPTS_DESIGN))/$$file $(HOLD_AREA_ECO_FAULT)/log/; done
	rm $(HOLD_AREA_ECO_FAULT)/log/$(HOLD_AREA_ECO_FIRST_LOG)
	sed -E 's/^(eco: .*, )([0-9]+) hold buffers added$$/\11\2 hold buffers added/' \
		$(SCRIPTS_DESIGN)/$(HOLD_AREA_ECO_FIRST_LOG) > $(HOLD_AREA_ECO_FAULT)/log/$(HOLD_AREA_ECO_FIRST_LOG)
	! HOLD_AREA_ODB=$(SCRIPTS_DESIGN)/final.odb HOLD_AREA_ECO=$(HOLD_AREA_ECO_FAULT)/log $(HOLD_AREA_ECO_RUN) \
		> $(HOLD_AREA_ECO_FAULT)/log.txt
	cat $(HOLD_AREA_ECO_FAULT)/log.txt
	grep -q "^hold_area: .* gains .* ECO hold buffers, and $(HOLD_AREA_ECO_FIRST_LOG) reports 1" $(HOLD_AREA_ECO_FAULT)/log.txt
	grep -q "^FAIL hold_area" $(HOLD_AREA_ECO_FAULT)/log.txt
	rm -rf $(HOLD_AREA_ECO_FAULT)/unconnected && mkdir -p $(HOLD_AREA_ECO_FAULT)/unconnected
	for file in 2_route.odb patch.json $(SCRIPTS_ECO_ROUNDS); do \
		ln -s $(abspath $(SCRIPTS_DESIGN))/$$file $(HOLD_AREA_ECO_FAULT)/unconnected/; done
	rm $(HOLD_AREA_ECO_FAULT)/unconnected/$(HOLD_AREA_ECO_LAST_ODB) $(HOLD_AREA_ECO_FAULT)/unconnected/$(HOLD_AREA_ECO_LAST_LOG)
	ln -s $(abspath $(HOLD_AREA_ECO_FAULT))/extra.odb $(HOLD_AREA_ECO_FAULT)/unconnected/$(HOLD_AREA_ECO_LAST_ODB)
	awk '/^eco: .* hold buffers added$$/ { $$(NF - 3) += 1 } 1' $(SCRIPTS_DESIGN)/$(HOLD_AREA_ECO_LAST_LOG) \
		> $(HOLD_AREA_ECO_FAULT)/unconnected/$(HOLD_AREA_ECO_LAST_LOG)
	! HOLD_AREA_ODB=$(HOLD_AREA_ECO_FAULT)/extra.odb HOLD_AREA_ECO=$(HOLD_AREA_ECO_FAULT)/unconnected $(HOLD_AREA_ECO_RUN) \
		> $(HOLD_AREA_ECO_FAULT)/unconnected.txt
	cat $(HOLD_AREA_ECO_FAULT)/unconnected.txt
	grep -q "^hold_area: 1 ECO hold buffers lack a driver or a load: eco1_hold_900000$$" $(HOLD_AREA_ECO_FAULT)/unconnected.txt
	grep -q "^FAIL hold_area" $(HOLD_AREA_ECO_FAULT)/unconnected.txt

# TOPMETAL2
top-metal2:
	openroad -python -exit scripts/top_metal2.py --gds $(SCRIPTS_DESIGN)/final.gds --odb $(SCRIPTS_DESIGN)/final.odb

# Two wide TopMetal2 straps 3 um apart in the GDS, one TopMetal2 stripe in the database
top-metal2-fault:
	openroad -python -exit scripts/top_metal2_fault.py --gds $(SCRIPTS_DESIGN)/final.gds --odb $(SCRIPTS_DESIGN)/final.odb \
		--out $(SCRIPTS_OUT)/top_metal2_fault
	! openroad -python -exit scripts/top_metal2.py --gds $(SCRIPTS_OUT)/top_metal2_fault/final.gds \
		--odb $(SCRIPTS_OUT)/top_metal2_fault/final.odb > $(SCRIPTS_OUT)/top_metal2_fault/result.txt
	cat $(SCRIPTS_OUT)/top_metal2_fault/result.txt
	grep -q "^FIGURE tm2_wide_space_errors 1$$" $(SCRIPTS_OUT)/top_metal2_fault/result.txt
	grep -q "^FIGURE tm2_odb_shapes 1$$" $(SCRIPTS_OUT)/top_metal2_fault/result.txt

# IDLE POWER
# A failed power run still leaves its report, which the script then refuses.
idle-power:
	-signoff run $(SCRIPTS_CONFIG) -j 4 --only power --out $(SCRIPTS_POWER_FULL)
	-signoff run $(SCRIPTS_CONFIG) -j 4 --only power -D window=idle --out $(SCRIPTS_POWER_IDLE)
	python3 scripts/idle_power.py --full $(SCRIPTS_POWER_FULL) --idle $(SCRIPTS_POWER_IDLE)

# The idle run's standard cells are scaled to twice the limit
idle-power-fault:
	python3 scripts/idle_power_fault.py $(SCRIPTS_POWER_FULL) $(SCRIPTS_POWER_IDLE) $(SCRIPTS_OUT)/idle_power_fault
	! python3 scripts/idle_power.py --full $(SCRIPTS_POWER_FULL) --idle $(SCRIPTS_OUT)/idle_power_fault \
		> $(SCRIPTS_OUT)/idle_power_fault.txt
	cat $(SCRIPTS_OUT)/idle_power_fault.txt
	grep -q "^FIGURE idle_power_pct 30.00$$" $(SCRIPTS_OUT)/idle_power_fault.txt
	grep -q "^FAIL idle_power" $(SCRIPTS_OUT)/idle_power_fault.txt

# CLOCK TREE
# One session a corner on the final database with the sign-off parasitics
clock-tree:
	CLOCK_TREE_ODB=$(SCRIPTS_DESIGN)/final.odb CLOCK_TREE_SPEF_DIR=$(SCRIPTS_SPEF) CLOCK_TREE_OUT=$(SCRIPTS_OUT)/clock_tree \
		$(SCRIPTS_OPENROAD) scripts/clock_tree.tcl

# Twelve buffers ahead of one port register's clock pin, whose new nets have no parasitics
clock-tree-fault:
	mkdir -p $(SCRIPTS_OUT)/clock_tree_fault
	CLOCK_TREE_ODB=$(SCRIPTS_DESIGN)/final.odb CLOCK_TREE_FAULT_ODB=$(SCRIPTS_OUT)/clock_tree_fault/final.odb \
		$(SCRIPTS_OPENROAD) scripts/clock_tree_fault.tcl
	! CLOCK_TREE_ODB=$(SCRIPTS_OUT)/clock_tree_fault/final.odb CLOCK_TREE_SPEF_DIR=$(SCRIPTS_SPEF) \
		CLOCK_TREE_OUT=$(SCRIPTS_OUT)/clock_tree_fault $(SCRIPTS_OPENROAD) scripts/clock_tree.tcl \
		> $(SCRIPTS_OUT)/clock_tree_fault/result.txt
	cat $(SCRIPTS_OUT)/clock_tree_fault/result.txt
	grep -qF "slow: clock latest at $$(cat $(SCRIPTS_OUT)/clock_tree_fault/register.txt)/CLK" \
		$(SCRIPTS_OUT)/clock_tree_fault/result.txt
	grep -q "^FAIL clock_tree: .*insertion delay .*skew" $(SCRIPTS_OUT)/clock_tree_fault/result.txt

# UTILIZATION
utilization:
	openroad -python -exit scripts/utilization.py --synth $(SCRIPTS_BASE)/1_synth.odb \
		--placed $(SCRIPTS_BASE)/3_place.odb --final $(SCRIPTS_DESIGN)/final.odb

# The synthesized netlist grows by buffers worth 5% of the core area
utilization-fault:
	mkdir -p $(SCRIPTS_OUT)/utilization_fault
	openroad -python -exit scripts/utilization_fault.py $(SCRIPTS_BASE)/1_synth.odb $(SCRIPTS_BASE)/3_place.odb \
		$(SCRIPTS_OUT)/utilization_fault/1_synth.odb
	! openroad -python -exit scripts/utilization.py --synth $(SCRIPTS_OUT)/utilization_fault/1_synth.odb \
		--placed $(SCRIPTS_BASE)/3_place.odb --final $(SCRIPTS_DESIGN)/final.odb \
		> $(SCRIPTS_OUT)/utilization_fault/result.txt
	cat $(SCRIPTS_OUT)/utilization_fault/result.txt
	grep -q "^FIGURE utilization_start_pct 57\." $(SCRIPTS_OUT)/utilization_fault/result.txt
	grep -q "^FAIL utilization: starting utilization" $(SCRIPTS_OUT)/utilization_fault/result.txt

# OFF-LIST CELLS
# The flow runs this check on each of its own databases. An ECO's final database gets it here.
off-list:
	CELLS_DIR=$(CELLS_DIR) openroad -python -exit flow/off_list.py $(SCRIPTS_DESIGN)/final.odb
