proc report_extracted {name} {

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
    read_extracted $name
    report_stage_timing $name
}

# The routed wires that extraction leaves behind are refused by the detailed router (DRT-1010), so a later
# stage that routes again reads the parasitics from these files instead of extracting.
proc read_extracted {name} {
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
}

proc report_stage_timing {name} {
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
