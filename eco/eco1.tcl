set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
source flow/extract.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set ::eco_build $::env(BUILD_DIR)
set ::eco_reports $::eco_build/reports
file mkdir $::eco_reports

proc eco_open {database} {
    read_db $database
    source flow/dont_use.tcl
    set ::scan_enable_free 1
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source flow/rc.tcl
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# PLACEMENT OF NEW CELLS
# Every cell of the start database is locked while the legalizer runs, so only new cells move, and it is set
# back to placed afterwards.
proc eco_lock {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc eco_legalize {} {
    set locked [eco_lock]
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    eco_unlock $locked
    check_placement
}

# CELLS THAT A REPAIR ROUND CHANGES
# A round routes again only the nets of cells that it added, resized or moved, and the nets that it split, so
# that the router disturbs as few wires of release 1.1 as it can. The snapshot holds each cell's master, place
# and nets.
proc eco_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $snapshot
}

proc eco_changed_nets {snapshot touched} {
    set block [ord::get_db_block]
    set changed 0
    set now [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set now $name 1
        if {[dict exists $snapshot $name]} {
            lassign [dict get $snapshot $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && \
                    $orient eq [$inst getOrient]} {
                continue
            }
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name entry} $snapshot {
        if {![dict exists $now $name]} {
            incr changed
            foreach net [lindex $entry 3] {
                dict set touched $net 1
            }
        }
    }
    puts "eco: $changed cells added, resized, moved or removed in this round"
    return $touched
}

proc eco_new_cells {names} {
    set ::eco_new [dict create]
    foreach name $names {
        dict set ::eco_new $name 1
    }
}

# Cells that repair adds are new cells too.
proc eco_collect_added {before} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set ::eco_new [$inst getName] 1
        }
    }
}

proc eco_write_new {path} {
    set file [open $path w]
    puts $file [join [dict keys $::eco_new] "\n"]
    close $file
}

proc eco_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# NETS OF THE PATCH
# The nets whose pins changed, and every net of a new cell.
proc eco_patch_nets {touched} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::eco_new [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    return $touched
}

# REPAIR OF THE PATCH
# Every net outside the patch is held, so that repair buffers only the patch's nets, and buf_1 is left to hold
# repair. A cell of the start database that repair resizes to another width gets its old master back, since it
# may not move. One resized within its width stays, and its nets are routed again.
proc eco_repair {touched steps} {
    set block [ord::get_db_block]
    set patch_nets [eco_patch_nets $touched]
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $::eco_new [$inst getName]]} {
            dict set masters [$inst getName] [$inst getMaster]
        }
    }
    set before [eco_names]
    set_dont_use sg13g2_buf_1
    foreach step $steps {
        switch $step {
            setup {
                repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
                    -repair_tns 100 -max_passes 50
            }
            estimate {
                estimate_parasitics -placement
            }
            design {
                repair_design -slew_margin 10 -cap_margin 10
            }
        }
    }
    unset_dont_use sg13g2_buf_1
    foreach net $held {
        $net setDoNotTouch 0
    }
    set reverted 0
    set kept 0
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getMaster] eq $master} {
            continue
        }
        if {[[$inst getMaster] getWidth] != [$master getWidth]} {
            $inst swapMaster $master
            incr reverted
        } else {
            incr kept
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    puts "eco: repair ($steps) resized $kept cells of the start database within their width, $reverted set back"
    eco_collect_added $before
    return $touched
}

# ROUTE OF THE TOUCHED NETS
# With whole set to 1 (the patch) every net of a new cell is routed again; a repair round passes 0 and only its
# own nets.
# GUIDES OF RELEASE 1.1'S CLOCK NETS
# The incremental global route plans some nets again that the ECO does not touch, and the detailed router follows
# the new guides. On run 16's development layout it so rerouted port 1's RAM clock net in the first repair round:
# the slew at the RAM clock pins rose from 0.28 to 0.43 ns at the fast corner, hold at 87 RAM inputs fell under
# its margin, and the hold buffers that followed took the rerouted nets to 2,876 (goal 2,570). Putting the wires
# back after the route did not hold, since the router drew the same new wires from the same guides. So each
# untouched clock net of the start database gets its own guides back after the global route. On that round's
# database the RAM clock net then kept a wire close to its old one (2,007 um against 1,995 um), its slew stayed
# at 0.28 ns, and no pin was left under the hold margin.
proc eco_save_clock_guides {touched} {
    set saved [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL" ||
                [dict exists $touched [$net getName]]} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                                [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set saved [$net getName] [list $net $guides]
    }
    return $saved
}

proc eco_guide_names {guides} {
    set names {}
    foreach guide $guides {
        set box [lindex $guide 2]
        lappend names "[[lindex $guide 0] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $names]
}

proc eco_restore_clock_guides {saved} {
    set restored 0
    dict for {name entry} $saved {
        lassign $entry net guides
        set now {}
        foreach guide [$net getGuides] {
            lappend now [list [$guide getLayer] [$guide getViaLayer] [$guide getBox]]
        }
        if {[eco_guide_names $guides] eq [eco_guide_names $now]} {
            continue
        }
        incr restored
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper term
            set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
            if {$jumper} {
                $new setIsJumper 1
            }
            if {$term} {
                $new setIsConnectedToTerm 1
            }
        }
    }
    puts "eco: guides of $restored untouched clock nets of the start database put back after the global route"
}

proc eco_route {touched {whole 1}} {
    set block [ord::get_db_block]
    if {$whole} {
        set touched [eco_patch_nets $touched]
    }
    set rerouted 0
    dict for {name _} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route"
    set ::eco_rerouted $rerouted
    set before [eco_names]
    set clock_guides [eco_save_clock_guides $touched]
    global_route -end_incremental -congestion_report_file $::eco_reports/eco_congestion.rpt
    eco_restore_clock_guides $clock_guides
    detailed_route -output_drc $::eco_reports/eco_drt_violations.rpt -droute_end_iter 30 -verbose 1
    # Long new nets break the antenna rule again after each route: 75, 13 and 1 of them in three passes at a
    # margin of 10%, and 15, 3 and 1 at 30% over five iterations. Up to five passes are allowed.
    # The diodes' legalization moved five cells of release 1.1 on the first make eco1 (repair_antennas legalizes
    # every cell from its second iteration), so the start database's cells are locked around it.
    for {set pass 0} {$pass < 5 && [check_antennas]} {incr pass} {
        set locked [eco_lock]
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        eco_unlock $locked
        detailed_route -output_drc $::eco_reports/eco_drt_violations.rpt -droute_end_iter 30 -verbose 1
    }
    set violations [detailed_route_num_drvs]
    eco_collect_added $before
    check_antennas -report_file $::eco_reports/eco_antennas.rpt
    check_macros
    global_connect
    check_supplies
    return $violations
}

# DRIVERS ON FAILING PATHS
# New wires beside a path of release 1.1 add coupling, which a weak driver of a long net turns into slew and
# delay (run 12's worst path lost 0.4 ns so on the first ECO layout). Such a path is mended without moving or
# resizing its cells, and without the resizer, which cannot build buffer trees from an open incremental route
# (RSZ-0074): each single-drive gate on it that drives a net longer than 100 um gets a buf_4 beside it, which
# takes over all its loads.
proc eco_drive_failing {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set touched [dict create]
    set done [dict create]
    set index 0
    while {[$block findInst eco1_drive_$index] ne "NULL"} {
        incr index
    }
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.02] {
        foreach pin [[$path_end path] pins] {
            if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne ""} {
                lappend drivers [list $iterm 100]
            }
        }
    }
    # New cells driving nets over 250 um, whose slew the placement estimate of the first round undercounts
    # (a22oi_1 at 2.94 ns against 2.51 ns on the first ECO layout).
    foreach name [dict keys $::eco_new] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [list $iterm 250]
            }
        }
    }
    foreach entry $drivers {
        lassign $entry iterm reach
        if {![$iterm isOutputSignal] || [dict exists $done [$iterm getId]]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set net [$iterm getNet]
        if {![string match *_1 $master] || [string match *dfrbp* $master] || $net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
        if {$length < $reach} {
            continue
        }
        dict set done [$iterm getId] 1
        set buffer [odb::dbInst_create $block $buffer_master eco1_drive_$index]
        set output [odb::dbNet_create $block eco1_drive_net_$index]
        dict set ::eco_new eco1_drive_$index 1
        incr index
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $output
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set touched [$net getName] 1
        dict set touched [$output getName] 1
    }
    puts "eco: [dict size $done] drivers on failing paths or long new nets given a buf_4"
    return $touched
}

# HOLD ON EXTRACTED PARASITICS
# Each pin under 0.05 ns of hold slack at either corner gets a chain of buf_1 ahead of it, counted at 0.03 ns a
# buffer, as in the clock balance on the routed database.
proc eco_repair_hold {} {
    set block [ord::get_db_block]
    set hold_buffer [[ord::get_db] findMaster sg13g2_buf_1]
    set hold_pins [dict create]
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.05] {
            set pin [$path_end pin]
            set slack [sta::time_sta_ui [$path_end slack]]
            set name [get_full_name $pin]
            if {![dict exists $hold_pins $name] || $slack < [lindex [dict get $hold_pins $name] 1]} {
                dict set hold_pins $name [list $pin $slack]
            }
        }
    }
    set touched [dict create]
    set index 0
    while {[$block findInst eco1_hold_$index] ne "NULL"} {
        incr index
    }
    set first $index
    dict for {name entry} $hold_pins {
        lassign $entry pin slack
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
            puts "eco: hold endpoint $name is not a cell pin, left alone"
            continue
        }
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set count [expr {int(ceil((0.05 - $slack) / 0.03))}]
        lassign [$iterm getAvgXY] found x y
        for {set step 0} {$step < $count} {incr step} {
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block $hold_buffer eco1_hold_$index]
            set buffer_net [odb::dbNet_create $block eco1_hold_net_$index]
            dict set ::eco_new eco1_hold_$index 1
            incr index
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            $iterm connect $buffer_net
            dict set touched [$net getName] 1
        }
    }
    puts "eco: [dict size $hold_pins] pins under 0.05 ns of hold slack, [expr {$index - $first}] hold buffers added"
    return $touched
}

# FILL
# The start database's fill cells go back where no cell stands now, under their own names, and the gaps left
# get new fill. Antenna diodes of the route count as cells here.
proc eco_fill {record} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set dropped {}
    set file [open $record]
    while {[gets $file line] >= 0} {
        lassign $line name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    close $file
    filler_placement -prefix ECO1_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    puts "eco: $restored fill cells put back, [llength $dropped] under new cells"
    set out [open $::eco_build/fill_removed.txt w]
    puts $out [join $dropped "\n"]
    close $out
}

proc eco_read_new {path} {
    eco_new_cells [split [string trimright [read [open $path]]] "\n"]
}

# STEPS AFTER THE PATCH
if {[info exists ::env(ECO_STEP)]} {
    set step $::env(ECO_STEP)
    if {$step eq "extract"} {
        eco_open $::eco_build/2_route.odb
        report_extracted eco1_route
    } elseif {$step eq "repair"} {
        eco_open $::eco_build/2_route.odb
        read_extracted eco1_route
        eco_read_new $::eco_build/2_route.new.txt
        global_route -start_incremental
        set snapshot [eco_snapshot]
        set touched [eco_repair_hold]
        set touched [eco_repair $touched {setup estimate design}]
        eco_legalize
        set violations [eco_route [eco_changed_nets $snapshot $touched] 0]
        eco_write_new $::eco_build/3_repair.new.txt
        write_db $::eco_build/3_repair.odb
        if {$violations > 0} {
            error "eco route left $violations violations"
        }
    } elseif {$step eq "extract_repair"} {
        eco_open $::eco_build/3_repair.odb
        report_extracted eco1_repair
    } elseif {$step eq "repair2"} {
        eco_open $::eco_build/3_repair.odb
        read_extracted eco1_repair
        eco_read_new $::eco_build/3_repair.new.txt
        global_route -start_incremental
        set snapshot [eco_snapshot]
        set touched [dict merge [eco_drive_failing] [eco_repair_hold]]
        eco_legalize
        set violations [eco_route [eco_changed_nets $snapshot $touched] 0]
        eco_write_new $::eco_build/4_repair.new.txt
        write_db $::eco_build/4_repair.odb
        if {$violations > 0} {
            error "eco route left $violations violations"
        }
    } elseif {$step eq "final"} {
        set last $::env(ECO_LAST_STAGE)
        eco_open $::eco_build/$last.odb
        eco_read_new $::eco_build/$last.new.txt
        eco_fill $::eco_build/2_route.fill.txt
        check_placement
        check_macros
        global_connect
        check_supplies
        write_db $::eco_build/6_final.odb
        file copy -force $::eco_build/6_final.odb $::eco_build/final.odb
        write_def $::eco_build/final.def
        write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $::eco_build/final.v
        write_sdc -no_timestamp $::eco_build/final.sdc
        report_extracted final
        report_clock_latency -scenes slow -digits 3 > $::eco_reports/final_latency.txt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco_reports/final_electrical.rpt
    }
}
