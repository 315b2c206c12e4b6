# Scan enable buffer tree

# The functional constraints hold scan_en at 0, and repair leaves a net under
# case analysis with all its loads, so repair runs once without it here.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
