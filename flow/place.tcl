set read_physical 0
source flow/libraries.tcl
source flow/checks.tcl
source flow/chains.tcl
read_db $::env(BUILD_DIR)/3_3_ties.odb
source flow/dont_use.tcl
set ::scan_enable_free 1
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5

# RAM CHANNELS
# The detailed placer takes every hard blockage as full, partial ones too, and pushed the channel's own cells
# (DOUT capture, DIN drivers and the macros' ties) across the bank rows, where no vertical track is free. The
# channel blockages have done their part in global placement, so they turn soft here and those cells stay.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
        $blockage setSoft
    }
}

# CONSTRAINTS ON THE STITCHED NETLIST
check_constraints

# REPAIR
# Slew and load are repaired with a fifth in hand, since run 7 left 98 loads over the limit once routed. The
# weakest buffer stays free for hold repair only. Left to repair_design it
# built chains of buf_1 on every high-fanout net, each stage 0.4 to 1.8 ns.
estimate_parasitics -placement
set_dont_use sg13g2_buf_1
buffer_ports -buffer_cell sg13g2_buf_4
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -max_passes 200
remove_buffer_chains
repair_design -slew_margin 20 -cap_margin 20

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_macros

# SUPPLIES OF THE NEW CELLS
global_connect
check_supplies

write_db $::env(BUILD_DIR)/3_place.odb
