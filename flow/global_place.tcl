set read_physical 0
source flow/libraries.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/dont_use.tcl
set ::scan_enable_free 1
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5

# GLOBAL PLACEMENT
# Timing-driven mode is off: it repairs the netlist in passes and the scan chains are stitched only afterwards.
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(BUILD_DIR)/3_1_global_place.odb
