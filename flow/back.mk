# OPENROAD FLOW FROM CLOCK TREE TO GDS
# Each stage starts from the database of the stage before it, so a stage can be run again alone.
THREADS ?= 4
ROUTE_THREADS ?= 8
BACK_ENV = $(FLOW_ENV) THREADS=$(THREADS)
ROUTE_KEY := $(call key,$(KEYS)/route,flow/route.tcl flow/chains.tcl flow/long_nets.tcl flow/checks.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))

.PHONY: cts route finish routed-repair

# CLOCK TREE AND REPAIR
# The second session repairs scan shift (scan enable's setup, and hold) on the functional result and writes the
# database again.
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb \
		$(call key,$(KEYS)/cts,flow/cts.tcl flow/chains.tcl flow/clock_balance.tcl flow/checks.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))
	$(call timed,cts,$(BACK_ENV) CTS_STEP=tree openroad -no_init -exit flow/cts.tcl)
	$(call check_log,$(FLOW_BUILD)/cts.log)
	$(call timed,cts_shift,$(BACK_ENV) CTS_STEP=shift openroad -no_init -exit flow/cts.tcl)
	$(call check_log,$(FLOW_BUILD)/cts_shift.log)
	$(ODB_PYTHON) flow/off_list.py $@
	@cat $(REPORTS)/cts_timing.txt $(REPORTS)/cts_shift_timing.txt

# GLOBAL AND DETAILED ROUTE
route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(ROUTE_KEY)
	$(call timed,global_route,$(BACK_ENV) ROUTE_STEP=global openroad -no_init -exit flow/route.tcl)
	$(call check_log,$(FLOW_BUILD)/global_route.log)
	$(ODB_PYTHON) flow/off_list.py $@
	@cat $(REPORTS)/grt_timing.txt $(REPORTS)/grt_repaired_timing.txt

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(ROUTE_KEY)
	$(call timed,detailed_route,$(FLOW_ENV) THREADS=$(ROUTE_THREADS) ROUTE_STEP=detailed openroad -no_init -exit flow/route.tcl)

# CLOCK BALANCE ON THE ROUTED DATABASE
# The root gates' trees are measured again on extracted parasitics and balanced once more, and hold is repaired
# on the extracted wires, in two rounds. In each round one session writes the parasitics and the next edits and
# routes.
CLOCK_ECO_KEY := $(call key,$(KEYS)/clock_eco,flow/clock_eco.tcl flow/clock_balance.tcl flow/extract.tcl flow/checks.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))

$(FLOW_BUILD)/5_2_clock.odb: $(FLOW_BUILD)/5_route.odb $(CLOCK_ECO_KEY)
	$(call timed,clock_eco_extract_1,$(BACK_ENV) CLOCK_ECO_ROUND=1 CLOCK_ECO_STEP=extract openroad -no_init -exit flow/clock_eco.tcl)
	$(call timed,clock_eco_1,$(FLOW_ENV) THREADS=$(ROUTE_THREADS) CLOCK_ECO_ROUND=1 CLOCK_ECO_STEP=edit openroad -no_init -exit flow/clock_eco.tcl)
	$(call check_log,$(FLOW_BUILD)/clock_eco_1.log)
	$(call timed,clock_eco_extract_2,$(BACK_ENV) CLOCK_ECO_ROUND=2 CLOCK_ECO_STEP=extract openroad -no_init -exit flow/clock_eco.tcl)
	$(call timed,clock_eco_2,$(FLOW_ENV) THREADS=$(ROUTE_THREADS) CLOCK_ECO_ROUND=2 CLOCK_ECO_STEP=edit openroad -no_init -exit flow/clock_eco.tcl)
	$(call check_log,$(FLOW_BUILD)/clock_eco_2.log)
	$(call timed,clock_eco_extract_3,$(BACK_ENV) CLOCK_ECO_ROUND=3 CLOCK_ECO_STEP=extract openroad -no_init -exit flow/clock_eco.tcl)
	$(call timed,clock_eco_3,$(FLOW_ENV) THREADS=$(ROUTE_THREADS) CLOCK_ECO_ROUND=3 CLOCK_ECO_STEP=edit openroad -no_init -exit flow/clock_eco.tcl)
	$(call check_log,$(FLOW_BUILD)/clock_eco_3.log)
	$(ODB_PYTHON) flow/off_list.py $@

# FILL, FINAL DATABASE AND GDS
finish: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/5_2_clock.odb \
		$(call key,$(KEYS)/finish,flow/finish.tcl flow/extract.tcl flow/checks.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))
	$(call timed,finish,$(BACK_ENV) FINISH_STEP=final openroad -no_init -exit flow/finish.tcl)
	$(ODB_PYTHON) flow/off_list.py $@
	$(call timed,finish_shift,$(BACK_ENV) FINISH_STEP=shift openroad -no_init -exit flow/finish.tcl)
	@cat $(REPORTS)/final_timing.txt $(REPORTS)/final_shift_timing.txt

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(call key,$(KEYS)/gds,flow/gds.py)
	$(call timed,gds,$(BACK_ENV) klayout -zz -r flow/gds.py)

# REPAIR ON THE ROUTED DATABASE
# Not part of the signed-off flow: its first run made setup worse (runs/07), so its result stays beside the
# final database. It was named eco until release 1.2, whose functional ECO now has that name.
routed-repair: $(FLOW_BUILD)/6_1_repair.odb

$(FLOW_BUILD)/6_1_repair.odb: $(FLOW_BUILD)/final.odb \
		$(call key,$(KEYS)/routed_repair,flow/routed_repair.tcl flow/extract.tcl flow/checks.tcl flow/rc.tcl $(OPENROAD_COMMON) $(SDC_FILES))
	$(call timed,routed_repair,$(FLOW_ENV) THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/routed_repair.tcl)
