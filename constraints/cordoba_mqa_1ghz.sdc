# Top constraints, 1 GHz grade, functional mode

# Test controls
# Both scan controls are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps the synchronizers and clock gates in their functional state.
set_case_analysis 0 [get_ports scan_mode]

# Clocks, budgets and exceptions
source [file join [file dirname [info script]] cordoba_mqa_1ghz_flow.sdc]
