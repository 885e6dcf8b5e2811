# LONGEST SIGNAL NETS
# The global route's length of every signal net, longest first, with its driver and load count.
proc report_long_nets {file count} {
    set block [ord::get_db_block]
    set rows {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set length 0
        foreach layer_length [grt::route_layer_lengths $net] {
            incr length $layer_length
        }
        if {$length > 0} {
            lappend rows [list $length $net]
        }
    }
    set stream [open $file w]
    puts $stream [format "%-60s %10s %6s %s" net length_um loads driver]
    foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row length net
        set driver [$net getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
        puts $stream [format "%-60s %10.1f %6d %s" [$net getName] [ord::dbu_to_microns $length] \
            [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] $driver_name]
    }
    close $stream
}
