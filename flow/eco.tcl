set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc report_extracted {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    # Timing reads the parasitics back from the written file, since the extractor's own result did not
    # reach the slow and fast scenes.
    write_spef $::env(BUILD_DIR)/${name}.spef
    read_spef $::env(BUILD_DIR)/${name}.spef
    report_parasitic_timing $name
}

proc report_parasitic_timing {name} {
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
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            > $reports/${name}_hold_$corner.rpt
    }
}

# ROUTED DATABASE
# The clock tree's routed wires arrive later or earlier than the tree builder estimated, which opens hold
# misses that only extracted parasitics show. They are repaired here on the routed database, with every cell
# of the route locked, so that only the new hold buffers are placed and only their nets are routed again.
read_db $::env(BUILD_DIR)/6_final.odb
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
# Extraction rewrites the routed wires into a form that the detailed router refuses (DRT-1010), so the
# repair reads the parasitics that the finish stage extracted from the same database.
read_spef $::env(BUILD_DIR)/final.spef
report_parasitic_timing eco_before

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# SRAM CLOCK PINS
# Without the tree builder's delay chains, a macro's clock pins hang at the end of a long leaf wire, and
# their slew passes the macro's limit at the fast and typical corners. A buffer beside each macro drives
# both of its clock pins.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set first [$inst findITerm A_CLK]
    if {$first eq "NULL" || [$first getNet] eq "NULL"} {
        continue
    }
    set source [$first getNet]
    set pins {}
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq $source} {
            lappend pins $iterm
        }
    }
    set leaf [odb::dbNet_create $block "[$source getName]_[$inst getId]_macro"]
    $leaf setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer "macro_clock_buffer_[$inst getId]"]
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $leaf
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $leaf
    }
}

# REPAIR
# Slew and load first, then setup and hold, on the extracted parasitics of the routed nets.
repair_design
repair_timing -setup -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 0.05

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Every other cell is locked while the legalizer runs, so that only those cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The locked cells were legalized with padding in earlier stages, but the fill between them is not, so the
# padding is cleared before the placement is checked.
set_placement_padding -global -left 0 -right 0

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell has lost part of its wire's pins or gained new ones, so its
# wire goes.
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, [llength $changed] new or resized, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drt_violations.rpt -droute_end_iter 30 -verbose 1
set violations [detailed_route_num_drvs]
write_db $::env(BUILD_DIR)/6_1_eco_routed.odb

# FILL AND SUPPLIES
filler_placement $fill_cells
global_connect
check_supplies
check_macros

# REPAIRED DATABASE
write_db $::env(BUILD_DIR)/6_1_eco.odb
if {$violations > 0} {
    error "eco route left $violations violations (see $reports/eco_drt_violations.rpt)"
}

# ROUTING CHECK AND TIMING
drt::check_drc -output_file $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.rpt
report_extracted eco
