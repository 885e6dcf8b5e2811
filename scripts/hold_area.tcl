set limit_pct 8.0
set hold_masters {sg13g2_buf_* sg13g2_dlygate*}
set counted_types {CORE CORE_ANTENNACELL}

proc give_up {message} {
    puts "hold_area: $message"
    puts "FAIL hold_area"
    exit 1
}

proc read_block {file} {
    if {![file isfile $file]} {
        give_up "missing file $file"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    return $database
}

proc names_matching {block pattern} {
    set names [dict create]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

proc missing_from {names other} {
    return [lsort -dictionary [lmap name [dict keys $names] {
        if {[dict exists $other $name]} continue
        set name
    }]]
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
    # Hold repair names its buffers hold<N>, the repair on the routed database clkeco_hold_<N> and the repair of
    # ECO 1 eco1_hold_<N>. Each of them must also be a buffer or delay cell, or the count is not trusted.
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
        if {![regexp {^(hold|clkeco_hold_|eco1_hold_)[0-9]+$} [$inst getName]]} {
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
    # repair (make routed-repair) writes beside the final database and is not part of it, so its logs are not read.
    # The installed resizer sets its count to zero when it rolls back an insertion that hurt setup or slew, so a
    # stage's log then reports only the buffers inserted after its last rollback. A rolled-back buffer leaves its
    # number unused, and such a stage passes only if the buffers numbered above its last unused number match the
    # log exactly.
    set repair_stages {
        3_place.odb {}
        4_cts.odb {cts.log cts_shift.log}
        5_1_grt.odb {global_route.log}
    }
    if {[info exists ::env(HOLD_AREA_ECO)] && ![info exists ::env(HOLD_AREA_DESIGN)]} {
        give_up "HOLD_AREA_ECO is set without HOLD_AREA_DESIGN"
    }
    if {[info exists ::env(HOLD_AREA_DESIGN)]} {

        # On an ECO layout the repair stages end in the base release's final database, and the ECO is held
        # against that database further below.
        set base_file $odb_file
        set base_block $block
        if {[info exists ::env(HOLD_AREA_ECO)]} {
            set base_file $::env(HOLD_AREA_DESIGN)/final.odb
            set base_db [read_block $base_file]
            set base_block [[$base_db getChip] getBlock]
        }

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
        foreach inst [$base_block getInsts] {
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
            give_up "$base_file holds [llength $extra] hold buffers that no repair stage added: [lrange $extra 0 9]"
        }
        if {[llength $lost]} {
            give_up "[llength $lost] hold buffers of the repair stages are gone from $base_file: [lrange $lost 0 9]"
        }
        puts "hold_area: $base_file holds the hold buffers of the last repair stage, none added or removed since"

        # ROUTED DATABASE ROUNDS
        # Each round's database must gain exactly the buffers that its log reports, keep the earlier ones, and the
        # final database must hold the last round's set.
        set previous [dict create]
        foreach {stage log} {5_2_clock_1.odb clock_eco_1.log 5_2_clock_2.odb clock_eco_2.log 5_2_clock.odb clock_eco_3.log} {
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
        set final_names [names_matching $base_block {^clkeco_hold_[0-9]+$}]
        if {[lsort [dict keys $final_names]] ne [lsort [dict keys $previous]]} {
            give_up "$base_file does not hold exactly the hold buffers of the last round on the routed database"
        }

        # ECO REPAIR
        # The patch may sweep away hold buffers of the base release whose loads it disconnected. Each of them is
        # listed and must be in the patch's own list of removed cells. The repair rounds run without buffer
        # removal and fill removes nothing, so every later database keeps the rest. The ECO's own hold buffers
        # (eco1_hold_<N>) are inserted by the repair rounds alone: 2_route.odb holds none, each round keeps the
        # earlier ones and gains as many as its log reports, and the final database holds the last round's set.
        if {[info exists ::env(HOLD_AREA_ECO)]} {
            set eco_folder $::env(HOLD_AREA_ECO)
            if {![info exists ::env(HOLD_AREA_ECO_ROUNDS)] || [llength $::env(HOLD_AREA_ECO_ROUNDS)] < 2
                    || [llength $::env(HOLD_AREA_ECO_ROUNDS)] % 2} {
                give_up "HOLD_AREA_ECO_ROUNDS does not name the ECO's repair databases, each with its log"
            }
            set rounds $::env(HOLD_AREA_ECO_ROUNDS)
            set release_pattern {^(hold|clkeco_hold_)[0-9]+$}
            set eco_pattern {^eco1_hold_[0-9]+$}
            set base_names [names_matching $base_block $release_pattern]
            odb::dbDatabase_destroy $base_db

            foreach stage [concat 2_route.odb [dict keys $rounds]] {
                set stage_db [read_block $eco_folder/$stage]
                set stage_block [[$stage_db getChip] getBlock]
                set release_names($stage) [names_matching $stage_block $release_pattern]
                set eco_names($stage) [names_matching $stage_block $eco_pattern]
                odb::dbDatabase_destroy $stage_db
            }
            set release_names(final) [names_matching $block $release_pattern]
            set eco_names(final) [names_matching $block $eco_pattern]

            # Base release's buffers
            set extra [missing_from $release_names(2_route.odb) $base_names]
            if {[llength $extra]} {
                give_up "2_route.odb holds [llength $extra] hold buffers that $base_file lacks: [lrange $extra 0 9]"
            }
            set removed [missing_from $base_names $release_names(2_route.odb)]
            set patch_file $eco_folder/patch.json
            if {![file isfile $patch_file]} {
                give_up "missing file $patch_file"
            }
            set channel [open $patch_file]
            set patch_text [read $channel]
            close $channel
            if {![regexp {"removed": \[} $patch_text]} {
                give_up "$patch_file has no list of removed cells"
            }
            set unlisted [lmap name $removed {
                if {[string first "\"$name\"" $patch_text] >= 0} continue
                set name
            }]
            if {[llength $unlisted]} {
                give_up "[llength $unlisted] hold buffers of the base release are gone from 2_route.odb and not in\
                    the patch's removed cells: [lrange $unlisted 0 9]"
            }
            if {[llength $removed]} {
                puts "hold_area: the ECO patch removed [llength $removed] hold buffers of the base release: $removed"
            } else {
                puts "hold_area: the ECO patch removed no hold buffer of the base release"
            }
            foreach stage [concat [dict keys $rounds] final] {
                set label [expr {$stage eq "final" ? $odb_file : $stage}]
                set lost [missing_from $release_names(2_route.odb) $release_names($stage)]
                set extra [missing_from $release_names($stage) $release_names(2_route.odb)]
                if {[llength $lost] || [llength $extra]} {
                    give_up "$label lost [llength $lost] and gained [llength $extra] hold buffers of the base release\
                        against 2_route.odb: [lrange [concat $lost $extra] 0 9]"
                }
            }
            puts "hold_area: [join [dict keys $rounds] {, }] and $odb_file keep the\
                [dict size $release_names(2_route.odb)] hold buffers of the base release that 2_route.odb holds"

            # ECO's own buffers
            if {[dict size $eco_names(2_route.odb)]} {
                give_up "2_route.odb holds [dict size $eco_names(2_route.odb)] ECO hold buffers before the repair\
                    rounds: [lrange [lsort -dictionary [dict keys $eco_names(2_route.odb)]] 0 9]"
            }
            set previous 2_route.odb
            dict for {stage log} $rounds {
                set lost [missing_from $eco_names($previous) $eco_names($stage)]
                if {[llength $lost]} {
                    give_up "[llength $lost] ECO hold buffers of $previous are gone from $stage: [lrange $lost 0 9]"
                }
                set log_file $eco_folder/$log
                if {![file isfile $log_file]} {
                    give_up "missing file $log_file"
                }
                set channel [open $log_file]
                set reported {}
                foreach line [split [read $channel] "\n"] {
                    if {[regexp {^eco: .* ([0-9]+) hold buffers added$} $line -> count]} {
                        lappend reported $count
                    }
                }
                close $channel
                if {[llength $reported] != 1} {
                    give_up "$log reports [llength $reported] hold buffer counts, where one is expected"
                }
                set added [expr {[dict size $eco_names($stage)] - [dict size $eco_names($previous)]}]
                set summary "$stage gains $added ECO hold buffers, and $log reports $reported"
                if {$added != $reported} {
                    give_up $summary
                }
                puts "hold_area: $summary"
                incr logged_total $reported
                set previous $stage
            }
            set extra [missing_from $eco_names(final) $eco_names($previous)]
            if {[llength $extra]} {
                give_up "$odb_file holds [llength $extra] ECO hold buffers that $previous does not hold:\
                    [lrange $extra 0 9]"
            }
            set lost [missing_from $eco_names($previous) $eco_names(final)]
            if {[llength $lost]} {
                give_up "[llength $lost] ECO hold buffers of $previous are gone from $odb_file: [lrange $lost 0 9]"
            }

            # A hold buffer must sit between a driver (a cell or a port) and a load.
            set unconnected {}
            foreach name [lsort -dictionary [dict keys $eco_names(final)]] {
                set inst [$block findInst $name]
                set input [[$inst findITerm A] getNet]
                set output [[$inst findITerm X] getNet]
                if {$input eq "NULL" || $output eq "NULL"} {
                    lappend unconnected $name
                    continue
                }
                set loads [lmap iterm [$output getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set iterm
                }]
                if {([$input getFirstOutput] eq "NULL" && ![llength [$input getBTerms]]) || ![llength $loads]} {
                    lappend unconnected $name
                }
            }
            if {[llength $unconnected]} {
                give_up "[llength $unconnected] ECO hold buffers lack a driver or a load: [lrange $unconnected 0 9]"
            }
            puts "hold_area: $odb_file holds the [dict size $eco_names(final)] ECO hold buffers of $previous,\
                each between a driver and a load"
            puts [format "FIGURE hold_buffers_eco %d" [dict size $eco_names(final)]]
            puts [format "FIGURE hold_buffers_removed_by_eco %d" [llength $removed]]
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
