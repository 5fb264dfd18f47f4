# Scan ports, with budgets {input output} set by the mode file

# Chains never mix domains. The stitching puts the APB flops on the first
# chains and picks their number for the most even lengths, which is 5 of the
# 56 with 1,021 APB and 10,806 core flops. Keep apb_chains equal to its
# choice.
set apb_chains 5
set chains [llength [get_ports {scan_in[*]}]]

set apb_scan_in {}
set apb_scan_out {}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $apb_chains} {
    lappend apb_scan_in "scan_in\[$chain\]"
    lappend apb_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

set_input_delay {*}$apb_io -max [lindex $apb_scan_budget 0] [get_ports $apb_scan_in]
set_input_delay {*}$apb_io -min 0 [get_ports $apb_scan_in]
set_output_delay {*}$apb_io -max [lindex $apb_scan_budget 1] [get_ports $apb_scan_out]
set_output_delay {*}$apb_io -min 0 [get_ports $apb_scan_out]

set_input_delay {*}$core_io -max [lindex $core_scan_budget 0] [get_ports $core_scan_in]
set_input_delay {*}$core_io -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_io -max [lindex $core_scan_budget 1] [get_ports $core_scan_out]
set_output_delay {*}$core_io -min 0 [get_ports $core_scan_out]
