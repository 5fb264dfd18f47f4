# Biskra-CPE functional mode

set here [file dirname [info script]]
source [file join $here periods.sdc]
set core_period $core_functional_period
set apb_period 10000
source [file join $here clocks.sdc]

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# test_mode is low, so the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

source [file join $here ports.sdc]

# In this mode the scan ports only reach the scan inputs of flops that
# scan_en holds unselected. They take the budgets of their domain's
# functional ports rather than an exception.
set core_scan_budget {400 470}
set apb_scan_budget {4500 4500}
source [file join $here scan.sdc]

source [file join $here crossings.sdc]
