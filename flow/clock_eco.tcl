set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
source flow/extract.tcl
source flow/clock_balance.tcl

set round $::env(CLOCK_ECO_ROUND)
read_db $::env(BUILD_DIR)/[dict get {1 5_route.odb 2 5_2_clock_1.odb 3 5_2_clock_2.odb} $round]
source flow/dont_use.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/rc.tcl

# EXTRACTION
# A session that extracts leaves wires that the router refuses (DRT-1010), so the first session only writes the
# parasitics and the second reads them.
if {$::env(CLOCK_ECO_STEP) eq "extract"} {
    report_extracted clock_eco_$round
    exit
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
read_extracted clock_eco_$round

# TAPS ON EXTRACTED PARASITICS
# The balance of the clock tree stage reads the placement estimate, which put the long port branches about
# 0.3 ns later against the short ones than the extracted wires do (run 12). The taps are measured again here
# on the routed wires.
proc tap_table {taps} {
    sta::find_timing
    set table {}
    foreach tap $taps {
        lassign $tap inst input output
        set arrivals [lsort -real [lmap pin [tap_registers [[$inst findITerm $output] getNet]] {late_arrival $pin}]]
        set input_arrival [late_arrival [get_pins "[$inst getName]/$input"]]
        lappend table [list $inst $input $input_arrival [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    }
    return $table
}

set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict set taps $inst {CLK GCLK}
    }
}
set top_registers [$block findNet clkroot_pin_net_regs]
if {$top_registers eq "NULL"} {
    error "no register net at the top of the tree"
}
dict set taps [[$top_registers getFirstOutput] getInst] {A X}
set tap_list [lmap {inst pins} $taps {list $inst {*}$pins}]
set table [tap_table $tap_list]
report_taps round$round $table

# MOVES
# In the first round each tap whose latest register lies a step or more below the latest tap gets buffers ahead
# of its input, up to the latest tap without passing it. A step is 0.10 ns on routed wires. Buffers are only
# added: removing one inside the incremental route stops the global router (GRT-0703). The later rounds
# repair hold only, each on the wires of the round before. The third round measures again after the second
# round's routes, since in run 18 a RAM address pin that the second round left alone ended 1 ps short.
set step 0.10
if {$round >= 2} {
    set step 1e9
}
set target [tcl::mathfunc::max {*}[lmap row $table {lindex $row 5}]]
set additions [dict create]
foreach row $table {
    set count [expr {int(($target - [lindex $row 5]) / $step)}]
    if {$count > 0} {
        dict set additions [lindex $row 0] $count
    }
}
puts [format "clock eco: target %.3f ns, %d balance buffers to add" $target [tcl::mathop::+ 0 {*}[dict values $additions]]]

# EDITS
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
set touched [dict create]
global_route -start_incremental
set ::balance_buffers 0
while {[$block findInst clkbalance_$::balance_buffers] ne "NULL"} {
    incr ::balance_buffers
}
dict for {tap count} $additions {
    insert_delay $tap [lindex [dict get $taps $tap] 0] $count
}

# SRAM CLOCK PINS
# The tree builder drives each bank row's payload SRAM clock pins from a leaf buffer beside the link RAM, over
# about 700 um of wire around the macros. In run 18 the antenna diodes on that wire took port 1's pins over the
# slew limit of the SRAM's Liberty (0.488 ns against 0.476 ns at the typical corner). In the first round each
# such net gets a buffer of its driver's kind at the centre of its payload SRAM clock pins, in the RAM channel,
# which drives those pins alone. The SRAMs stay ahead of the registers, and the later rounds repair the hold
# that their inputs lose.
set sram_buffers 0
if {$round == 1} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set sram_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
                lappend sram_pins $iterm
            }
        }
        if {![llength $sram_pins]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $sram_pins {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set driver [[$net getFirstOutput] getInst]
        set buffer [odb::dbInst_create $block [$driver getMaster] clkram_$sram_buffers]
        set buffer_net [odb::dbNet_create $block clkram_net_$sram_buffers]
        incr sram_buffers
        $buffer_net setSigType CLOCK
        $buffer setLocation [expr {$sum_x / [llength $sram_pins]}] [expr {$sum_y / [llength $sram_pins]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        foreach iterm $sram_pins {
            $iterm disconnect
            $iterm connect $buffer_net
        }
    }
}
puts "clock eco: $sram_buffers SRAM clock buffers added"

# SETUP ON SLOW WIRES
# In run 21 the worst setup paths after routing ran from port 0's free map to the write data registers beside the
# west payload macros. One stage of each, an a21oi_2 driving 0.30 pF of wire, took 1.4 ns with an output slew of
# 1.9 ns, which slowed the next stage as well. That slew lies within the library's limit, so the repair at global
# route left it. Each driver on a path under 0.1 ns of setup slack at the slow corner whose output slew exceeds
# 0.5 ns gets a buf_16 beside it, which then drives the wire. At 0.8 ns the first round left -0.074 ns behind an
# a21oi_2 with 0.61 ns of slew.
set wire_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set setup_index 0
while {[$block findInst clkeco_setup_$setup_index] ne "NULL"} {
    incr setup_index
}
set slow_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.1] {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_property $pin slew_max] > 0.5} {
            dict set slow_drivers $name $pin
        }
    }
}
dict for {name pin} $slow_drivers {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $wire_buffer clkeco_setup_$setup_index]
    set buffer_net [odb::dbNet_create $block clkeco_setup_net_$setup_index]
    incr setup_index
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $buffer_net
    [$buffer findITerm X] connect $net
    dict set touched [$net getName] 1
    puts [format "clock eco: %s (slew %.2f ns) drives its wire through a buffer" $name [get_property $pin slew_max]]
}
puts "clock eco: [dict size $slow_drivers] slow drivers on setup paths"

# USEFUL SKEW AT THE LEAVES
# A leaf buffer whose registers end setup paths under 0.02 ns of slack at the slow corner gets a buf_16 ahead of
# its input, about 0.1 ns, when every load on it is a register that starts paths with at least 0.2 ns of setup
# slack, takes its data with at least 0.15 ns of hold slack and stays under 2.95 ns and within 0.5 ns of the
# earliest register. The other inputs may take hold buffers below, which leave the data path alone. In run 21
# the last setup misses ended at port 0's write data registers, which launch only into the payload macros,
# whose hold the later clock helps.
set skew_table [tap_table $tap_list]
set skew_limit [expr {min(2.95, [tcl::mathfunc::min {*}[lmap row $skew_table {lindex $row 4}]] + 0.5)}]
set skew_leaves [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.02] {
    set pin [$path_end pin]
    if {[string first / [get_full_name $pin]] < 0} {
        continue
    }
    set clock_iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
    }
    set leaf [[[$clock_iterm getNet] getFirstOutput] getInst]
    if {[string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        dict set skew_leaves [$leaf getName] $leaf
    }
}
set skew_buffers 0
dict for {name leaf} $skew_leaves {
    set fit 1
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set register [$iterm getInst]
        if {![string match sg13g2_*df* [[$register getMaster] getName]] ||
            [late_arrival [get_pins "[$register getName]/CLK"]] > $skew_limit - 0.12} {
            puts "clock eco: leaf $name kept, [$register getName] is late or no register"
            set fit 0
            break
        }
        foreach {pin_name side bound} {Q slack_max 0.2 D slack_min 0.15} {
            set pin [get_pins -quiet "[$register getName]/$pin_name"]
            if {![llength $pin]} {
                continue
            }
            set slack [get_property $pin $side]
            if {[string is double -strict $slack] && $slack < $bound} {
                puts [format "clock eco: leaf %s kept, %s/%s %s %.3f ns" $name [$register getName] $pin_name $side $slack]
                set fit 0
                break
            }
        }
        if {!$fit} {
            break
        }
    }
    if {$fit} {
        insert_delay $leaf A 1
        incr skew_buffers
        puts "clock eco: leaf $name delayed for setup"
    }
}
puts [format "clock eco: %d leaves below setup misses, %d delayed (limit %.3f ns)" [dict size $skew_leaves] $skew_buffers $skew_limit]

# HOLD ON EXTRACTED PARASITICS
# After the tree's own repair on global-route parasitics, run 12 still missed hold by up to 0.11 ns at the port
# RAMs' inputs once the wires were extracted, since the RAM hold time is 0.59 ns at the fast corner. Each pin
# under 0.05 ns of hold slack at either corner gets a chain of buf_1 ahead of it, counted at 0.04 ns a buffer
# in the first round and 0.03 ns in the later ones, on the extracted wires.
set hold_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set hold_index 0
while {[$block findInst clkeco_hold_$hold_index] ne "NULL"} {
    incr hold_index
}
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
set hold_added 0
dict for {name entry} $hold_pins {
    lassign $entry pin slack
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {![$iterm isInputSignal] || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set count [expr {int(ceil((0.05 - $slack) / ($round == 1 ? 0.04 : 0.03)))}]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $hold_buffer clkeco_hold_$hold_index]
        set buffer_net [odb::dbNet_create $block clkeco_hold_net_$hold_index]
        incr hold_index
        incr hold_added
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm connect $buffer_net
        dict set touched [$net getName] 1
    }
}
puts "clock eco: [dict size $hold_pins] pins under 0.05 ns of hold slack, $hold_added hold buffers added"

# PLACEMENT OF THE NEW BUFFERS
# Cells more than 50 um from a new buffer are locked while the legalizer runs.
set near [dict create]
set bucket [expr {50 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lassign [$inst getLocation] x y
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                dict set near [expr {$x / $bucket + $dx}],[expr {$y / $bucket + $dy}] 1
            }
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $near [expr {$x / $bucket}],[expr {$y / $bucket}]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {50 50}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# NETS TO ROUTE AGAIN
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "clock eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/clock_eco_congestion.rpt
detailed_route -output_drc $reports/clock_eco_drt_violations.rpt -droute_end_iter 30 -verbose 1
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/clock_eco_drt_violations.rpt -droute_end_iter 30 -verbose 1
}
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/clock_eco_antennas.rpt
check_macros
# Diodes that antenna repair placed join the supply nets here.
global_connect
check_supplies
write_db $::env(BUILD_DIR)/[dict get {1 5_2_clock_1.odb 2 5_2_clock_2.odb 3 5_2_clock.odb} $round]
if {$violations > 0} {
    error "clock eco route left $violations violations (see $reports/clock_eco_drt_violations.rpt)"
}
