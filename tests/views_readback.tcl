set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set views $::env(READBACK_VIEWS)
set work $::env(READBACK_WORK)
set step $::env(READBACK_STEP)
set label [concat $step [lindex [array get ::env READBACK_CORNER] 1] [lindex [array get ::env READBACK_MODE] 1]]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set top_layer TopMetal1

# Ports that have no arc in the timing models. test_mode is held by case analysis in both modes, scan_en in
# functional mode only, and HTRANS bit 0 is not read by the slave.
set untimed {test_mode scan_en ahb_htrans[0]}
set clocks {core_clk fabric_clk}

set misses 0
proc miss {text} {
    global misses label
    puts "FAIL views_readback $label: $text"
    incr misses
}

proc finish {} {
    global misses label
    if {$misses} {
        puts "FAIL views_readback $label: $misses misses"
        exit 1
    }
    puts "PASS views_readback $label"
    exit 0
}

proc lookup {dictionary key default} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return $default
}

proc read_rows {path} {
    if {![file exists $path]} {
        miss "missing file $path"
        finish
    }
    set channel [open $path]
    set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
    close $channel
    return $rows
}

proc write_rows {path rows} {
    set channel [open $path w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

proc need {path} {
    if {![file exists $path]} {
        miss "missing view $path"
        finish
    }
    return $path
}

proc read_kit {corner} {
    global kit macros
    set macro_view [expr {$corner eq "fast_1p32V_m40C" ? "fast_1p32V_m55C" : $corner}]
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
    foreach macro $macros { read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib }
}

proc read_netlist {corner} {
    global views
    read_kit $corner
    read_verilog [need $views/bisque_agg.v]
    link_design bisque_agg
}

# {name direction}, from the netlist
proc expected_ports {} {
    global work
    set ports {}
    foreach row [read_rows $work/ports.tsv] { dict set ports {*}$row }
    return $ports
}

proc compare_names {what found expected} {
    foreach name [dict keys $expected] {
        if {![dict exists $found $name]} {
            miss "$what has no port $name"
        } elseif {[dict get $found $name] ne [dict get $expected $name]} {
            miss "$what gives $name as [dict get $found $name], the netlist as [dict get $expected $name]"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} { miss "$what has port $name, which the netlist lacks" }
    }
}

# NETLIST: THE REFERENCE PORT LIST
if {$step eq "netlist"} {
    read_netlist typ_1p20V_25C
    set rows {}
    foreach port [get_ports *] {
        lappend rows [list [get_full_name $port] [get_property $port direction]]
    }
    if {[llength $rows] == 0} { miss "the netlist has no port" }
    write_rows $work/ports.tsv $rows
    set connections 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr connections }
        }
    }
    write_rows $work/instances.tsv [list [list [llength [get_cells *]] $connections]]
    puts "netlist: [llength $rows] ports, [llength [get_cells *]] instances, [llength [get_nets *]] nets"
    finish
}

# NETLIST WITH SUPPLY PINS
# Neither the timer nor the database takes the cells' supply pins from the netlist, so they are counted in its text.
if {$step eq "power_netlist"} {
    read_kit typ_1p20V_25C
    read_verilog [need $views/bisque_agg.pg.v]
    link_design bisque_agg
    set expected [expected_ports]
    dict set expected VDD bidirect
    dict set expected VSS bidirect
    set found {}
    foreach port [get_ports *] { dict set found [get_full_name $port] [get_property $port direction] }
    compare_names "the netlist with supply pins" $found $expected
    lassign [lindex [read_rows $work/instances.tsv] 0] instances connections
    set block [ord::get_db_block]
    set signals 0
    set supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                incr supplies
            } elseif {[$iterm getNet] ne "NULL"} {
                incr signals
            }
        }
    }
    set channel [open $views/bisque_agg.pg.v]
    set connected [regexp -all {\((VDD|VSS)\)} [read $channel]]
    close $channel
    if {$connected != $supplies} { miss "the netlist with supply pins ties $connected of $supplies supply pins of cells" }
    if {[llength [$block getInsts]] != $instances} {
        miss "the netlist with supply pins holds [llength [$block getInsts]] instances, the netlist $instances"
    }
    if {$signals != $connections} {
        miss "the netlist with supply pins makes $signals signal connections, the netlist $connections"
    }
    finish
}

# ROUTED DATABASE
# Its pins are the reference for the abstract and the GDS.
if {$step eq "database"} {
    read_db [need $views/bisque_agg.odb]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    write_rows $work/die.tsv [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] $units]]
    set expected [expected_ports]
    set found {}
    set rows {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set found $name [string tolower [$bterm getSigType]]
        } else {
            dict set found $name [string tolower [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]]
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend rows [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict set expected VDD power
    dict set expected VSS ground
    compare_names "the routed database" $found $expected
    write_rows $work/pins.tsv $rows
    finish
}

# TEST TOP
# Every port of the netlist is wired to a port of the same name on a top that holds the block alone.
proc link_test_top {expected path} {
    set buses {}
    foreach name [dict keys $expected] {
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set direction [dict get $expected [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "  [string map {bidirect inout} $direction] $range$base;"
        lappend connections ".$base\($base\)"
    }
    set channel [open $path w]
    puts $channel "module views_top ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  bisque_agg u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $path
    link_design views_top
}

# ABSTRACT, LINKED UNDER THE TEST TOP
# The timing models are read in sessions of their own, so the top is linked to the abstract alone.
if {$step eq "abstract"} {
    set expected [expected_ports]
    lassign [lindex [read_rows $work/die.tsv] 0] x0 y0 width height units
    set drawn {}
    foreach row [read_rows $work/pins.tsv] { dict lappend drawn [lindex $row 0] [lrange $row 1 end] }

    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef [need $views/bisque_agg.lef]
    link_test_top $expected $work/views_top.v

    # ABSTRACT
    set master [[ord::get_db] findMaster bisque_agg]
    if {$master eq "NULL"} {
        miss "the abstract holds no macro bisque_agg"
        finish
    }
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        miss "the abstract is [$master getWidth] x [$master getHeight], the die $width x $height"
    }
    set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set pin_boxes {}
    foreach name [concat [dict keys $expected] VDD VSS] {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            miss "the abstract has no pin $name"
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend shapes $shape
                dict lappend pin_boxes [lindex $shape 0] [lrange $shape 1 end]
            }
        }
        set wanted [lookup $drawn $name {}]
        if {[lsort $shapes] ne [lsort $wanted]} {
            miss "pin $name of the abstract is [lrange [lsort $shapes] 0 1], the layout's [lrange [lsort $wanted] 0 1]"
        }
        if {$name in {VDD VSS}} {
            set kind [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
            if {[$mterm getSigType] ne $kind} { miss "supply pin $name of the abstract is [$mterm getSigType]" }
        }
    }

    # OBSTRUCTIONS
    # Metal1 through TopMetal1 are covered apart from the pins, and nothing above is used.
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            miss "the abstract obstructs [$layer getName]"
            continue
        }
        set name [$layer getName]
        dict incr covered $name [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        foreach pin [lookup $pin_boxes $name {}] {
            lassign $pin px0 py0 px1 py1
            if {[$box xMin] < $px1 && [$box xMax] > $px0 && [$box yMin] < $py1 && [$box yMax] > $py0} {
                miss "an obstruction on $name covers the pin at $pin"
                break
            }
        }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {[$layer getRoutingLevel] > $top_level} {
            if {[llength [lookup $pin_boxes $name {}]]} { miss "the abstract has a pin on $name" }
            continue
        }
        set open 0
        foreach pin [lookup $pin_boxes $name {}] {
            lassign $pin px0 py0 px1 py1
            set open [expr {$open + ($px1 - $px0) * ($py1 - $py0)}]
        }
        set share [expr {double([lookup $covered $name 0]) / ($width * $height - $open)}]
        if {$share < 0.99} { miss [format "the abstract obstructs %.1f%% of %s outside its pins" [expr {100 * $share}] $name] }
    }

    # ANTENNA AREAS
    set channel [open $views/bisque_agg.lef]
    set gates [regexp -all {ANTENNAGATEAREA} [read $channel]]
    close $channel
    set inputs [llength [lsearch -all [dict values $expected] input]]
    if {$gates < $inputs - [llength $untimed]} { miss "the abstract gives a gate area on $gates of $inputs inputs" }
    finish
}

# TIMING MODELS OF ONE MODE, LINKED UNDER THE TEST TOP
# The functional models carry no mode in their names. The library name inside each file must match its
# file name, so that a model of one mode can't stand in for the other.
if {$step eq "timing"} {
    set mode $::env(READBACK_MODE)
    set title [expr {$mode eq "func" ? "the timing model" : "the $mode timing model"}]
    set expected [expected_ports]
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef [need $views/bisque_agg.lef]

    # A corner without its model is left out, since the timer links no top with a corner that lacks the cell.
    set models {}
    foreach corner $corners {
        set model [expr {$mode eq "func" ? "bisque_agg_$corner" : "bisque_agg_${mode}_$corner"}]
        if {[file exists $views/$model.lib]} {
            dict set models $corner $model
        } else {
            miss "missing view $views/$model.lib"
        }
    }
    if {![dict size $models]} finish
    define_corners {*}[dict keys $models]
    dict for {corner model} $models { read_liberty -corner $corner $views/$model.lib }
    link_test_top $expected $work/views_top_$mode.v

    set insertion {}
    dict for {corner model} $models {
        set library [sta::find_liberty $model]
        if {$library eq "NULL"} {
            miss "$model.lib holds no library $model"
            continue
        }
        set cell [$library find_liberty_cell bisque_agg]
        set found {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} continue
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    dict set found [get_name $member] [sta::liberty_port_direction $member]
                }
                $members finish
            } else {
                dict set found [get_name $port] [sta::liberty_port_direction $port]
            }
        }
        $ports finish
        compare_names "$title of $corner" $found $expected

        set timed {}
        foreach arcs [$cell timing_arc_sets] {
            set from [expr {[$arcs from] eq "NULL" ? "" : [get_name [$arcs from]]}]
            set to [get_name [$arcs to]]
            dict set timed $to 1
            if {$from ne "" && $from ni $clocks && $from ne $to} { miss "$title of $corner has an arc from $from to $to" }
        }
        foreach name [dict keys $expected] {
            if {$name in $untimed && !($mode eq "shift" && $name eq "scan_en")} continue
            if {![dict exists $timed $name]} { miss "port $name has no arc in $title of $corner" }
        }

        # Each corner must hold its own delays, so the clock's insertion delay falls from slow to fast.
        set channel [open $views/$model.lib]
        set text [read $channel]
        close $channel
        if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay]} {
            miss "$title of $corner gives core_clk no insertion delay"
            continue
        }
        lappend insertion $delay
        if {![regexp {pg_pin\("VDD"\)} $text] || ![regexp {pg_pin\("VSS"\)} $text]} {
            miss "$title of $corner has no supply pins"
        }
    }
    puts "core_clk insertion delay in $title, slow to fast: $insertion ns"
    if {[llength $insertion] == 3 && !([lindex $insertion 0] > [lindex $insertion 1] && [lindex $insertion 1] > [lindex $insertion 2])} {
        miss "the insertion delay in $title does not fall from slow to fast: $insertion"
    }
    finish
}

# PARASITICS OF ONE CORNER
# Every net that drives a load must be annotated in full.
if {$step eq "parasitics"} {
    set corner $::env(READBACK_CORNER)
    read_netlist $corner
    read_spef [need $views/bisque_agg_$corner.spef]
    report_parasitic_annotation -report_unannotated > $work/annotation_$corner.txt
    set kind ""
    set unloaded 0
    set channel [open $work/annotation_$corner.txt]
    set lines [split [read $channel] \n]
    close $channel
    if {![llength [lsearch -all -regexp $lines {^Found [0-9]+ partially unannotated drivers}]]} {
        miss "report_parasitic_annotation gave no summary"
    }
    foreach line $lines {
        if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partial]} {
            set kind [expr {$partial eq "" ? "none" : "partial"}]
            continue
        }
        set driver [string trim $line]
        if {$driver eq ""} continue
        set object [get_pins -quiet $driver]
        if {$object eq ""} { set object [get_ports -quiet $driver] }
        if {$object eq ""} {
            miss "unannotated driver $driver is not in the netlist"
            continue
        }
        set net [expr {[get_pins -quiet $driver] ne "" ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $driver]}]
        set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        if {$kind eq "partial"} {
            miss "net of $driver is partly annotated at $corner"
        } elseif {$loads} {
            miss "net [get_full_name $net] of $driver has no parasitics at $corner"
        } else {
            incr unloaded
        }
    }
    puts "parasitics $corner: [llength [get_nets *]] nets, $unloaded without a load and without parasitics"
    finish
}

# CONSTRAINTS OF ONE MODE
if {$step eq "constraints"} {
    set mode $::env(READBACK_MODE)
    read_netlist slow_1p08V_125C
    read_sdc [need $views/bisque_agg_$mode.sdc]
    foreach clock $clocks {
        if {[get_clocks -quiet $clock] eq ""} { miss "the $mode constraints define no clock $clock" }
    }
    finish
}

error "views_readback: unknown step $step"
