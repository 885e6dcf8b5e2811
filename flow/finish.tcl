set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

source flow/extract.tcl

# SHIFT MODE CHECK
if {$::env(FINISH_STEP) eq "shift"} {
    read_db $::env(BUILD_DIR)/final.odb
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    report_extracted final_shift
    exit
}

read_db $::env(BUILD_DIR)/5_2_clock.odb
source flow/dont_use.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

# FILL
# Plain fill cells only. The kit's decap cells break M1.b beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_macros

# SUPPLIES
global_connect
check_supplies

# FINAL DATABASE AND HAND-OFF NETLIST
# Both are written before extraction, which drops the router's patches from the database.
write_db $::env(BUILD_DIR)/6_final.odb
file copy -force $::env(BUILD_DIR)/6_final.odb $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(BUILD_DIR)/final.v
write_sdc -no_timestamp $::env(BUILD_DIR)/final.sdc

# TIMING ON EXTRACTED PARASITICS
# The hold repair that follows reads these parasitics, and checks the routing after its own changes.
report_extracted final
report_clock_latency -scenes slow -digits 3 > $reports/final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
