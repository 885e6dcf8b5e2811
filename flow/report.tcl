set read_physical 0
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE_DB)
source flow/dont_use.tcl
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/reports
set summary [open $reports/place_$mode.txt w]

# TIMING AT THE SLOW CORNER
foreach side {max min} {
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
    puts $summary [format "%s %s wns_ns %.3f tns_ns %.3f" $mode [expr {$side eq "max" ? "setup/slow" : "hold/fast"}] \
        [expr {min(0, [sta::time_sta_ui $worst])}] [sta::time_sta_ui $total]]
}
set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
puts $summary [format "%s hold/slow wns_ns %.3f" $mode [expr {min(0, [sta::time_sta_ui $hold_slow])}]]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/place_${mode}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $reports/place_${mode}_hold.rpt

if {$mode eq "func"} {
    # AREA
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    puts $summary [format "standard_cells %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization %.3f" \
        $cells $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]

    # POWER
    report_power -corner slow > $reports/place_power.rpt

    # CONGESTION ESTIMATE
    # A global route of the placed design, kept out of the database, estimates the overflow ahead of the tree.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/place_congestion.rpt -verbose
}
close $summary
