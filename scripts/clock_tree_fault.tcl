read_db $::env(CLOCK_TREE_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

# The first port register by name gets twelve buffers ahead of its clock pin
set target ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![string match g_port* [$inst getName]]} {
        continue
    }
    if {$target eq "" || [string compare [$inst getName] [$target getName]] < 0} {
        set target $inst
    }
}
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$target getLocation] x y
for {set index 0} {$index < 12} {incr index} {
    set stage [odb::dbInst_create $block $buffer clock_fault_$index]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$index]
    [$stage findITerm X] connect $net
}
$clock_pin connect $net
write_db $::env(CLOCK_TREE_FAULT_ODB)

set channel [open [file dirname $::env(CLOCK_TREE_FAULT_ODB)]/register.txt w]
puts $channel [string map {\\ {}} [$target getName]]
close $channel
puts "twelve buffers ahead of [$target getName]/CLK in $::env(CLOCK_TREE_FAULT_ODB)"
