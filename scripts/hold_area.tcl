set limit_pct 8.0
set hold_masters {sg13g2_buf_* sg13g2_dlygate*}
set counted_types {CORE CORE_ANTENNACELL}

proc give_up {message} {
    puts "hold_area: $message"
    puts "FAIL hold_area"
    exit 1
}

# A Tcl error anywhere below is a failure too, with its message
if {[catch {
    if {![info exists ::env(HOLD_AREA_ODB)]} {
        give_up "HOLD_AREA_ODB is not set"
    }
    set odb_file $::env(HOLD_AREA_ODB)
    if {![file isfile $odb_file]} {
        give_up "missing file $odb_file"
    }
    if {[catch {read_db $odb_file} message]} {
        give_up "cannot read $odb_file: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} {
        give_up "$odb_file holds no block"
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # AREAS
    # Hold repair names its buffers hold<N>, and the repair on the routed database clkeco_hold_<N>. Each of them must also be a buffer or delay cell, or the count is not trusted.
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set cell_count 0
    set wrong_masters {}
    array set hold_by_master {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $counted_types [$master getType]] < 0} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {![regexp {^(hold|clkeco_hold_)[0-9]+$} [$inst getName]]} {
            continue
        }
        set master_name [$master getName]
        set is_buffer 0
        foreach pattern $hold_masters {
            if {[string match $pattern $master_name]} {
                set is_buffer 1
            }
        }
        if {!$is_buffer} {
            lappend wrong_masters "[$inst getName] ($master_name)"
            continue
        }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        if {[info exists hold_by_master($master_name)]} {
            incr hold_by_master($master_name)
        } else {
            set hold_by_master($master_name) 1
        }
    }

    if {$cell_count == 0} {
        give_up "no standard cells in $odb_file"
    }
    if {[llength $wrong_masters]} {
        give_up "hold-named instances that are not buffers: [lrange $wrong_masters 0 9]"
    }

    # REPAIR STAGES
    # Hold is repaired in the clock tree stage (two sessions) and after global routing. Each stage's database must
    # gain exactly the buffers that its logs report (RSZ-0032), every later stage must keep them, and the final
    # database must hold the last stage's set, so that a change of naming cannot pass unseen. The routed-database
    # repair (make eco) writes beside the final database and is not part of it, so its logs are not read.
    # The installed resizer sets its count to zero when it rolls back an insertion that hurt setup or slew, so a
    # stage's log then reports only the buffers inserted after its last rollback. A rolled-back buffer leaves its
    # number unused, and such a stage passes only if the buffers numbered above its last unused number match the
    # log exactly.
    set repair_stages {
        3_place.odb {}
        4_cts.odb {cts.log cts_shift.log}
        5_1_grt.odb {global_route.log}
    }
    if {[info exists ::env(HOLD_AREA_DESIGN)]} {
        set previous {}
        set first 1
        set logged_total 0
        set rolled_back_total 0
        foreach {stage logs} $repair_stages {
            set stage_file $::env(HOLD_AREA_DESIGN)/$stage
            if {![file isfile $stage_file]} {
                give_up "missing file $stage_file"
            }
            set stage_db [odb::dbDatabase_create]
            odb::read_db $stage_db $stage_file
            set holds [dict create]
            set numbers [dict create]
            foreach inst [[[$stage_db getChip] getBlock] getInsts] {
                if {[regexp {^([A-Za-z_]+)([0-9]+)$} [$inst getName] -> prefix number]} {
                    dict set numbers $number 1
                    if {$prefix eq "hold"} {
                        dict set holds $number 1
                    }
                }
            }
            odb::dbDatabase_destroy $stage_db

            set logged {}
            foreach log $logs {
                set log_file $::env(HOLD_AREA_DESIGN)/$log
                if {![file isfile $log_file]} {
                    give_up "missing file $log_file"
                }
                set channel [open $log_file]
                foreach line [split [read $channel] "\n"] {
                    if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> inserted]} {
                        lappend logged $inserted
                    }
                }
                close $channel
            }
            set logged_sum [tcl::mathop::+ 0 {*}$logged]
            incr logged_total $logged_sum

            if {$first} {
                if {[dict size $holds]} {
                    give_up "$stage holds [dict size $holds] hold buffers before any repair"
                }
                set previous $holds
                set first 0
                continue
            }
            set added [lsort -integer [lmap number [dict keys $holds] {
                if {[dict exists $previous $number]} continue
                set number
            }]]
            set lost [lmap number [dict keys $previous] {
                if {[dict exists $holds $number]} continue
                set number hold$number
            }]
            if {[llength $lost]} {
                give_up "[llength $lost] hold buffers of an earlier stage are gone from $stage: [lrange $lost 0 9]"
            }
            set verb [expr {[llength $logs] == 1 ? "reports" : "report"}]
            set summary "$stage gains [llength $added] hold buffers, and [join $logs { and }] $verb [join $logged { + }]"
            if {$logged_sum == [llength $added]} {
                puts "hold_area: $summary"
                set previous $holds
                continue
            }
            if {[llength $logged] != 1 || ![llength $added]} {
                give_up "$summary, and the difference cannot be told apart between repair runs"
            }
            set unused {}
            for {set number [lindex $added 0]} {$number <= [lindex $added end]} {incr number} {
                if {![dict exists $numbers $number]} {
                    lappend unused $number
                }
            }
            set after_last [llength [lmap number $added {
                if {[llength $unused] == 0 || $number < [lindex $unused end]} continue
                set number
            }]]
            if {![llength $unused] || $after_last != $logged_sum} {
                give_up "$summary, and [llength $unused] unused numbers in its range do not explain the difference"
            }
            puts "hold_area: $summary; [llength $unused] insertions were rolled back\
                ([join [lmap number $unused { set number hold$number }] { }]), and the $after_last buffers\
                numbered after the last one match the log"
            incr rolled_back_total [llength $unused]
            set previous $holds
        }
        set final_numbers [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
                dict set final_numbers $number 1
            }
        }
        set extra [lmap number [dict keys $final_numbers] {
            if {[dict exists $previous $number]} continue
            set number hold$number
        }]
        set lost [lmap number [dict keys $previous] {
            if {[dict exists $final_numbers $number]} continue
            set number hold$number
        }]
        if {[llength $extra]} {
            give_up "$odb_file holds [llength $extra] hold buffers that no repair stage added: [lrange $extra 0 9]"
        }
        if {[llength $lost]} {
            give_up "[llength $lost] hold buffers of the repair stages are gone from $odb_file: [lrange $lost 0 9]"
        }
        puts "hold_area: $odb_file holds the hold buffers of the last repair stage, none added or removed since"

        # ROUTED DATABASE ROUNDS
        # Each round's database must gain exactly the buffers that its log reports, keep the earlier ones, and the
        # final database must hold the last round's set.
        set previous [dict create]
        foreach {stage log} {5_2_clock_1.odb clock_eco_1.log 5_2_clock.odb clock_eco_2.log} {
            foreach file [list $::env(HOLD_AREA_DESIGN)/$stage $::env(HOLD_AREA_DESIGN)/$log] {
                if {![file isfile $file]} {
                    give_up "missing file $file"
                }
            }
            set stage_db [odb::dbDatabase_create]
            odb::read_db $stage_db $::env(HOLD_AREA_DESIGN)/$stage
            set names [dict create]
            foreach inst [[[$stage_db getChip] getBlock] getInsts] {
                if {[regexp {^clkeco_hold_[0-9]+$} [$inst getName]]} {
                    dict set names [$inst getName] 1
                }
            }
            odb::dbDatabase_destroy $stage_db
            set channel [open $::env(HOLD_AREA_DESIGN)/$log]
            set reported ""
            foreach line [split [read $channel] "\n"] {
                regexp {^clock eco: .* ([0-9]+) hold buffers added$} $line -> reported
            }
            close $channel
            if {$reported eq ""} {
                give_up "$log reports no hold buffer count"
            }
            set lost [lmap name [dict keys $previous] {
                if {[dict exists $names $name]} continue
                set name
            }]
            if {[llength $lost]} {
                give_up "[llength $lost] hold buffers of an earlier round are gone from $stage: [lrange $lost 0 9]"
            }
            set added [expr {[dict size $names] - [dict size $previous]}]
            if {$added != $reported} {
                give_up "$stage gains $added hold buffers, and $log reports $reported"
            }
            puts "hold_area: $stage gains $added hold buffers, and $log reports $reported"
            incr logged_total $reported
            set previous $names
        }
        set final_names [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^clkeco_hold_[0-9]+$} [$inst getName]]} {
                dict set final_names [$inst getName] 1
            }
        }
        if {[lsort [dict keys $final_names]] ne [lsort [dict keys $previous]]} {
            give_up "$odb_file does not hold exactly the hold buffers of the last round on the routed database"
        }
        puts [format "FIGURE hold_buffers_logged %d" $logged_total]
        puts [format "FIGURE hold_buffers_rolled_back %d" $rolled_back_total]
    } else {
        puts "hold_area: no design folder given, so the count rests on instance names and masters alone"
    }

    # REPORT
    foreach master_name [lsort [array names hold_by_master]] {
        puts "hold_area: $master_name $hold_by_master($master_name)"
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "FIGURE hold_buffers %d" $hold_count]
    puts [format "FIGURE hold_buffer_area_um2 %.2f" $hold_area]
    puts [format "FIGURE cell_area_um2 %.2f" $cell_area]
    puts [format "FIGURE hold_area_pct %.3f" $share]
    if {$share >= $limit_pct} {
        puts "FAIL hold_area"
        exit 1
    }
    puts "PASS hold_area"
    exit 0
} message]} {
    give_up $message
}
