set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
source flow/chains.tcl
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

# SHIFT MODE REPAIR
# Scan shift has port budgets of its own against its own mean arrival, so it is repaired in a second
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

    # Scan enable's setup is timed only here. Its budget against each clock also reaches the other clock's
    # registers under the crossing bound, which the fan-out tree left by placement misses, so the tree is
    # repaired for setup before hold.
    repair_timing -setup -setup_margin 0.5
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

# ROOT BUFFER AT THE PIN
# The clock port drives one buffer beside it rather than a wire to the middle of the die, which takes about
# 0.16 ns off every arrival.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set pin_box [$clock_port getBBox]
set root_buffer [odb::dbInst_create $block $clock_buffer clkroot_pin]
$root_buffer setLocation [expr {[$pin_box xMax] + 5000}] [$pin_box yMin]
$root_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clkroot_pin_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm X] connect $root_net

# ROOT GATE COPIES FOR FAR REGISTER GROUPS
# Placement puts some of a port's registers beside the units that they serve, up to 1,900 um from the port (the
# scheduler's deficits and the queue counts beside the configuration registers). In run 18 the tree builder
# reached port 1's group left of the port over level-7 nets of 1,300 to 1,500 um, which took those registers
# 0.35 ns past their neighbours and set the balance target. A root gate whose registers include 32 or more
# lying over 900 um left or right of their centre gets a copy of itself at the centre of that group, with the
# same clock, enable and test enable, which then clocks that group alone. The copy is a root gate like the
# others: it gets a driver below and its own tree, and the balance below treats it as a tap.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set far_group [expr {900 * [$block getDbUnitsPerMicron]}]
set gate_copies 0
set original_gates {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend original_gates [$iterm getInst]
    }
}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $original_gates] {
    set gate_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set sum_x 0
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
            incr sum_x $x
        }
    }
    set centre_x [expr {$sum_x / max(1, [llength $sinks])}]
    foreach side {-1 1} {
        set group {}
        foreach sink $sinks {
            if {$side * ([lindex $sink 1] - $centre_x) > $far_group} {
                lappend group $sink
            }
        }
        if {[llength $group] < 32} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set copy [odb::dbInst_create $block $gate_master clkgate_copy_$gate_copies]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block clkgate_copy_net_$gate_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        puts [format "root gate %s: %d registers from %.0f um %s of their centre go to a copy at %.1f %.1f" \
            [$gate getName] [llength $group] [expr {$far_group / 1000.0}] [expr {$side < 0 ? "left" : "right"}] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr gate_copies
    }
}

# ROOT GATE DRIVERS
# A root gate (sg13g2_slgcp_1) drove the roots of its register and SRAM trees itself, up to 250 um apart, with
# 0.5 ns of delay and 0.45 ns of slew at the slow corner. Each gate now drives one buffer at the centre of its
# loads, and the tree builder, which moves a gate to the centre of what it drives, leaves the gate beside it.
set root_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend root_gates $inst
    }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
set index 0
foreach gate $root_gates {
    set gate_output [$gate findITerm GCLK]
    set gate_net [$gate_output getNet]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
    }
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    set driver [odb::dbInst_create $block $clock_buffer clkgate_driver_$index]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set driver_net [odb::dbNet_create $block clkgate_driver_net_$index]
    $driver_net setSigType CLOCK
    $gate_output disconnect
    $gate_output connect $driver_net
    [$driver findITerm A] connect $driver_net
    [$driver findITerm X] connect $gate_net
    $gate setLocation [expr {$x - 20000}] $y
    incr index
}
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach gate $root_gates {
    lassign [$gate getLocation] x y
    puts [format "root gate %s at %.1f %.1f" [$gate getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# CLOCK TREE
# Leaf clusters hold at most 8 sinks, the kit's fanout limit, and their diameter is left to the tree builder.
# Buffers are spaced 400 um on the trunk and the upper levels, which gave the least skew of the spacings tried.
# The tree builder's dummy loads (982 buffers driving nothing) left latency and skew unchanged after the balance
# below, within 15 ps, so none are placed.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -distance_between_buffers 400 \
    -dont_use_dummy_load \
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

set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]

# REGISTERS BESIDE TREE BUFFERS
# The tree builder also hangs a few registers on a net that drives tree buffers, a level above their neighbours.
# In run 18 such a register of port 1 (bank_write_data[51]) was the earliest of the design after routing, 0.2 ns
# before its neighbours. The registers within 120 um of such a net's buffer get one leaf buffer between them,
# at their centre, which gives them their neighbours' depth; farther ones are dealt with below.
set near_limit [expr {120 * [$block getDbUnitsPerMicron]}]
set mixed_nets 0
set mixed_sinks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            incr buffers
        } elseif {[string match sg13g2_*df* $master]} {
            lassign [$inst getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $near_limit} {
                lappend registers [list $iterm $x $y]
            }
        }
    }
    if {!$buffers || ![llength $registers]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $registers {lindex $sink 1}]] / [llength $registers]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $registers {lindex $sink 2}]] / [llength $registers]}]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_beside_$mixed_nets]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_beside_$mixed_nets]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach sink $registers {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $leaf_net
    }
    incr mixed_nets
    incr mixed_sinks [llength $registers]
}
puts "registers beside tree buffers given a leaf buffer: $mixed_sinks on $mixed_nets nets"

# REGISTERS ON UPPER BRANCHES
# The tree builder hangs a few registers straight on an upper branch net, up to 860 um from its buffer, and in
# run 7 those clock pins broke the clock slew limit at the typical corner. Each such register gets a leaf buffer
# of its own beside it, which also gives it the depth of its neighbours.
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

# ROOT GATE BALANCE
# The tree builder balances the root gates' trees with chains of delay buffers above the gates, but its own
# delay model left the input registers 0.23 ns later than the latest port register, which no chain had
# delayed. Chains above a tap are removed while a tap below them is late by more than half a buffer, taking
# 0.12 ns a buffer, and the early taps then get buffers of their own ahead of their input, again 0.12 ns each, up to
# the latest tap. Arrivals are the placement estimate at the slow corner with propagated clocks.
source flow/clock_balance.tcl
set_propagated_clock [all_clocks]
set taps [dict create]
foreach gate $root_gates {
    dict set taps $gate {CLK GCLK}
}
set top_registers [$block findNet [$root_net getName]_regs]
if {$top_registers eq "NULL"} {
    error "no register net at the top of the tree"
}
dict set taps [[$top_registers getFirstOutput] getInst] {A X}
set tap_list [lmap {inst pins} $taps {list $inst {*}$pins}]
set table [tap_table $tap_list]
report_taps tree $table

set latest [dict create]
foreach row $table {
    dict set latest [lindex $row 0] [lindex $row 5]
}
set below [dict create]
foreach inst [$block getInsts] {
    if {[string match delaybuf* [$inst getName]]} {
        set found [taps_below [[$inst findITerm X] getNet] $taps]
        if {[llength $found]} {
            dict set below $inst $found
        }
    }
}
set floor 0
dict for {tap arrival} $latest {
    set chained 0
    dict for {inst found} $below {
        if {$tap in $found} {
            set chained 1
        }
    }
    if {!$chained} {
        set floor [expr {max($floor, $arrival)}]
    }
}
set balance_step 0.12
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach entry [lsort -integer -index 1 [lmap {inst found} $below {list $inst [llength $found]}]] {
        set inst [lindex $entry 0]
        if {[$inst getName] in $removed} {
            continue
        }
        set late 0
        foreach tap [dict get $below $inst] {
            set late [expr {max($late, [dict get $latest $tap])}]
        }
        if {$late <= $floor + $balance_step / 2} {
            continue
        }
        foreach tap [dict get $below $inst] {
            dict set latest $tap [expr {[dict get $latest $tap] - $balance_step}]
        }
        lappend removed [$inst getName]
        set changed 1
    }
}
puts [format "balance floor %.3f ns, tree delay buffers removed: %d" $floor [llength $removed]]
if {[llength $removed]} {
    remove_buffers {*}$removed
}
set table [tap_table $tap_list]
report_taps trimmed $table

set target [tcl::mathfunc::max {*}[lmap row $table {lindex $row 5}]]
set ::balance_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
    set added 0
    foreach row $table {
        lassign $row inst input arrival count earliest latest_arrival
        set count [expr {int(($target - $latest_arrival) / $balance_step)}]
        if {$count > 0} {
            insert_delay $inst $input $count
            incr added $count
        }
    }
    puts [format "balance target %.3f ns, pass %d: buffers added %d" $target $pass $added]
    if {!$added} {
        break
    }
    set table [tap_table $tap_list]
    report_taps pass$pass $table
}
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
remove_buffer_chains
repair_design -slew_margin 20 -cap_margin 20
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
