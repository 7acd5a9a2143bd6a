# Scan enable and scan inputs held low again for the later stages (pre_resize.tcl)
set_case_analysis 0 [get_ports {scan_en scan_in*}]
