source constraints/capture.sdc

set_case_analysis 1 [get_ports scan_en]  ;# holds every clock gate open on purpose, as in shift
