source constraints/func.sdc

# TEST CONTROLS
# Layout leaves the test controls free, so that repair also sizes the scan enable tree, the reset bypass and the
# shift paths. Sign-off holds them in each mode. Their own paths and the scan outputs are cut here, since their
# budgets belong to shift mode.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports {scan_mode scan_en}]
set_false_path -to [get_ports {scan_out[*]}]
