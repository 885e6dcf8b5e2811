set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
set step $::env(CTS_STEP)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

proc report_timing_summary {name} {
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

# SHIFT MODE HOLD REPAIR
# Scan shift has port budgets of its own against its own mean arrival, so its hold is repaired in a second
# session on the functional result, at both corners, and the database is written again.
if {$step eq "shift"} {
    read_db $::env(BUILD_DIR)/4_cts.odb
    source flow/dont_use.tcl
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    source flow/rc.tcl
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    estimate_parasitics -placement
    report_timing_summary cts_shift_before_repair

    repair_timing -hold -hold_margin 0.03
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    check_macros
    global_connect
    check_supplies

    estimate_parasitics -placement
    report_timing_summary cts_shift
    write_db $::env(BUILD_DIR)/4_cts.odb
    exit
}

read_db $::env(BUILD_DIR)/3_place.odb
source flow/dont_use.tcl
set ::scan_enable_free 1
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# ROOT CLOCK GATES AT THE DIE CENTRE
# The placer leaves each root gate beside its enable flop. The gates go to the centre band instead, so the
# clock from the west edge reaches all of them at once and every gated tree starts from the same point.
set core_clock_net [[$block findBTerm core_clk] getNet]
set root_gates {}
foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend root_gates $inst
    }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns 4
set gate_pitch [expr {10 * [$block getDbUnitsPerMicron]}]
set gate_rows [expr {([llength $root_gates] + $columns - 1) / $columns}]
set index 0
foreach inst $root_gates {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {int($centre_x + ($column - $columns / 2.0) * $gate_pitch)}]
    set y [expr {int($centre_y + ($row - $gate_rows / 2.0) * 2 * $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $root_gates {
    lassign [$inst getLocation] x y
    puts [format "root gate %s at %.1f %.1f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# CLOCK TREE
# Leaf clusters hold at most 8 sinks, the kit's fanout limit, and their diameter is left to the tree builder.
# Buffers are spaced 400 um on the trunk and the upper levels, which gave the least skew of the spacings tried.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -distance_between_buffers 400 \
    -repair_clock_nets

# ROOT FANOUT
# The first level of an H-tree can fan out to 16 or 32 branches, over the kit's limit of 8. Such a buffer is
# cloned in place and each copy drives up to 8 branches, taken in order along x.
set fanout_limit 8
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set input_net [[$driver findITerm A] getNet]
    set copies [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    for {set copy 1} {$copy < $copies} {incr copy} {
        set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$copy]
        $clone setLocation {*}[$driver getLocation]
        $clone setPlacementStatus PLACED
        set clone_net [odb::dbNet_create $block [$net getName]_split$copy]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        foreach load [lrange $loads [expr {$copy * $fanout_limit}] [expr {($copy + 1) * $fanout_limit - 1}]] {
            set iterm [lindex $load 1]
            $iterm disconnect
            $iterm connect $clone_net
        }
    }
    puts "split [$net getName] over $copies buffers"
}
report_cts -out_file $reports/cts_tree.txt

# SRAM CLOCKS AHEAD OF THE REGISTERS
# The tree builder delays each SRAM branch to the registers' latency with a chain of single-fanout buffers that
# it names delaybuf. The read data would lose that delay from its period, so the chains are taken out and the
# SRAMs are clocked ahead of the registers that capture their data.
set delay_chain {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set net [[$inst findITerm $pin] getNet]
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set buffer [[$net getFirstOutput] getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                break
            }
            if {[string match delaybuf* [$buffer getName]]} {
                lappend delay_chain [$buffer getName]
            }
            set net [[$buffer findITerm A] getNet]
        }
    }
}
set delay_chain [lsort -unique $delay_chain]
puts "SRAM clock delay buffers removed: [llength $delay_chain]"
if {[llength $delay_chain]} {
    remove_buffers {*}$delay_chain
}

# REGISTERS ON UPPER BRANCHES
# The tree builder hangs a few registers straight on an upper branch net, up to 860 um from its buffer, and in
# run 7 those clock pins broke the clock slew limit at the typical corner. Each such register gets a leaf buffer
# of its own beside it, which also gives it the depth of its neighbours.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_limit [expr {120 * [$block getDbUnitsPerMicron]}]
set far_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
            continue
        }
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_far_$far_sinks]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block clknet_far_$far_sinks]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf_net
        $iterm disconnect
        $iterm connect $leaf_net
        incr far_sinks
    }
}
puts "registers given a leaf buffer of their own: $far_sinks"
global_connect

detailed_placement

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 3 > $reports/cts_latency_tree.txt
report_timing_summary cts_tree

# TIMING REPAIR
# Hold repair inserts buffers only, since the delay cells are off the approved list. Scan enable is free in the
# flow, so the shift paths are repaired with the functional ones. Setup repair stops after 200 passes, as at
# placement, so that far-missed logic paths cannot hold the stage for hours.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 0.03

detailed_placement
optimize_mirroring

# Legalizing the hold buffers moves some cells and clock buffers far enough to open new hold misses, so hold
# is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
detailed_placement
check_macros

# SUPPLIES OF THE NEW CELLS
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 3 > $reports/cts_latency_slow.txt
report_clock_latency -scenes fast -digits 3 > $reports/cts_latency_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_timing_summary cts

write_db $::env(BUILD_DIR)/4_cts.odb
