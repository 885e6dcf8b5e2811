set latency_limit 3.0                  ;# ns, latest core_clk arrival at the slow corner
set skew_limit 0.6                     ;# ns, at the slow corner
set gate_master sg13g2_slgcp_1
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# Corner: standard cell view, SRAM view, parasitics. The SRAMs have no 1.32 V view at -40 C, so the fast corner
# takes their -55 C view.
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
set script [file normalize [info script]]

proc give_up {message} {
    puts "clock_tree: $message"
    puts "FAIL clock_tree: $message"
    exit 1
}

foreach name {CLOCK_TREE_ODB CLOCK_TREE_SPEF_DIR FLOW_HOME} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}

# ONE SESSION A CORNER
# Without a corner the script runs itself once for each corner, so that each session holds one corner's views,
# and then holds the slow corner's figures to the targets.
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
    if {![info exists ::env(CLOCK_TREE_OUT)]} {
        give_up "CLOCK_TREE_OUT is not set"
    }
    file mkdir $::env(CLOCK_TREE_OUT)
    set figures [dict create]
    set failures {}
    foreach corner [dict keys $corners] {
        set log $::env(CLOCK_TREE_OUT)/$corner.log
        set ::env(CLOCK_TREE_CORNER) $corner
        set status [catch {exec timeout 3600 [info nameofexecutable] -no_init -threads 4 -exit $script >& $log}]
        set channel [open $log]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^clock_tree: } $line]} {
                puts $line
            } elseif {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
                puts $line
                if {![string is double -strict $value]} {
                    lappend failures "$name has no value ($value)"
                }
                dict set figures $name $value
            }
        }
        close $channel
        if {$status} {
            lappend failures "the $corner session failed (see $log)"
        }
    }

    # TARGETS AT THE SLOW CORNER
    foreach {name bound label} [list \
        clock_latency_max_ns_slow "<= $latency_limit" "insertion delay" \
        clock_skew_ns_slow "<= $skew_limit" "skew" \
        clock_gate_enable_slack_ns_slow "> 0" "root clock gate enable slack"] {
        if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
            lappend failures "no figure $name"
        } elseif {![expr "[dict get $figures $name] $bound"]} {
            lappend failures "$label [dict get $figures $name] ns (target $bound ns)"
        }
    }
    if {[llength $failures]} {
        puts "FAIL clock_tree: [join $failures {; }]"
        exit 1
    }
    puts "PASS clock_tree"
    exit 0
}

# VIEWS AND PARASITICS
set corner $::env(CLOCK_TREE_CORNER)
if {![dict exists $corners $corner]} {
    give_up "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_view macro_view parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set odb_file $::env(CLOCK_TREE_ODB)
set spef_file $::env(CLOCK_TREE_SPEF_DIR)/$parasitics.spef
set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib]
foreach macro $macros {
    lappend liberty_files $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}
foreach file [concat $liberty_files [list $odb_file $spef_file]] {
    if {![file isfile $file]} {
        give_up "$corner: missing file $file"
    }
}

if {[catch {
    foreach file $liberty_files {
        read_liberty $file
    }
    read_db $odb_file
    read_spef $spef_file

    # CONSTRAINTS
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_operating_conditions -analysis_type on_chip_variation
    sta::find_timing
    set block [ord::get_db_block]

    # CLOCK NETWORK
    # Every net from a clock port through buffers and clock gates to the register and SRAM clock pins. Its cells
    # must not invert, since arrivals below are taken at the clock's rising edge. A cell whose output drives
    # nothing is a dummy load of the tree builder and ends the walk.
    set clock_nets {}
    set inverting {}
    set buffer_masters {}
    foreach clock_port {core_clk fabric_clk} {
        set waiting [list [[$block findBTerm $clock_port] getNet]]
        while {[llength $waiting]} {
            set net [lindex $waiting 0]
            set waiting [lrange $waiting 1 end]
            if {[dict exists $clock_nets $net]} {
                continue
            }
            dict set clock_nets $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {![dict exists $buffer_masters $master]} {
                    set cell [get_lib_cells -quiet */$master]
                    set kind other
                    if {[llength $cell] && [get_property $cell is_buffer]} {
                        set kind buffer
                    } elseif {[llength $cell] && [get_property $cell is_inverter]} {
                        set kind inverter
                    } elseif {$master eq $gate_master} {
                        set kind gate
                    }
                    dict set buffer_masters $master $kind
                }
                set kind [dict get $buffer_masters $master]
                if {$kind eq "other"} {
                    continue
                }
                if {$kind eq "gate" && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    set output_net [$output getNet]
                    if {![$output isOutputSignal] || $output_net eq "NULL" || [llength [$output_net getITerms]] < 2} {
                        continue
                    }
                    if {$kind eq "inverter"} {
                        lappend inverting [$inst getName]
                    }
                    lappend waiting $output_net
                }
            }
        }
    }
    if {[llength $inverting]} {
        give_up "$corner: inverters in the clock network: [lrange $inverting 0 4]"
    }

    # PARASITICS OF THE CLOCK NETS
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        give_up "$corner: cannot read the parasitic annotation report"
    }
    set unannotated {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> driver]} {
            dict set unannotated [string map {\\ {}} $driver] 1
        }
    }
    set bare_nets {}
    dict for {net _} $clock_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set name [[lindex [$net getBTerms] 0] getName]
        } else {
            set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
        if {[dict exists $unannotated [string map {\\ {}} $name]]} {
            lappend bare_nets [$net getName]
        }
    }
    puts [format "FIGURE clock_nets_%s %d" $corner [dict size $clock_nets]]
    puts [format "FIGURE clock_nets_unannotated_%s %d" $corner [llength $bare_nets]]
    if {[llength $bare_nets]} {
        puts "clock_tree: $corner: clock nets without parasitics in $spef_file: [lrange $bare_nets 0 4]"
    }

    # ARRIVALS
    # The latest arrival at each clock pin is the late (derated) arrival of the edge that clocks the register.
    # Skew is taken between late arrivals as well: an early arrival would add the derate's spread over the
    # common trunk, which no register pair sees. The mean of the midpoints between early and late arrival is
    # the mean that sign-off's port budgets count from.
    proc active_edge {master} {
        global active_edges
        if {![info exists active_edges($master)]} {
            set active_edges($master) ""
            foreach arcs [[lindex [get_lib_cells */$master] 0] timing_arc_sets] {
                if {[$arcs role] eq "Reg Clk to Q"} {
                    set active_edges($master) [[lindex [$arcs timing_arcs] 0] from_edge_name]
                }
            }
        }
        return $active_edges($master)
    }

    proc arrivals {clock} {
        set found {}
        set edge_time [[sta::find_clock $clock] time rise]
        foreach pin [all_registers -clock_pins -clock $clock] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            set edge [active_edge [$master getName]]
            if {$edge ne "rise"} {
                error "[get_full_name $pin] is clocked on its [expr {$edge eq "" ? "unknown" : $edge}] edge"
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL" || $path eq ""} {
                error "no clock arrival at [get_full_name $pin]"
            }
            set arrival [expr {([$path arrival] - $edge_time) * 1e9}]
            if {![string is double -strict $arrival] || $arrival > 1e3} {
                error "no clock arrival at [get_full_name $pin]"
            }
            set early_path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
            if {$early_path eq "NULL" || $early_path eq ""} {
                error "no early clock arrival at [get_full_name $pin]"
            }
            set early [expr {([$early_path arrival] - $edge_time) * 1e9}]
            lappend found [list [get_full_name $pin] [$master isBlock] $arrival $early]
        }
        return $found
    }

    proc report_set {corner label pins} {
        if {![llength $pins]} {
            error "no $label clock pins"
        }
        set sorted [lsort -real -index 2 $pins]
        lassign [lindex $sorted 0] earliest_pin _ earliest
        lassign [lindex $sorted end] latest_pin _ latest
        set sum 0.0
        set midpoints 0.0
        foreach pin $pins {
            set sum [expr {$sum + [lindex $pin 2]}]
            set midpoints [expr {$midpoints + ([lindex $pin 2] + [lindex $pin 3]) / 2}]
        }
        puts [format "FIGURE %s_pins_%s %d" $label $corner [llength $pins]]
        puts [format "FIGURE %s_latency_max_ns_%s %.3f" $label $corner $latest]
        puts [format "FIGURE %s_latency_mean_ns_%s %.3f" $label $corner [expr {$sum / [llength $pins]}]]
        puts [format "FIGURE %s_latency_min_ns_%s %.3f" $label $corner $earliest]
        puts [format "FIGURE %s_latency_midpoint_mean_ns_%s %.3f" $label $corner [expr {$midpoints / [llength $pins]}]]
        puts [format "FIGURE %s_skew_ns_%s %.3f" $label $corner [expr {$latest - $earliest}]]
        puts [format "clock_tree: %s: %s latest at %s (%.3f ns), earliest at %s (%.3f ns)" \
            $corner $label $latest_pin $latest $earliest_pin $earliest]
    }

    set core_pins {}
    set sram_pins {}
    set core_arrivals [arrivals core_clk]
    foreach pin $core_arrivals {
        dict set arrival_of [lindex $pin 0] [lindex $pin 2]
    }
    foreach pin $core_arrivals {
        if {[lindex $pin 1]} {
            lappend sram_pins $pin
        } else {
            lappend core_pins $pin
        }
    }
    report_set $corner clock $core_pins
    report_set $corner clock_sram $sram_pins
    report_set $corner fabric [arrivals fabric_clk]

    # ROOT CLOCK GATES
    # A root gate takes core_clk through buffers only. An enable pin held constant in functional mode (the
    # input gates' GATE is tied high, SCE follows scan enable) has no path and is listed, not timed.
    set core_net [[$block findBTerm core_clk] getNet]
    set roots 0
    set worst_slack ""
    foreach gate [get_cells -hierarchical -filter "ref_name == $gate_master"] {
        set inst [sta::sta_to_db_inst $gate]
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && $net ne $core_net && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            set master [[$driver getMaster] getName]
            if {![dict exists $buffer_masters $master] || [dict get $buffer_masters $master] ne "buffer"} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne $core_net} {
            continue
        }
        incr roots
        set line "$corner: root gate [get_full_name $gate]"
        foreach pin_name {GATE SCE} {
            set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $pin_name"]
            if {[llength $pin] != 1} {
                error "no pin $pin_name on [get_full_name $gate]"
            }
            set value [sta::pin_sim_logic_value $pin]
            if {$value in {0 1}} {
                append line " $pin_name held at $value"
                continue
            }
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} {
                error "[get_full_name $pin] has no timed path (slack $slack)"
            }
            append line [format " %s slack %.3f ns" $pin_name $slack]
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
            }
        }
        puts "clock_tree: $line"

        # Arrival at the gate's clock pin, and at the earliest and latest register or SRAM clock pin below it
        set clk_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$clk_pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} {
            error "no clock arrival at [get_full_name $clk_pin]"
        }
        set gate_arrival [expr {([$path arrival] - [[sta::find_clock core_clk] time rise]) * 1e9}]
        lassign [$inst getLocation] gate_x gate_y
        set below {}
        set waiting [list [[$inst findITerm GCLK] getNet]]
        while {[llength $waiting]} {
            set net [lindex $waiting 0]
            set waiting [lrange $waiting 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set name [$load getName]/[[$iterm getMTerm] getName]
                set plain [string map {\\ {}} $name]
                if {[dict exists $arrival_of $plain]} {
                    lappend below [list $plain [dict get $arrival_of $plain]]
                } elseif {[dict exists $buffer_masters [[$load getMaster] getName]] &&
                          [dict get $buffer_masters [[$load getMaster] getName]] eq "buffer"} {
                    set out [[$load findITerm X] getNet]
                    if {$out ne "NULL"} {
                        lappend waiting $out
                    }
                }
            }
        }
        if {![llength $below]} {
            error "no clock pin below [get_full_name $gate]"
        }
        set below [lsort -real -index 1 $below]
        puts [format "clock_tree: %s: root gate %s at (%.0f, %.0f) um: CLK %.3f ns, %d pins below from %.3f to %.3f ns (latest %s)" \
            $corner [get_full_name $gate] [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] $gate_arrival \
            [llength $below] [lindex $below 0 1] [lindex $below end 1] [lindex $below end 0]]
    }
    if {$roots == 0 || $worst_slack eq ""} {
        error "no root clock gate with a timed enable"
    }
    puts [format "FIGURE clock_root_gates_%s %d" $corner $roots]
    puts [format "FIGURE clock_gate_enable_slack_ns_%s %.3f" $corner $worst_slack]
    if {[llength $bare_nets]} {
        puts "FAIL clock_tree: $corner: [llength $bare_nets] clock nets have no parasitics"
        exit 1
    }
} message]} {
    give_up "$corner: $message"
}
puts "PASS clock_tree_$corner"
exit 0
