# Biskra-CPE scan shift mode

set here [file dirname [info script]]
source [file join $here periods.sdc]
set core_period 10000
set apb_period 10000
source [file join $here clocks.sdc]

# scan_en selects the chains and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers during shift
set_case_analysis 1 [get_ports test_mode]

source [file join $here ports.sdc]

# The tester drives scan_in and samples scan_out within 2 ns of the 10 ns
# shift period, which leaves 8 ns for the path to or from the chain end.
set core_scan_budget {2000 2000}
set apb_scan_budget {2000 2000}
source [file join $here scan.sdc]

source [file join $here crossings.sdc]
