# FUNCTIONAL MODE
set core_period 8.51
set fabric_period 20.0
source constraints/clocks.sdc

# Test logic is held off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
    # Scan enable is low in functional operation. The flow leaves it free so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/links.sdc
source constraints/egress.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/crossings.sdc

# FLOW ONLY
# With scan enable free, its setup paths at the functional period are not real: scan enable is held low in
# functional operation and is timed for setup and hold in the shift mode's SDC. Only its hold paths stay here.
if {$scan_enable_free} {
    set_false_path -setup -from [get_ports scan_en]
}
