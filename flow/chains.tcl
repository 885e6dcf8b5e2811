# REPAIR BUFFER CHAINS
# repair_timing can string dozens of rebuffer cells one behind the other on a path, each a fanout of one, and
# then fail on that path. On release 1.4's placement such chains held the worst path 1.4 ns short after the
# tree. Every rebuffer whose only load is another rebuffer is removed, so a chain keeps its last stage.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set loads {}
        set ports 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq ""} {
                continue
            }
            incr ports [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [[$load getInst] getName]
                }
            }
        }
        if {!$ports && [llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
            lappend chained [$inst getName]
        }
    }
    puts "rebuffers removed from chains: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}
