# SCAN SHIFT MODE
set core_period 40.0
set fabric_period 40.0
source constraints/clocks.sdc

# Shift holds test_mode high, so synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan enable switches between shift and capture, so it is left free here. Its paths to the scan multiplexers
# and to the clock-gate test enables are timed at the shift period.

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/links.sdc
source constraints/egress.sdc
source constraints/ahb.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
