#!/bin/sh
# Each check of the flow through global placement is run once on a database or constraint set broken on purpose,
# and must fail on that fault.
set -u
BUILD=${BUILD_DIR:-build/bisque_agg}
DATABASE=$BUILD/3_3_ties.odb
WORK=$BUILD/negative
CELLS_DIR=${CELLS_DIR:-build/cells}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CELLS_DIR FLOW_HOME PYTHONPATH=flow BUILD_DIR=$WORK
status=0

# The stage checks come from the makefile, so that the same session is judged here.
if [ -z "${GLOBAL_PLACE_CHECKS:-}" ]; then
    echo "GLOBAL_PLACE_CHECKS is not set: run this through make flow-checks"
    exit 1
fi
rm -rf $WORK
mkdir -p $WORK/reports
cp $BUILD/1_synth.odb $BUILD/scan_chains.json $WORK/ || exit 1
printf '%s\n' "$GLOBAL_PLACE_CHECKS" > $WORK/global_place_checks.tcl

# A failure counts only when the check's log names the fault.
expect_failure() {
    name=$1
    pattern=$2
    shift 2
    if "$@" > $WORK/$name.log 2>&1; then
        echo "$name: the check passed on a broken input"
        status=1
    elif grep -qE "$pattern" $WORK/$name.log; then
        echo "$name: failed as it must"
        grep -E "$pattern" $WORK/$name.log | head -3
    else
        echo "$name: the check failed, but its log does not name the fault ($pattern)"
        tail -5 $WORK/$name.log
        status=1
    fi
}

cat > $WORK/break.py <<'PYTHON'
import sys
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[2])
block = design.getBlock()
db = design.getDb()
if sys.argv[1] == "off_list":
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_buf_2")
    inst.swapMaster(db.findMaster("sg13g2_dlygate4sd3_1"))
elif sys.argv[1] == "flipped_macro":
    inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "bank1" in inst.getName())
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0" if inst.getOrient() == "MX" else "MX")
    inst.setPlacementStatus("FIRM")
elif sys.argv[1] == "overlapping_macro":
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macros[0].setPlacementStatus("PLACED")
    macros[0].setLocation(*macros[1].getLocation())
    macros[0].setPlacementStatus("FIRM")
elif sys.argv[1] == "open_supply":
    # The check connects supplies by the stored rules first, as detailed placement does, so the rules go too.
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_nand2_1")
    inst.findITerm("VDD").disconnect()
    block.clearGlobalConnect()
design.writeDb(sys.argv[3])
PYTHON

for fault in off_list flipped_macro overlapping_macro open_supply; do
    if ! openroad -python -exit $WORK/break.py $fault $DATABASE $WORK/$fault.odb > $WORK/break_$fault.log 2>&1 \
        || [ ! -s $WORK/$fault.odb ]; then
        echo "$fault: the database could not be broken"
        tail -5 $WORK/break_$fault.log
        status=1
    fi
done

# CELL LIST
expect_failure off_list "^FAIL .* off the approved list" openroad -python -exit flow/off_list.py $WORK/off_list.odb

# FLOORPLAN AND SCAN TARGETS
# check_floorplan.py finds the synthesized database and the chain record beside the database that it checks.
cp $WORK/flipped_macro.odb $WORK/3_3_ties.odb
expect_failure flipped_macro "^FAIL .*bank1.* is (R0|MX), planned" \
    openroad -python -exit flow/check_floorplan.py $WORK/3_3_ties.odb

# STAGE CHECKS
expect_failure overlapping_macro "macros .* overlap" \
    env CHECK_DB=$WORK/overlapping_macro.odb openroad -no_init -exit $WORK/global_place_checks.tcl
expect_failure open_supply "supply pin .* is not connected" \
    env CHECK_DB=$WORK/open_supply.odb openroad -no_init -exit $WORK/global_place_checks.tcl

# CONSTRAINTS
cat > $WORK/constraints.tcl <<'TCL'
set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
read_db $::env(CHECK_DB)
set ::scan_enable_free 1
switch $::env(FAULT) {
    unmatched_name {
        read_sdc constraints/func.sdc
        set_false_path -hold -to [get_ports link4_credit*]
    }
    unconstrained {
        set core_period 8.51
        set fabric_period 20.0
        source constraints/clocks.sdc
        source constraints/boundary.sdc
        source /opt/signoff/sdc.tcl
        source constraints/links.sdc
        source constraints/ahb.sdc
        source constraints/scan.sdc
        source constraints/crossings.sdc
        check_constraints
    }
}
TCL

# The stage logs are searched for an object that the SDC names and the design lacks, as make does.
expect_failure unmatched_name "constraint matches nothing" sh -c "\
    FAULT=unmatched_name CHECK_DB=$DATABASE openroad -no_init -exit $WORK/constraints.tcl > $WORK/stage_unmatched_name.log 2>&1; \
    ! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $WORK/stage_unmatched_name.log \
    || { echo 'constraint matches nothing'; exit 1; }"

# The east ports' SDC is left out.
expect_failure unconstrained "timing constraints are incomplete" \
    env FAULT=unconstrained CHECK_DB=$DATABASE openroad -no_init -exit $WORK/constraints.tcl

exit $status
