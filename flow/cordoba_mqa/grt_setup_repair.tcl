# Setup repair after global route, without hold repair

# Repair slew, load and setup on the global routes, as the flow's own repair does, and leave hold to the
# post-route ECO, which times the extracted wires and takes only the endpoints that miss.
estimate_parasitics -global_routing
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# Legalize and route what the repair changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair the scan_mode cone as the released flow does
source [file join [file dirname [info script]] static_test_nets.tcl]
