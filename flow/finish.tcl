set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

proc report_extracted {name} {
    set reports $::env(BUILD_DIR)/reports

    # EXTRACTION AS IN SIGN-OFF
    # The kit's extraction rules with 20 ohm a cut on Via1 to Via4, and the capacitance scaled by 1.12 for the
    # slow corner and 0.88 for the fast one. The written file is read back for each corner, since the
    # extractor's own result did not reach the slow and fast scenes.
    set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $::env(BUILD_DIR)/${name}.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set nominal [open $::env(BUILD_DIR)/${name}.spef]
        set scaled [open $::env(BUILD_DIR)/${name}_${corner}.spef w]
        while {[gets $nominal line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $scaled $line
        }
        close $nominal
        close $scaled
        read_spef -corner $corner $::env(BUILD_DIR)/${name}_${corner}.spef
    }
    set summary [open $reports/${name}_timing.txt w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $summary [format "%s %s %s wns_ns %.3f tns_ns %.3f" $name $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] [expr {min(0, $worst)}] $total]
        }
    }
    close $summary
    puts [read [open $reports/${name}_timing.txt]]
    report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${name}_setup.rpt
    report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $reports/${name}_hold.rpt
}

# SHIFT MODE CHECK
if {$::env(FINISH_STEP) eq "shift"} {
    read_db $::env(BUILD_DIR)/final.odb
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    report_extracted final_shift
    exit
}

read_db $::env(BUILD_DIR)/5_route.odb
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
