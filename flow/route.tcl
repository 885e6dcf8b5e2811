set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
source flow/chains.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set step $::env(ROUTE_STEP)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set diode sg13g2_antennanp

if {$step eq "global"} {
    read_db $::env(BUILD_DIR)/4_cts.odb
} else {
    read_db $::env(BUILD_DIR)/5_1_grt.odb
}
source flow/dont_use.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. TopMetal1 carries the supply straps and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 and Metal3 are derated hard, so that the detailed router finds room beside the cell pins. At this size
# that took under half the detailed routing time of a flat derating.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc report_stage {name} {
    set reports $::env(BUILD_DIR)/reports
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

if {$step eq "global"} {
    # MACRO EDGE DIODES
    # The SRAM abstracts carry no antenna values, so check_antennas cannot judge a wire into a macro input or
    # out of a macro output. Each macro input and each gate that a macro drives gets a diode beside it. Tie
    # nets are left out, since each tie cell stands beside its own macro's pins. Repair on global route adds
    # gates behind the macros, so this runs again after it (run 7 left net1852 without one).
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $diode]
    set ::protected [dict create]
    proc add_macro_diodes {block diode_master} {
        set diodes 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                set targets {}
                if {[$iterm isInputSignal]} {
                    lappend targets $iterm
                } elseif {[$iterm isOutputSignal]} {
                    foreach sink [$net getITerms] {
                        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]
                            && ![string match sg13g2_antenna* [[[$sink getInst] getMaster] getName]]} {
                            lappend targets $sink
                        }
                    }
                }
                foreach target $targets {
                    set key "[[$target getInst] getName]/[[$target getMTerm] getName]"
                    if {[dict exists $::protected $key]} {
                        continue
                    }
                    dict set ::protected $key 1
                    lassign [$target getAvgXY] found x y
                    set cell [odb::dbInst_create $block $diode_master "macro_diode_[dict size $::protected]"]
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                    [$cell findITerm A] connect $net
                    incr diodes
                }
            }
        }
        return $diodes
    }
    puts "macro edge diodes: [add_macro_diodes $block $diode_master]"
    global_connect
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    check_placement

    # GLOBAL ROUTE
    pin_access
    if {[catch {global_route -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
        write_db $::env(BUILD_DIR)/5_1_grt_failed.odb
        error "global route left overflow: $message"
    }
    estimate_parasitics -global_routing
    report_stage grt

    # TIMING REPAIR ON GLOBAL ROUTE PARASITICS
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 100
    remove_buffer_chains
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -hold -hold_margin 0.05
    global_route -start_incremental
    puts "macro edge diodes after repair: [add_macro_diodes $block $diode_master]"
    global_connect
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

    # ANTENNAS
    repair_antennas $diode -iterations 5 -ratio_margin 30
    check_macros
    check_antennas -report_file $reports/grt_antennas.rpt

    # SUPPLIES OF THE NEW CELLS
    global_connect
    check_supplies

    estimate_parasitics -global_routing
    report_stage grt_repaired
    source flow/long_nets.tcl
    report_long_nets $reports/grt_long_nets.txt 20
    write_guides $::env(BUILD_DIR)/route.guide
    write_db $::env(BUILD_DIR)/5_1_grt.odb
} else {
    # DETAILED ROUTE
    # A route that is still far from clean after 30 passes does not converge here, so it stops and reports.
    set passes 30
    detailed_route \
        -output_drc $reports/drt_violations.rpt \
        -droute_end_iter $passes \
        -verbose 1

    # ANTENNAS AFTER DETAILED ROUTE
    # Each repair reroutes the nets that got a diode.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas $diode -ratio_margin 10
        detailed_route \
            -output_drc $reports/drt_violations.rpt \
            -droute_end_iter $passes \
            -verbose 1
    }

    # A pin that three repairs left over gets a diode beside it and one more route.
    if {[check_antennas -report_file $reports/drt_antennas_left.rpt]} {
        set block [ord::get_db_block]
        set diode_master [[ord::get_db] findMaster $diode]
        set report [open $reports/drt_antennas_left.rpt]
        set pins {}
        while {[gets $report line] >= 0} {
            if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> instance pin]} {
                set current [list $instance $pin]
            } elseif {[string match "*VIOLATED*" $line] && [info exists current]} {
                lappend pins $current
            }
        }
        close $report
        set index 0
        foreach entry [lsort -unique $pins] {
            lassign $entry instance pin
            set iterm [[$block findInst $instance] findITerm $pin]
            lassign [$iterm getAvgXY] found x y
            set cell [odb::dbInst_create $block $diode_master "antenna_left_$index"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect [$iterm getNet]
            incr index
        }
        puts "diodes beside pins left over: $index"
        global_connect
        set_placement_padding -global -left 1 -right 1
        detailed_placement
        detailed_route \
            -output_drc $reports/drt_violations.rpt \
            -droute_end_iter $passes \
            -verbose 1
    }
    check_antennas -report_file $reports/drt_antennas.rpt

    write_db $::env(BUILD_DIR)/5_route.odb
    set violations [detailed_route_num_drvs]
    puts "detailed route violations: $violations"
    if {$violations > 0} {
        error "detailed route left $violations violations (see $reports/drt_violations.rpt)"
    }
}
