# Root gate balance for flow/cts.tcl. A tap is a root gate's clock pin, or the input of the buffer that drives
# the registers hung straight on the top of the tree.

proc tap_registers {net} {
    set pins {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*df* $master]} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend waiting [[$inst findITerm X] getNet]
            }
        }
    }
    return $pins
}

proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {([$path arrival] - [[sta::find_clock core_clk] time rise]) * 1e9}]
}

# {instance input arrival registers earliest latest} for each tap, at the slow corner
proc tap_table {taps} {
    estimate_parasitics -placement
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

proc report_taps {label table} {
    foreach row $table {
        lassign $row inst input arrival count earliest latest
        puts [format "tap %-8s %-42s %s %.3f ns, %4d registers %.3f to %.3f ns" $label [$inst getName] $input \
            $arrival $count $earliest $latest]
    }
}

proc taps_below {net taps} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $taps $inst]} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend waiting [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc insert_delay {inst input count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set iterm [$inst findITerm $input]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master clkbalance_$::balance_buffers]
        set buffer_net [odb::dbNet_create $block clkbalance_net_$::balance_buffers]
        incr ::balance_buffers
        $buffer_net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm connect $buffer_net
    }
}
