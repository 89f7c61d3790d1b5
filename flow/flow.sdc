source constraints/func.sdc

# TEST CONTROLS
# Layout leaves the test controls free, so that repair also sizes the scan enable tree, the reset bypass and the
# shift paths. Sign-off holds them in each mode. Their own paths and the scan outputs are cut here, since their
# budgets belong to shift mode.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports {scan_mode scan_en}]
set_false_path -to [get_ports {scan_out[*]}]

# Functional mode cuts scan_in. The flow takes back the hold side of that cut, so that hold repair pads the first
# register of each chain for shift mode. The setup side stays cut, since the 16 ns shift budget of scan_in is
# longer than the functional periods.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
