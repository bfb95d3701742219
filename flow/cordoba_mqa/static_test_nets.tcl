# Slew repair on the scan_mode cone

# The flow's constraints hold scan_mode low, so its cone carries no slew in the timer and the repair after global
# route passes it by. The pin still switches whenever a tester sets it, and sign-off measures slew there in both
# modes. Repair slew and load on it with the case analysis lifted, then restore it for the stages after.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -global_routing
repair_design -verbose

# Legalize and route what the repair changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
